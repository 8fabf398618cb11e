=============================================
007 Scan flops, solver sums, one ABC round
=============================================

Commit 7401d8d: the solver's subtractions as one carry-save row and one adder, ABC mapping in one round, the
core sized with the scan flops' area, every flop swapped to SDFH before placement and stitched into eight chains
after global placement, with scan_en reaching the flops through 606 buffers. The flow ran from synthesis to the
repair stage at 8 threads (``make THREADS=8 repair``). Setup at SS improved from -647.0 ps (run 006) to
-496.9 ps, with scan flops in.

.. code-block:: text

   cells              174530
   flops               19270
   outline: side 290.52 um, core 60810 um2, cells 23824 um2, macros 8355 um2, utilization 52.9 %
   stitched 19270 scan flops into 8 chains, scan_en through 606 buffers
   [INFO RSZ-0038] Inserted 9841 buffers in 2589 nets.
   worst slack max -1250.14
       final |      20 |    5597 |      662 |     72 |   370 |    +0.3% | -484.815 | ...
   setup_wns_slow               -496.9 ps
   hold_wns_fast                  -9.7 ps

.. image:: 007-scan-and-solver-sums.png

The table compares the figures with run 006.

=====================  ================  ================
Figure                 Run 006           Run 007
=====================  ================  ================
synthesized cells      177,156           174,530
flops                  19,202 (plain)    19,270 (scan)
outline side           285.12 um         290.52 um
setup WNS, SS          -647.0 ps         -496.9 ps
setup TNS, SS          -1,843,509 ps     -1,327,721 ps
hold WNS, FF           -14.8 ps          -9.7 ps
cells after repair     187,815           185,691
cell area              24,868 um2        26,003 um2
SLVT share             2.5 %             2.9 %
=====================  ================  ================

Failed attempt
==============

The first run of this netlist had scan_en wired straight to all 19,270 SE pins. Its ``repair_design`` took
about 50 minutes, and ``repair_timing`` started at -3,070 ps on a covariance bank's write enable and printed no
progress for 30 minutes, after 82 warnings of the form below, so it was stopped. With the enable buffers the
whole repair stage took about 35 minutes and the warning did not appear.

.. code-block:: text

   [WARNING RSZ-2021] cannot find a viable buffering solution on pin wire1384/Y after 1 rounds of buffering

Cause of what remains
=====================

The logic of the solver's sums now fits in about 1,000 ps, and the worst paths are select nets. After
``repair_design`` the worst path started at lane 0's ``tail`` register and ended at lane 1's frame: synthesis
had merged the equal select registers of the two symbol units, so the net crossed to both lanes through
1,100 ps of buffers before its logic. After setup repair the worst path starts at ``norm_amount[0]``, a shift
select of about 250 loads, which ``repair_design`` strung through a chain of 20 buffers (600 ps). The next run
keeps the solver's registers from merging and buffers by gain, which builds trees.

.. code-block:: text

   Startpoint: u_solver.g_lane[0].u_lane.tail$_DFF_P_
   Endpoint: u_solver.g_lane[1].u_lane.frame[222]$_DFF_P_
     1    9.8   26.2   37.9 1045.8 ^ wire4848/Y (BUFx6f_ASAP7_75t_L)
                            -1250.1   slack (VIOLATED)      (after repair_design)
   Startpoint: u_solver.g_lane[1].u_lane.norm_amount[0]$_SDFF_PP0_
    11    8.2   23.8   33.3  902.3 v load_slew4524/Y (BUFx4f_ASAP7_75t_L)

Not checked
===========

Ideal clocks and placement parasitics. Hold is repaired after the clock tree, not here.
