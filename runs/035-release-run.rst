=============================================
035 Release run
=============================================

Run 035 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from an empty build, alone on the machine, and is
the run that release 1.0 quotes. Make started on commit e9e4d20 at 19:33:47. The threshold-voltage swap stage of
run 036 was committed while it routed (7e35bc8), so make was stopped nine seconds into the ECO repair, the clone
was moved to 7e35bc8 and ``make signoff`` was started again in the same build ten seconds later. Its first
sign-off run found nets without wires after the swap stage (section below), so make was stopped again at 23:13,
the stage was fixed (a5e83a0) and ``make signoff`` was started a third time at 23:26:50. Each call kept every
stage whose inputs had not changed in content (their stamps held the same checksums, and make reported nothing to
be done up to detailed routing), so the build is the one that ``make signoff`` of a5e83a0 makes from an empty
build. A local CI run of 7e35bc8 ran at the lowest priority beside global routing (21:16 to 21:30), and two
single-threaded trials of the swap stage ran between 23:13 and 23:26; nothing else ran on the machine.

Stages
======

The stage times and results are given below. The figures are the flow's own reports, on estimated parasitics up
to global routing and on the flow's extraction after detailed routing.

====================== ======== ============= ============= ===========================================
Stage                  Minutes  Setup WNS     Setup TNS     Notes
====================== ======== ============= ============= ===========================================
Synthesis              2                                    151,079 cells
Floorplan to scan      0.5
Placement              3
Placement repair       72.4     -27.5 ps      -84 ps        159,640 cells
Clock tree             14.3     -51.9 ps      -7,455 ps     5,577 hold buffers, hold met
Global route           22.6     -36.9 ps      -7,057 ps     no overflow, 433 cells added
Detailed route         30.8                                 0 violations, 0 antenna nets
ECO repair             5.6      -13.5 ps      -23.2 ps      extracted -41.6 ps, 649 cells, hold met
ECO route              42.5                                 0 violations, 0 antenna nets
Threshold swap         7        -13.6 ps      -75.2 ps      routed -13.6 / -436.1 ps, 79 cells, slew 3 to 0
Finish and GDS         3.3
Views for sign-off     7                                    abstract, SS and FF models
Sign-off run           76                                   own checks beside it
====================== ======== ============= ============= ===========================================

Runs 034 and 035 share every input up to placement repair, and their figures there are equal. The tree stage ended
as the trial of the scan fix on run 034's placement had (-51.9 ps, 5,577 hold buffers). The ECO route of the changed nets stopped again
in its second optimization iteration, on a register's scan input that the ECO had left alone:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 480.
   [ERROR DRT-1231] Pin u_cov_accum.g_lane\[6\].saturate$_DFF_P_/SI does not have access point

The route of every net then took 28.7 minutes and left no violation. The swap stage (as fixed in a5e83a0, 7
minutes including a second session that chooses the swaps) read -13.6 ps on its wires and swapped 77 cells for
setup and the drivers of the three pins over the slew limit:

.. code-block:: text

                                  routed      swapped
   setup_wns_slow                  -13.6        -13.6
   setup_tns_slow                 -436.1        -75.2
   hold_wns_slow                    27.1         27.1
   hold_wns_fast                     7.4          7.4
   slew_violations                   3.0          0.0

The worst path runs from ``u_solver.g_lane[0].u_lane.tail`` through an inverter, three buffers, a NAND2 and four
more buffers that spread the flag over the lane, and then through the lane's adders to ``frame[293]``. Every cell
on it is already SLVT, so the swap could not gain on it.

The endpoints that miss after the swap were read on ``9_eco_swap.odb`` with the stage's SPEF, one thread, with
the clock leaf of each capture flop and, over the flops on that leaf, the worst setup slack of the paths they
launch and the worst hold slack of their data inputs:

.. code-block:: text

   -13.6  u_solver.g_lane[0].u_lane.frame[293]/D  leaf clkbuf_4_0__f_u_solver.g_lane[0].u_lane.clk_west_0_0
    -8.6  u_solver.g_lane[0].u_lane.frame[141]/D  same leaf   (10 flops, launch slack 136.7 ps, hold 21.6 ps)
    -8.1  u_ingest.g_diff[3].current_q[7]/D       leaf clkbuf_leaf_75 of tap clk_core_west_0_1
          ... 9 more u_ingest.g_diff[3].current_q endpoints to -0.6 ps on leaves 1, 72, 75 and 76
          (launch slack 3.1 to 10.1 ps, hold 11.8 to 14.7 ps)

A later clock on the solver leaf would give its two endpoints what they miss, since its flops launch with 136.7 ps
to spare. The ingest leaves have no such room, and their paths start at the skid flag (branch skid-copies gives
it one copy per antenna). Neither was tried in this run.

The final database is drawn with its cells coloured by unit in runs/035-units.png, and its GDS in
runs/035-gds.png.

