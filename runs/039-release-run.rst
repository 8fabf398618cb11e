=============================================
039 Release run
=============================================

Run 039 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from an empty build in a fresh clone, and the run
that the README quotes. It is the first flow of the conjugate select copy (87faa18, merged in ee7c776), which
gives the quadrature adder of each solver lane its own copy of ``use_conjugate``. Run 038's four worst endpoints
started at that register.

Make started on ee7c776 at 07:57:04, and the clone stayed there until the views were built. Sign-off's
``rebuilt`` check compares the committed timing models with the ones just built, and the committed ones were
still run 038's. Make was therefore stopped at 12:50:54, as the sign-off run began, and the models that this build had made were committed with the changed pending rows (1fdce53). The
clone moved there and ``make signoff`` started again at 12:52:42 in the same build. Make found nothing to do up
to the views, because every stamp held the same checksums, and ran only the sign-off and the own checks.

Beside the flow, RTL and bench work on other branches ran on two cores at the lowest priority (unit benches,
``make ci-function``, ``make lanes`` and synthesis). During the views stage and the sign-off, four
single-threaded OpenROAD sessions read the swap stage's and the final database to trace the pins over the slew
limits (about five minutes each), and the two pictures were drawn at low priority.

Stages
======

The stage times and results are given below. The figures are the flow's own reports, on estimated parasitics up
to global routing and on the flow's extraction after detailed routing.

====================== ======== ============= ============= ===========================================
Stage                  Minutes  Setup WNS     Setup TNS     Notes
====================== ======== ============= ============= ===========================================
Synthesis              2.8                                  151,056 cells, 20,671 flops
Floorplan to scan      0.5
Placement              3.6
Placement repair       97.9     -5.4 ps       -13.8 ps      159,510 cells
Clock tree             16.6     -12.9 ps      -152.9 ps     5,585 hold buffers, hold met
Global route           29.1     -24.8 ps      -1,463.4 ps   no overflow, 550 cells added
Detailed route         51.4                                 0 violations, 0 antenna nets
ECO repair             7.3      -12.4 ps      -12.4 ps      extracted -60.8 ps, 660 cells added
ECO route              59.9                                 DRT-1231, then every net, 0 violations
Threshold swap         9.7      +1.0 ps       0.0 ps        routed -14.2 / -78.0 ps, 28 cells, 2 leaves
Finish and GDS         5.0
Views for sign-off     10.1                                 abstract, SS and FF models
Sign-off run           88.8                                 own checks beside it
====================== ======== ============= ============= ===========================================

Make ran 4 h 53 min 50 s up to the views and 88 min 49 s for the sign-off run, 6 h 22 min 39 s in all, which
misses the five hours that the closure asks for. The 108 s between the stop and the restart are not counted. Against run 038, placement repair took 13.5 minutes more, global
routing 8.2, detailed routing 10.3, and the ECO route 37.1, because the route of the changed nets stopped on a
pin without an access point and the stage routed every net again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solver.u_column.u_norm.g_part\[3\].distance_q\[4\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0058] ECO route of the changed nets stopped: DRT-1231
   9_eco: routing every net again

The copy of the conjugate select removed run 038's worst class. Placement repair ended at -5.4 ps against
-30.3 ps, the tree at -12.9 against -73.9 and global routing at -24.8 against -56.4. After the tree and after
global routing the worst path ran from the user control's sequence number or context flags to
``u_desc_queue.ram_count[6]``, through about 150 ps of wire buffers.

The swap stage met setup on the flow's extraction. It swapped 28 cells and made two clock leaves later:

.. code-block:: text

                                  routed      swapped
   setup_wns_slow                  -14.2          1.0
   setup_tns_slow                  -78.0          0.0
   hold_wns_slow                    25.1         25.1
   hold_wns_fast                     4.5          4.5
   slew_violations                  42.0         32.0
   later_clock_leaves                  2

