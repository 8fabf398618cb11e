=============================================
034 Full run of b8123ab
=============================================

Run 034 is ``make repair THREADS=14`` followed by ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in the same
clone of commit b8123ab, from an empty build. Make redoes a stage only when the content of its inputs changes, so
the two calls build exactly what one ``make signoff`` does. The run was meant as the release run of release 1.0.
It was started as a trial of b8123ab after run 032 stopped, and it was continued once placement repair had passed, so its first stages did not have the machine to
themselves: synthesis and placement ran on three cores, run 032 ran until 14:17 and run 033's global route until
14:21, and two other jobs ran benches, ``make lanes`` and formal checks on two other cores throughout. ``make
ci-function`` ran on two cores from 17:28 to 17:45.

Stages
======

The stage times and results are given below. The figures are the flow's own reports, on estimated parasitics up
to global routing and on the flow's extraction after detailed routing.

====================== ======== ============= ============= ===========================================
Stage                  Minutes  Setup WNS     Setup TNS     Notes
====================== ======== ============= ============= ===========================================
Synthesis              3                                    151,079 cells
Floorplan to scan      1
Placement              4.5
Placement repair       86.5     -27.5 ps      -84 ps        159,640 cells
Clock tree             16       -51.9 ps      -7,476 ps     5,579 hold buffers, hold met
Global route           22       -37.0 ps      -6,362 ps     no overflow, 190 hold buffers
Detailed route         36                                   0 violations, 0 antenna nets
ECO repair             6.5      -2.9 ps       -3.7 ps       extracted -58.5 ps, 575 cells, hold met
ECO route              50.5                                 0 violations, 0 antenna nets
Finish and GDS         4
Sign-off run           66                                   own checks beside it
====================== ======== ============= ============= ===========================================

Make started at 14:07 and the GDS was written at 17:57, 3 h 50 min later. The repair at placement ran its pass over
every endpoint to 4,800 iterations (-40.6 ps) and its worst-endpoint pass on to -27.5 ps, so the fix of b8123ab
let both passes work through the multiplier paths that run 032 left at -101 ps.

The ECO route of the changed nets stopped after 14 minutes, at the end of its work, on a pin without an access
point (``DRT-1231`` at ``u_solver.g_lane[1].u_lane.sum_q[36]/D``, a flop the ECO had resized), and the Makefile
then routed every net again in 35 minutes. The incremental route needs the access points of the resized cells
computed again before it routes; that is not yet done.

Sign-off
========

The sign-off run started at 17:57 and took 66 minutes. Its figures are given below, with run 024's for comparison.

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
         fail final/test=basic: BENCH FAIL: LLR word 2: expected 07d748d7b7b948894, received 07d748d7c7b948894
   FAIL  equiv        5 of 6 items passed
         fail registers: 33 of 20661 registers' next states differ from the synthesised netlist:
         cfg_llr_scale[87], u_combiner.product_1[0][10], ...
   FAIL  rtl          5 of 6 items passed (the same 33 registers against the RTL)
   ERROR power, ir    the workload test fails on the final netlist
   OPEN  slack        setup/func/SS: -0.025354 ns, u_solver.g_lane[0].u_lane.step[40] to
                      u_solver.g_lane[0].u_lane.lifted_minuend_i[21]; 98 of 42851 endpoints miss, by 0.6419 ns in all
   OPEN  electrical   slew/func/SS: 3 pins over; worst _270977_/A1 0.3201 ns (at most 0.32)
   PASS  drc, lvs, grid, crossings, parasitics, corners, placement, structure, size, bench, design, coverage, mutants
   SIGNOFF FAIL pucch_demod (not signed off): 18 passed; failed: gatesim, equiv, rtl, power, ir, clocks, goals,
   record; open: slack, electrical

