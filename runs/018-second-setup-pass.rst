=============================================
018 Second setup pass at placement
=============================================

Run 017 is the full run of commit 7591b71 (frozen RTL of 8601f4d, power grid of run 016). Its design repair
ended with setup at -59.9 ps at SS, beyond the aim of -51 ps for placement. The repair pass over every violating
endpoint had stopped with the worst paths behind it:

.. code-block:: text

       final |  73 | 5698 | 658 | 81 | 269 | +0.3% | -58.751 | -9864.9 | -15460.3 | 676 | u_solver.g_lane\[0\].u_lane.product\[106\]
    [WARNING RSZ-0062] Unable to repair all setup violations.
      19   23.6  306.2  169.3  169.3 ^ u_solver.g_lane[0].u_lane.left[50]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                             -59.9   slack (VIOLATED)

The start of that path is a scan flop of size 1 that drives 19 multiplier inputs with 306 ps of slew, which a
pass on the worst endpoint fixes at once. A second ``repair_timing`` with ``-repair_tns 0`` on a copy of run 017's
repaired database reached -28.5 ps in about 10 minutes, so ``flow/repair.tcl`` got that pass (be6c538). Run 018
is the repair stage of that commit on run 017's placement (``make repair THREADS=3``, 57 minutes).

.. code-block:: text

       final |   7 | 1970 |  52 |  4 |  80 | +0.0% | -29.123 | -1082.5 | -67.0 | 24 | u_desc_queue.ram_count\[6\]$_SDFF_PP0_/D

The table compares the stage reports.

=====================================  ================  ================
Figure                                 Run 017           Run 018
=====================================  ================  ================
Setup WNS, SS                          -59.9 ps          -27.3 ps
Setup TNS, SS                          -16,036 ps        -117 ps
Hold WNS, SS / FF (before the tree)    -1.3 / -9.5 ps    -1.3 / -9.5 ps
Cells                                  157,602           157,651
Cell area                              23,153 um2        23,161 um2
SLVT share                             3.3 %             4.4 %
=====================================  ================  ================

Placed setup at SS is now within 3 % of the period (1,017.25 ps), with scan flops, clock gates, OCV and the
30 ps uncertainty in. The worst path runs from the descriptor queue's skid register through 440 ps of repeated
wire to its RAM counter.

Not checked
===========

Placement parasitics with ideal clocks. Run 017 went on from its own repaired database, so no routed run has the
second pass yet.