First sign-off and the lost wires
=================================

The first sign-off run of this build started at 23:01 and was stopped at 23:13, because ``lvs`` found 271 open
nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail opens: 271 of 169563 nets open: _018176_ (_185362_/A on M1 at 32.049 139.455 um does not reach
         _150453_/A), _003388_ (...) and 266 more

The nets had no wires at all in ``9_eco_swap.odb``, and all of them in ``9_eco.odb``. The swap stage had started
an incremental global route so that a swap would not crash the router's callback, and those callbacks dropped
the wires of every net on a swapped cell; ending the incremental route was not the cause (264 nets open without
it, 271 with it). A plain ``swapMaster`` in a session that only reads the database keeps the wires. Commit
a5e83a0 therefore chooses the swaps in a session of its own and applies them to the database as read, and the
stage now checks that every net that had wires still has them (``FLW-0064``, seen to fail on both earlier
versions). Before it was stopped, that sign-off run had passed ``equiv`` and ``gatesim`` (their pending rows of
run 034 were left with nothing to list), ``bench``, ``coverage``, ``mutants``, ``design``, ``structure``,
``grid`` and ``size``.

Sign-off
========

The third sign-off run started at 23:43 and took 76 minutes. Its summary line and the checks that did not pass:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.013592 ns, u_solver.g_lane[0].u_lane.tail$_DFF_P_/QN to
                      u_solver.g_lane[0].u_lane.frame[293]$_DFF_P_/D; 13 of 42851 endpoints miss, by 0.07522 ns in all
   FAIL  equiv, rtl, gatesim, power, ir, electrical
                      fail pending/*: nothing fails under the pending row pucch_demod:...: remove the row
   figures: ... power_mw=189.16 period_ns=1.0172 setup_slack_ns=-0.013592 hold_slack_ns=0.006429
   SIGNOFF FAIL pucch_demod (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, electrical;
   open: slack

The six failed checks passed every item of their own and failed only on pending rows left from run 034, which
the release removes. The setup figure is the one the swap stage read on the same wires (-13.592 ps). The table
compares run 035 with run 034.

=========================== ============================= =============================
Figure                      Run 034 (b8123ab)             Run 035 (a5e83a0)
=========================== ============================= =============================
Setup at SS, sign-off       -25.4 ps, 98 endpoints        -13.6 ps, 13 endpoints
Hold                        met, 1.8 ps                   met, 6.4 ps (shift, FF)
Data slew over 0.32 ns      3 pins, worst 0.3201 ns       none
Equivalence to the RTL      33 registers differ           equal
Static IR drop              not measured                  1.26 % VDD, 1.30 % VSS
Clock-pin slew at TT        47.7 ps                       54.8 ps
=========================== ============================= =============================

The project's own checks ran beside it on the same database and the views' extracted parasitics:

.. code-block:: text

   corner SS:  PASS core_skew 60.6 ps   PASS core_cfg_skew 74.8 ps   FAIL insertion 478.2 ps
   corner FF:  PASS core_skew 55.3 ps   PASS core_cfg_skew 40.9 ps   PASS insertion 328.4 ps
   corner TT:  PASS core_skew 51.1 ps   PASS core_cfg_skew 52.8 ps   FAIL insertion 371.8 ps
   PASS  hold_area_share    1.82 %   limit  10.0 %   (6138 hold buffers, 447.5 of 24,602.0 um2)
   PASS  slvt_cell_share    6.52 %   limit  32.0 %   (11,010 of 168,859 cells)
   SCAN PASS: 8 chains, 2944 shift cycles
   RESET PASS, solver latency 63 cycles, floorplan check PASS

The skew between the clocks at SS rose from 63.1 to 74.8 ps against the 80 ps limit. The run recorded
runs/signoff.csv.

Run time
========

The stages that make up ``make signoff`` of a5e83a0 took 287 minutes (4 h 47 min), the sign-off run 76 of them.
Make ran 5 h 27 min from 19:33:47 to 01:00:58, because the first swap stage, its finish, views and 12 minutes of
sign-off (about 35 minutes) were done again after the fix. The ECO route cost 42.5 minutes, 13.8 of them in the
route of the changed nets that stopped.

Release check
=============

On the release commit 03d67e4, checked out in run 035's build, ``signoff run --only rebuilt,record,goals``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   ERROR goals        ... this run measured no figure die_area_um2; it has none
   ERROR record       run: the checks that ran gave no figure

The committed views equal the built ones. ``goals`` and ``record`` judge figures of other checks and cannot run
alone; in the full run above ``goals`` passed and ``record`` wrote runs/signoff.csv.

Not run or not met
==================

Setup misses by 13.6 ps and the insertion delay at SS and TT, as above. ``signoff run --release`` was not run,
because the run did not give SIGNOFF PASS. The release's own pending rows were not checked by a second full
sign-off run.
