=============================================
040 ECO restart
=============================================

Run 040 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of d0c5115 in a fresh clone, started at 15:34:19
in a copy of run 039's build. Every stamp up to the detailed route held the same checksums, so make began at
the ECO repair. Commit d0c5115 changed the ECO stages only:

- The ECO's design repair splits nets of more than 48 loads (``set_max_fanout``, the flow's own limit). Run
  039's only data-slew miss was net14325, 68 loads that the ECO repair had put behind one BUFx24.
- The ECO route retries with the wires of each pin's cell destroyed where DRT-1231 stops it (flow/eco_route.sh,
  up to three pins), and its fallback to a full route keeps the clock nets' wires.

The run stopped in the swap stage at 16:15:59, so no sign-off ran. Beside it ran an OpenROAD session of placement
repair at two threads (a timing probe for the run time) and two short single-threaded sessions that read the
detailed route's and the ECO repair's databases. The sessions below ran after the stop.

Stages
======

The figures are the flow's own reports: estimated parasitics for the ECO's new nets, the flow's extraction
after the route.

====================== ======== ============= ============= ===========================================
Stage                  Minutes  Setup WNS     Setup TNS     Notes
====================== ======== ============= ============= ===========================================
ECO repair             5.8      -13.9 ps      -13.9 ps      extracted -60.8 ps; 724 cells added, 53 fanout
                                                            violations, 391 buffers in 239 nets
ECO route              26.7                                 DRT-1231 after 8.5 min, then 0 violations
Threshold swap         9.3      -18.5 ps      -124.8 ps     routed -44.8 / -3,431.1 ps; stopped, FLW-66
====================== ======== ============= ============= ===========================================

The route of the changed nets stopped on the same pin as in run 039. The second attempt, with the wires of
that flop's nets destroyed too, routed clean:

.. code-block:: text

   9_eco: attempt 1, changed nets
   [ERROR DRT-1231] Pin u_solver.u_column.u_norm.g_part\[3\].distance_q\[4\]$_DFF_P_/SI does not have access point
   9_eco: attempt 2, changed nets and the nets of u_solver.u_column.u_norm.g_part\[3\].distance_q\[4\]$_DFF_P_/SI
   drc_violations                    0
   antenna_nets                      0
   unrouted_nets                     0

The ECO route took 26.7 minutes against run 039's 59.9. The flop's neighbours are the same cells at the same
places in the detailed route's database and the ECO repair's, so the ECO did not move anything beside it.

The swap stage:

.. code-block:: text

                                  routed      swapped
   setup_wns_slow                  -44.8        -18.5
   setup_tns_slow                -3431.1       -124.8
   hold_wns_slow                    18.1         18.1
   hold_wns_fast                    -4.0         -4.0
   slew_violations                  0.0          0.0
   [ERROR FLW-0066] the swaps broke hold: 18.10135382157415 ps at SS, -3.9674652610780528 ps at FF

No data pin is over the slew limit on the flow's extraction, against 42 after run 039's ECO route. Hold at
FF was already -4.0 ps before the swaps. The FLW-66 check reads only the figures after the swaps, so its message
blames the swaps for a miss that the ECO route left.

Setup
-----

After the swaps the worst path is the one that run 039 had at +1.0 ps: from ``u_user_ctrl.ctx_valid[2]``
through the OR4 of ``core_idle`` and a chain of 16 buffers to ``cfg_res_gain[228]``. The chain is the same
placement-repair chain (``load_slew2557`` to ``load_slew2587``); the fanout split put ``fanout14463`` (48 loads)
where run 039 had ``wire14410`` (58 loads), and the launching flop is SDFHx2 here against SDFHx4 in run 039:

.. code-block:: text

     4    3.6   35.6   64.3  501.6 ^ u_user_ctrl.ctx_valid[2]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
     1   15.8   84.5   60.2  571.1 v _228691_/Y (OR4x2_ASAP7_75t_SL)
    11   15.2   24.3   72.4  643.5 v wire2594/Y (BUFx16f_ASAP7_75t_SL)
    48   62.1   92.1   28.6  672.1 v fanout14463/Y (BUFx6f_ASAP7_75t_SL)
     2    3.1   25.4  124.5  796.6 v load_slew2587/Y (BUFx16f_ASAP7_75t_SL)
   ...
    15   18.0   20.3   33.3 1350.7 v load_slew2557/Y (BUFx16f_ASAP7_75t_SL)
                            1383.3   data arrival time
                             -18.5   slack (VIOLATED)

Commit d96520a gives the shadow's load enables thirteen registered copies of the busy flag.

Hold
----

The worst hold path at FF runs from ``scan_in[5]`` through ``hold14707`` (added by this ECO) and ``hold10776``
to ``cfg_llr_scale[82]/SI``, the first register of chain 5. The ECO repair left +10.0 ps at FF on estimated
wires.

A session on the routed ECO database with both corners' Liberty, the flow's extraction and the flow's SDC
listed every hold path under 5 ps: that path alone, at FF. Run 039's swap stage had the same path as its worst
at FF, at 4.5 ps. In both runs the route took 5.5 and 14.0 ps from the repair's estimate of a path from a
port through new hold buffers.

Clock-pin slew
==============

Run 039's record gave the full ECO route, which routed the clock nets again, as the likely cause of its
clock-pin slew miss. A session on each run's routed ECO database, with the TT Liberty that sign-off reads, the
flow's extraction and the functional SDC, read the slew at every register clock pin:

.. code-block:: text

   run 039 (clock nets rerouted by the full ECO route): 15 pins over 60 ps, worst 65.28 ps, u_ingest.u_dmrs_gen.jump_x2[43]$_DFF_P_/CLK
   run 040 (clock nets as the detailed route left them): 16 pins over 60 ps, worst 66.05 ps, u_ingest.u_dmrs_gen.jump_x2[43]$_DFF_P_/CLK

Run 039's figure equals sign-off's (65.285 ps on 15 pins), and the clock wires of the detailed route give the
same miss, so the full route was not its cause. The leaf ``clkbuf_leaf_12_clkbuf_tap_clk_core_corner_0_1_net7864``
(BUFx12) drives 31 registers whose pins span 52 by 11 um, a half-perimeter of 63.6 um; the next widest of the
562 leaves spans 52.8 um, and its pins met the limit. The tree builder's clusters were asked for 35 um of
diameter. Commit 0e42d8c cuts every leaf wider than 55 um in two, each half on a buffer of the same cell fed
from the leaf buffer's input. On run 039's placement the tree stage split that leaf (30 registers, 15 to the
new buffer) and a combiner entry leaf of 7 registers over 58.7 um. That tree stage, run on its own at four
threads, gave the same figures as run 039's: setup -12.9 ps and -152.9 ps at SS, hold 8.8 ps at FF, and 5,587
hold buffers against 5,585.

Pictures
========

runs/040-units.png draws the routed ECO database (9_eco.odb) with its cells coloured by unit. There is no final
database and no GDS.

Next steps
==========

- Route the next full run with d96520a, 0e42d8c and this run's ECO changes; judge the busy copies and the split
  leaves at global route first.
- The ECO's hold repair now gives every data input 10 ps more than the SDC's earliest arrival (flow/eco.tcl),
  for the port paths that the route made faster in both runs. Run on its own on this run's detailed route, the
  ECO repair with that margin added 774 cells against 724, with the same setup estimate (-13.9 ps); it was not
  routed.