Its worst path after the swaps starts at ``u_user_ctrl.ctx_valid[1]`` and ends at ``cfg_res_gain[228]``, one of
the configuration shadow registers. Those registers copy their sources while ``core_idle`` (the NOR of the four
context valid flags, ``~|ctx_valid``) is high, so the flag drives a load-enable tree of several hundred
registers across the die. On that path 877 ps of the 1,017 ps period are spent in one OR4 and 16 wire and slew
buffers (``wire14410`` drives 58 loads).

Slew
----

The full route left 42 pins over the 320 ps slew limit at one corner or more, and the swap stage's flavour swaps
brought them to 32. Every remaining driver is already of the fastest flavour, so the stage can do no more. A
session on the swap stage's database, with both corners' Liberty and its extraction, lists them worst first (the
worst figures are at FF):

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   _208514_/B                            320.00  377.87  -57.87 (VIOLATED)
   _208290_/B                            320.00  377.84  -57.84 (VIOLATED)
   load_slew1224/A                       320.00  377.69  -57.69 (VIOLATED)
   _208137_/A2                           320.00  377.21  -57.21 (VIOLATED)
   ...
   _208175_/A2                           320.00  320.07   -0.07 (VIOLATED)

All 32 pins are on ``net14325`` (68 loads), the last net of the buffer tree of ``cw_row[5]``. Synthesis drives
that bit as the inverse of ``tail_write`` in ``cov_accum``, which also selects the 512 bits of the covariance
write data (``cw_data = tail_write ? cov_word : {channel, channel}``), and that flag is
decoded from the tail's step counter, so one combinational flag feeds about 512 mux selects across the eight
covariance banks. A session on the swap stage's database traced the tree:

.. code-block:: text

   _208137_/A2 <- net net14325 (68 loads) <- wire14335/Y BUFx24_ASAP7_75t_SL
     wire14335/A <- net net1225 (1 loads) <- wire1225/Y BUFx24_ASAP7_75t_SL
       wire1225/A <- net net1226 (78 loads) <- load_slew1226/Y BUFx24_ASAP7_75t_SL
         load_slew1226/A <- net net1227 (54 loads) <- wire1227/Y BUFx24_ASAP7_75t_SL
           wire1227/A <- net cw_row[5] (1 loads) <- _208098_/Y CKINVDCx16_ASAP7_75t_SL

``wire14335`` was added by the ECO repair with estimated wires. In run 038 the ECO route of the changed nets kept
the wires that the ECO repair had judged, and no pin was over the limit.

Sign-off
========

