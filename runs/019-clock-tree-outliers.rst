=============================================
019 Clock tree without outliers
=============================================

Run 017's clock tree missed the skew limit at every corner (136.0 ps at SS). Tracing each outlier's clock pin to
the root showed three causes. Four clock gates of solver lane 0 and the column's border gate each clock 13
exponent registers in the south arm, about 125 um from the rest of their registers, and fewer than 150
registers gave that group no gate copy. The tree builder then made leaves across the inside corner, whose last
stage cost 72 ps (``last_i``, ``last_q`` at 590 ps), and ``repair_clock_nets`` put a repeater on one such leaf,
which left four registers one stage early (455 ps). Gates and balance buffers also sat stacked until the last
legalization, which moved them by up to 20 um after balancing had measured them. At TT 468 clock pins had more
than 60 ps of slew, mostly on leaves that also drove an SRAM clock pin (25 fF, as much as 50 registers).

Commit e059a68 changes ``flow/cts.tcl``. A group of a gate's registers more than 100 um from its main group gets
its own gate copy, inner gates first. Each SRAM clock pin gets a buffer of its own beside it, fed from the input
of the leaf buffer it used to hang on. A leaf buffer more than 25 um from the centre of its registers is moved
there, and every balance round legalizes before it measures. Run 019 is the clock-tree stage of that script on
run 018's placement (``make -o build/flow/6_repair.odb cts THREADS=3``, 27 minutes, 5.6 GB), with
``make clock-report`` and ``make cell-shares`` on its database.

.. code-block:: text

   14 clock gate copies
   25 registers moved from inner nets to leaves
   54 leaf buffers moved to their registers
   PASS  core_skew          43.1 ps   limit   80.0 ps
   PASS  core_cfg_skew      37.2 ps   limit   80.0 ps
   FAIL  insertion         579.6 ps   limit  350.0 ps

The table compares the two trees, both with placement parasitics.

=====================================  ========================  ========================
Figure                                 Run 017                   Run 019
=====================================  ========================  ========================
Skew, SS / FF / TT                     136.0 / 101.5 / 110.5 ps  43.1 / 62.3 / 50.2 ps
Core to cfg skew, SS / FF / TT         109.0 / 63.9 / 76.9 ps    37.2 / 72.3 / 55.3 ps
Insertion, SS / FF / TT                591.1 / 415.9 / 473.9 ps  579.6 / 424.2 / 474.3 ps
Clock pins over 60 ps of slew, TT      468                       0 (worst 51.2 ps)
Setup WNS, SS                          -78.4 ps                  -70.2 ps
Hold WNS, SS / FF                      -12.7 / -25.8 ps          -13.2 / -19.7 ps
Clock buffers, hold buffers            2,445, 13,130             2,295, 13,388
SLVT share, hold-buffer area share     4.7 %, 3.90 %             5.6 %, 3.98 %
=====================================  ========================  ========================

Run 017 started from its own repair (-59.9 ps), run 019 from run 018's (-27.3 ps). Setup after the tree is
-70.2 ps at ``u_report_out.sinr_sum[58]``, because the stage's setup repair stops after 20 passes on the worst
endpoint. Insertion is unchanged: the balancing brings every branch to the latest one.

Not checked
===========

The TT slew count came from a scratch script reading the TT libraries as ``scripts/clock_report.tcl`` does; it
is not in the repository, and sign-off measures clock slew itself. The SRAMs now leave the register tree one
buffer above the leaf, so launch and capture share one buffer fewer than before. Balancing measures SS only, so
FF skew (62.3 ps) is wider than SS. Reloading the saved database gives a worst SS hold of -6.8 ps against
-13.2 ps in the stage report, which was not explained. No routed run has this tree.