=========================== ============================= =============================
Figure                      Run 024 (ac6386c)             Run 034 (b8123ab)
=========================== ============================= =============================
Setup at SS, sign-off       -57.4 ps, 405 endpoints       -25.4 ps, 98 endpoints
Hold                        -0.1 ps in shift mode at FF   met in both modes
Data slew over 0.32 ns      43 pins, worst 0.341 ns       3 pins, worst 0.3201 ns
Equivalence to the RTL      pass                          33 registers differ
=========================== ============================= =============================

The project's own checks ran beside it on the same database and the views' extracted parasitics:

.. code-block:: text

   corner SS:  PASS core_skew 44.6 ps   PASS core_cfg_skew 63.1 ps   FAIL insertion 476.7 ps
   corner FF:  PASS core_skew 60.3 ps   PASS core_cfg_skew 41.4 ps   PASS insertion 333.6 ps
   corner TT:  PASS core_skew 48.9 ps   PASS core_cfg_skew 44.6 ps   FAIL insertion 374.6 ps
   PASS  hold_area_share    1.78 %   limit  10.0 %   (6006 hold buffers, 437.8 of 24,581.0 um2)
   PASS  slvt_cell_share    6.44 %   limit  32.0 %   (10,857 of 168,679 cells)
   SCAN PASS: 8 chains, 2944 shift cycles
   RESET PASS, solver latency 63 cycles, FLOORPLAN CHECK PASS

``clocks``, ``goals`` and ``record`` failed only because their pending rows had nothing left to list: clock-pin
slew at TT is 47.7 ps, the die is the frozen 280.26 um, and the run recorded runs/signoff.csv. Make ended at
19:04, 4 h 57 min after it started.

Skew within the clocks and between them is met at every corner on the routed database for the first time (run
024: 99.2 / 80.5 / 84.0 ps and 102.9 ps at SS). The insertion delay fell from 555.7 / 387.8 / 442.0 ps to 476.7 /
333.6 / 374.6 ps and is met at FF only.

Cause of the equivalence failure
================================

The final netlist is not the design. ``cfg_llr_scale[87]`` holds its value through an OR2 whose input is the
flop's own output, and in the final netlist that input came from ``scan_out[4]``, which the new last flop of chain
4 (``u_cov_accum.g_lane[7].product[33]``) drives. The tree stage's scan restitch (flow/scan_order.tcl, b4ff922) was
the cause. In the repaired placement, design repair had buffered the long wire from the chain's old last flop,
``cfg_llr_scale[87]``, to the port, and had hung the flop's functional loads behind a slew buffer on the port's
net:

.. code-block:: text

   cfg_llr_scale[87]$_DFFE_PN_ QN net _009331_
      load wire6877/A BUFx16f_ASAP7_75t_R
      load _264412_/A1 AO21x1_ASAP7_75t_L
   port scan_out[4] net scan_out[4]
      load_slew6876/A load
      wire6877/Y driver

The restitch walked back from ``scan_out[4]`` through every single-stage cell to find the chain's tail and moved
``wire6877``'s input to the new last flop, and the functional loads behind ``load_slew6876`` went with it. The
other 32 registers are the combiner product and sums that depend on the wrong scale bit. Commit 7b4366b stops
the walk at a net with other loads, so that only the port moves, and checks after the restitch that every flop
still drives the same functional loads (``FLW-0060``). Run again on run 034's ``6_repair.odb`` with that check
and the old walk, the tree stage stopped with ``[ERROR FLW-0060] cfg_llr_scale\[87\]$_DFFE_PN_ drives other
functional loads after the restitch: 1 against 2``, and with the new walk the restitch passed, and the tree stage ended at -51.9 ps with 5,577 hold buffers, as in run 034.
Run 031 had the
same restitch but was never compared with the RTL.

Not run or not met
==================

The views were built, but no release was made from this database, because its netlist is not the design.
Static IR drop and power were not measured, because their activity run fails on the final netlist. The
incremental ECO route failed as described above. Make ran in two calls and its first stages shared the
machine, so the 4 h 57 min do not show a run from one call with the machine to itself.