The sign-off run started at 12:52:42 and took 88 min 49 s. Its summary line and the checks that did not pass:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 4462 s
         fail slew/func/TT: 65.285 ps (at most 60), u_ingest.u_dmrs_gen.jump_x2[43]$_DFF_P_/CLK; 15 of 20671 pins over
         fail slew/shift/TT: 65.285 ps (at most 60), u_ingest.u_dmrs_gen.jump_x2[43]$_DFF_P_/CLK; 15 of 20671 pins over
   OPEN  electrical   7 of 13 items passed, 3125 s
         fail slew/func/SS: 12 pins over; worst _208514_/B 0.3278 ns (at most 0.32)
         fail slew/func/TT: 21 pins over; worst _208514_/B 0.345 ns (at most 0.32)
         fail slew/func/FF: 32 pins over; worst _208514_/B 0.3779 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 3131 s
   SIGNOFF FAIL pucch_demod (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock,
   frozen, antenna, levels, faults, record

Setup at SS is met with +1.0 ps (``setup_slack_ns`` 0.000985), the figure that the swap stage gave on the
flow's extraction, and hold with 5.6 ps at FF in both modes. The shift mode repeats the three slew failures of
``electrical``. The pending row for ``electrical`` was written from the swap stage's report before sign-off,
and ``clocks`` had no row, so the verdict is FAIL. Both rows are in signoff/pending now.

The worst of the 15 clock pins over 60 ps at TT hangs on ``clkbuf_leaf_12_clkbuf_tap_clk_core_corner_0_1_net7864``
(BUFx12 of the SL flavour, 31 sinks), a leaf that the swap stage did not touch. The leaves of the other 14 were
not traced. Run 038's worst clock-pin slew at
TT was 52.6 ps. The full ECO route destroys and routes again every signal net, the clock nets included, after the
tree's slew was judged. That is the likely cause of both slew misses, but no session compared the leaf's wires
with run 038's.

The project's own checks ran beside it on the same database and the views' extracted parasitics:

.. code-block:: text

   corner SS:  PASS core_skew 76.8 ps   PASS core_cfg_skew 70.1 ps   FAIL insertion 486.9 ps
   corner FF:  PASS core_skew 50.5 ps   PASS core_cfg_skew 37.4 ps   PASS insertion 328.4 ps
   corner TT:  PASS core_skew 59.6 ps   PASS core_cfg_skew 49.1 ps   FAIL insertion 384.1 ps
   PASS  hold_area_share    1.87 %   limit  10.0 %   (6303 hold buffers, 459.5 of 24,604.0 um2)
   PASS  slvt_cell_share    7.94 %   limit  32.0 %   (13,414 of 168,860 cells)
   SCAN PASS: 8 chains, 2945 shift cycles
   RESET PASS, solver latency 63 cycles, FLOORPLAN CHECK PASS, views' read-back checks PASS

The latest ``clk_core`` pin at SS is at 486.9 ps on the views' extraction. The swap stage bounded its later
leaves to 485.1 ps on its own extraction, and no session checked which leaf holds the latest pin. The static drop is 1.26 % on VDD and 1.31 % on VSS (189 mW on
the workload bench, estimate), as in run 038.

The table compares run 039 with run 038.

=========================== ============================= =============================
Figure                      Run 038 (af91237)             Run 039 (1fdce53)
=========================== ============================= =============================
Verdict                     SIGNOFF OPEN, 27 passed       SIGNOFF FAIL, 26 passed
Setup at SS, sign-off       -16.6 ps, 5 endpoints         +1.0 ps
Hold                        met, 4.6 ps                   met, 5.6 ps
Clock-pin slew at TT        52.6 ps                       65.3 ps on 15 pins (fail)
Data slew                   met                           12 / 21 / 32 pins at SS / TT / FF
Skew within clk_core at SS  65.4 ps                       76.8 ps
Skew between clocks at SS   75.4 ps                       70.1 ps
Insertion at SS / FF / TT   474.9 / 337.5 / 378.0 ps      486.9 / 328.4 / 384.1 ps
Cells, routed               168,050                       168,860
Make time                   4 h 59 min 54 s               6 h 22 min 39 s
=========================== ============================= =============================

runs/signoff.csv was recorded by this run (13 figures).

The final database is drawn with its cells coloured by unit in runs/039-units.png, and its GDS in
runs/039-gds.png.

Next steps
==========

- Register ``tail_write`` one step ahead (``tail_write_next`` exists) and give each covariance bank its own
  copy of it for the write data select and row bit, in the form of the solver lanes' select copies, so that no
  single net drives 512 mux selects.
- Register the idle flag that loads the configuration shadow, and copy it for each region of its loads, so that
  no combinational flag of the user control drives a die-wide enable tree. The shadow's hold of a user's
  configuration from its start must be kept, so the start must see the registered flag.
- Keep the ECO route of the changed nets from falling back to every net (for example by destroying the wires of
  the nets at the pin that DRT-1231 names and routing the changed nets again), and never reroute the clock nets
  there. Where the full route must run, repair data and clock slew again after it.
- Run time: placement repair, global routing and detailed routing all took longer than in run 038, and the full
  ECO route added 37 minutes.
