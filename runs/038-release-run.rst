=============================================
038 Release run
=============================================

Run 038 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from an empty build and the run that release 1.1
quotes. It is the first flow of the changes after run 035: the four copies of ingest's skid flag (2123063), the
solver lanes' copies of the tail selects (cc42186) and the later capture clocks of the swap stage (8d8a472).

Make started in a fresh clone of commit 8d8a472 at 02:26:18. At 04:21, during global routing, the clone moved to
0b3c65d, which bounds the later clocks by the skew limit (below) and changes only the swap stage, the finishing
section of the settings, a run record and the README. Sign-off's ``rebuilt`` check compares the committed timing
models with the ones just built, and the committed ones were still run 035's. Make was therefore stopped at
06:07:13, as the sign-off run began, and the models that this build had made were committed with the new pending
row (af91237). The clone moved there and ``make signoff`` started again at 06:07:37 in the same build. Make found
nothing to do up to the views, because every stamp held the same checksums, and ran only the sign-off and the own
checks. The build is therefore the one that ``make signoff`` of af91237 makes from an empty build.

Four zero-flag proofs (``scripts/prove_zero_flag.sh``, one core each) ran beside the flow at the lowest
priority. During global routing, single-threaded OpenROAD sessions on a copy of the tree database checked the
arrival figures of the skew bound against the clock report (about two minutes each), and during the sign-off a
solver unit bench, ``make ci-function`` of branch ``conjugate-copies`` and the two pictures ran at low priority.
Nothing else ran on the machine.

Stages
======

The stage times and results are given below. The figures are the flow's own reports, on estimated parasitics up
to global routing and on the flow's extraction after detailed routing.

====================== ======== ============= ============= ===========================================
Stage                  Minutes  Setup WNS     Setup TNS     Notes
====================== ======== ============= ============= ===========================================
Synthesis              3.2                                  151,068 cells, 20,669 flops
Floorplan to scan      0.7
Placement              4.8
Placement repair       84.4     -30.3 ps      -3,556 ps     159,480 cells
Clock tree             15.2     -73.9 ps      -21,234 ps    5,115 hold buffers, hold met
Global route           20.9     -56.4 ps      -15,641 ps    no overflow, 282 cells added
Detailed route         41.1                                 0 violations, 0 antenna nets
ECO repair             7.7      -6.3 ps       -106.9 ps     extracted -83.8 ps, 655 cells added
ECO route              22.8                                 changed nets only, 0 violations
Threshold swap         10.2     -16.6 ps      -49.7 ps      routed -22.2 / -730.0 ps, 244 cells, 3 leaves
Finish and GDS         3.9
Views for sign-off     6.0                                  abstract, SS and FF models
Sign-off run           79.0                                 own checks beside it
====================== ======== ============= ============= ===========================================

Make ran 4 h 59 min 54 s in all, 3 h 40 min 55 s up to the views and 1 h 18 min 59 s for the sign-off run, and
the 24 s between the stop and the restart are not counted. That is within the five hours that the closure asks
for, but by seconds only. Placement repair took 12 minutes more than in run 035 and detailed routing 10 more.

The tree stage ended 22 ps worse than run 035's. Its worst path ran from ``u_desc_queue.skid_valid[0]`` in the
southwest through the user control to ``u_report_out.sinr_sum[10]`` at the east edge, with about 400 ps in wire
buffers (``wire1116`` 150.2 ps, ``rebuffer7319`` 100.9 ps). Global routing's repair left a multiplier path of
``cov_accum`` lane 0 worst (-56.4 ps, from a launch register of the R flavour with 119 ps clock to output). The
ECO repair mended both classes on extracted parasitics.

For the first time the route of the changed nets finished without DRT-1231, in 22.8 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Its wires read -22.2 ps, against the repair's -6.3 ps on the extraction before it. The swap stage then swapped
244 cells and made three clock leaves later:

.. code-block:: text

                                  routed      swapped
   setup_wns_slow                  -22.2        -16.6
   setup_tns_slow                 -730.0        -49.7
   hold_wns_slow                    27.0         27.0
   hold_wns_fast                     7.0          7.0
   later_clock_leaves                  3

The leaf that would have gained most (``clkbuf_leaf_0_clkbuf_gate_tap_2_net7902``, L to R, -16.6 to -6.3 ps at
its endpoint) was undone because its slew reached 45.9 ps against the bound of 40. The skew bound of 0b3c65d held
every leaf to 474.5 ps at SS (earliest clock pin 399.5 ps plus 75), and no leaf reached it.

The final database is drawn with its cells coloured by unit in runs/038-units.png, and its GDS in
runs/038-gds.png.

Sign-off
========

The sign-off run started at 06:08 and took 79 minutes. Its summary line and the check that did not
pass:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.016582 ns (at least 0), u_solver.g_lane[1].u_lane.use_conjugate$_DFF_P_/QN to
         u_solver.g_lane[1].u_lane.frame[188]$_DFF_P_/D; 5 of 42864 endpoints miss, by 0.04967 ns in all
   SIGNOFF OPEN pucch_demod (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna,
   levels, faults, record

Four of the five endpoints start at lane 1's ``use_conjugate`` (-16.6, -15.2, -15.0 and -2.5 ps), which sets the
sign of two 38-bit products for both adders of the lane, and the fifth at lane 0's ``tail`` (-0.3 ps). The
conjugate select has the form that cc42186 removed for the tail selects, and branch ``conjugate-copies`` gives
the quadrature adder its own copy (87faa18, not yet run through a flow).

The project's own checks ran beside it on the same database and the views' extracted parasitics:

.. code-block:: text

   corner SS:  PASS core_skew 65.4 ps   PASS core_cfg_skew 75.4 ps   FAIL insertion 474.9 ps
   corner FF:  PASS core_skew 70.7 ps   PASS core_cfg_skew 49.3 ps   PASS insertion 337.5 ps
   corner TT:  PASS core_skew 64.7 ps   PASS core_cfg_skew 57.1 ps   FAIL insertion 378.0 ps
   PASS  hold_area_share    1.64 %   limit  10.0 %   (5514 hold buffers, 402.0 of 24,533.9 um2)
   PASS  slvt_cell_share    7.62 %   limit  32.0 %   (12,804 of 168,050 cells)
   SCAN PASS: 8 chains, 2945 shift cycles
   RESET PASS, solver latency 63 cycles, floorplan check PASS, views' read-back checks PASS

The 27 SRAM clock pins lie between 404.8 and 454.7 ps at SS (late arrival), 269.8 and 307.3 ps at FF and 317.0 and
358.4 ps at TT, inside the register spread. The SS report (``pucch_demod_clock_ss.txt`` of ``make views``) gives
the earliest and latest of them as follows, with no modeled internal delay in any SRAM view:

.. code-block:: text

   pin                                          clock     kind    early_ps   late_ps  internal
   u_smoother.u_taps_ram.u_macro/clk            clk_core  macro      351.7     404.8       0.0
   u_cov_store.g_bank[3].u_ram.u_macro/wclk     clk_core  macro      368.0     423.2       0.0
   u_re_buffer.g_bank[2].u_ram.u_macro/clk      clk_core  macro      394.1     452.9       0.0
   u_re_buffer.g_bank[1].u_ram.u_macro/clk      clk_core  macro      397.5     454.7       0.0

The table compares run 038 with run 035.

=========================== ============================= =============================
Figure                      Run 035 (a5e83a0)             Run 038 (af91237)
=========================== ============================= =============================
Verdict                     SIGNOFF FAIL, 20 passed       SIGNOFF OPEN, 27 passed
Setup at SS, sign-off       -13.6 ps, 13 endpoints        -16.6 ps, 5 endpoints
Setup TNS at SS             -75.2 ps                      -49.7 ps
Hold                        met, 6.4 ps                   met, 4.6 ps (shift, FF)
Skew between clocks at SS   74.8 ps                       75.4 ps
Insertion at SS / FF / TT   478.2 / 328.4 / 371.8 ps      474.9 / 337.5 / 378.0 ps
Cells, routed               168,859                       168,050
Make time                   4 h 47 min of stages          4 h 59 min 54 s
=========================== ============================= =============================

Beside ``slack``, the checks that were not applicable were ``lock`` (the clone has no locked limits beside it),
``frozen``, ``antenna`` (the kit has no antenna rules), ``levels``, ``faults`` and ``record``, which wrote its 13
figures to runs/signoff.csv and compared none. Hold is met at every corner of both modes (4.6 ps at FF in shift,
5.0 ps at FF in the functional mode, both at ``desc_tdata[9]``), the clock-pin slew at TT is 52.6 ps against 60,
no data pin is over a limit (worst slew 0.2966 ns at SS against 0.32), and the static drop is 1.26 % on VDD and
1.31 % on VSS (189 mW on the workload bench, estimate).
