=============================================
017 Full run of the frozen RTL
=============================================

Run 017 is ``make signoff THREADS=8`` from a clean clone of commit 7591b71: the RTL frozen at 8601f4d, the
power grid of run 016, design repair with one setup pass, and the clock tree of 6730a8a and 6f529b8. Before the
ECO stage began, the clone took ``flow/eco.tcl`` and ``flow/eco_route.tcl`` from commit 0de52f4, and nothing
else, so that the later change to design repair (be6c538) did not make the stages run again. Synthesis and the
floorplan came from a first start of the same run that was stopped for the grid change.

The stages up to detailed routing ran as follows.

==================================  ======================================================
Stage                               Result
==================================  ======================================================
Synthesis                           149,245 logic cells, 19,676 flops
Floorplan                           side 280.26 um, core 56,506 um2, utilization 52.9 %
Design repair                       setup -59.9 ps at SS, TNS -16,036 ps (47 minutes)
Clock tree                          setup -78.4 ps, hold -12.7 ps SS / -25.8 ps FF, 13,130 hold buffers
Global route                        0 overflow; setup -77.9 ps, hold -2.4 ps FF after repair
Detailed route                      0 violations, 0 antenna nets (39 minutes, 24.1 GB)
ECO repair on the extracted layout  setup -100.3 to -27.8 ps, hold at FF -21.9 to +10.0 ps
ECO route                           failed, see below
==================================  ======================================================

The global route used 2.4 % of M7, so the denser M7 straps of run 016 cost no routing resources of note.

.. code-block:: text

   M7             1259112         30859            2.45%             0 /  0 /  0
   Total          8493625       2014454           23.72%             0 /  0 /  0

ECO route
=========

The ECO repair changed 7,428 nets and took the wires off 5,851 of them. The route session read the repaired
database and its 1.73 million guides, and its first iteration ended with millions of markers, then stopped on a
connectivity check.

.. code-block:: text

   [WARNING DRT-0120] Large net _145855_ has 705 pins which may impact routing performance. Consider optimization.
       Completing 100% with 5571253 violations.
   Error2: bp.y() >= ep.y()( 63693 3897 ) ( 63693 3897 )
   Error: checkConnectivity break, net cfg_araddr[5]

The cause is not known at this commit. The same scripts had routed three changed nets of a small kit design in
a separate session. ``make signoff`` therefore stopped at the ECO. To get a sign-off verdict on the routed
layout, the run went on by hand with the ECO left out: ``9_eco.odb`` was a copy of ``9_route.odb``, then
``make -o build/flow/9_eco.odb finish gds views`` and ``signoff run signoff/pucch_demod.toml``.

Sign-off
========

``signoff run`` on the layout without the ECO passed size, bench, structure, design, equiv, coverage, grid,
mutants, gatesim, lvs, drc, rtl, parasitics, corners, placement, power, ir, macros, crossings, exceptions,
constrained and sdc. The
``rtl`` check, which failed in run 011 on 32 lane registers, now proves every register but rests 1,037 of 61,361
compare points, in combiner products, on 20,000 random cycles. The misses are below.

.. code-block:: text

   fail setup/func/SS: -0.10028 ns (at least 0), u_solver.g_lane[0].u_lane.norm_amount[0]$_SDFF_PP0_/QN to u_solver.g_lane[0].u_lane.part_i[1]$_DFF_P_/D; 981 of 40869 endpoints miss
   fail hold/func/FF: -0.021907 ns (at least 0), u_ingest.queue_data[119]$_DFFE_PP_/QN to u_re_buffer.g_bank[0].u_ram.u_macro/wd_in[119]; 151 of 40869 endpoints miss
   fail slew/func/SS: 547 pins over; worst u_ingest.power_square_carry[32]$_DFF_P_/D 0.7359 ns (at most 0.32)
   fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   fail slew/func/TT: 220.74 ps (at most 60), u_solver.g_lane[0].u_lane.last_i[3]$_DFF_P_/CLK; 482 of 19676 pins over
   Net              : VDD
   Percentage drop  : 1.26 %
   Net              : VSS
   Percentage drop  : 1.31 %

The table compares the sign-off figures with run 011.

=====================================  ==========================  ==========================
Figure                                 Run 011                     Run 017
=====================================  ==========================  ==========================
Setup WNS at SS, routed                -497.8 ps                   -100.3 ps
Hold WNS at FF, routed                 -12.6 ps                    -21.9 ps (no ECO)
Slew at SS                             16,196 pins, scan_en net    547 pins, ingest sums
Clock slew at TT                       570 pins, 242.0 ps          482 pins, 220.7 ps
Port-register skew                     70.4 ps against 50.9        met
Static IR drop, VDD / VSS              5.74 / 4.98 %               1.26 / 1.31 %
=====================================  ==========================  ==========================

The own checks ran on the final database: the floorplan check (after the fix of 01cbcda, which reads routed
wires and traces chains through hold buffers), cell shares (hold buffers 4.29 % of the cell area, SLVT 5.92 %
of the cells), the scan shift on the placed netlist (SCAN PASS, 8 chains), the four-state reset simulation
(RESET PASS) and the solver latency (63 cycles).

Clock tree
==========

``make clock-report`` gives the figures below, on the clock-tree database with placement parasitics and on the
final database with the extracted parasitics (in brackets).

=======  ================  ================  ================
Corner   clk_core skew     core to cfg       Insertion
=======  ================  ================  ================
SS       136.0 (177.2) ps  109.0 (124.6) ps  591.1 (599.7) ps
FF       101.5 (136.8) ps  63.9 (77.6) ps    415.9 (420.4) ps
TT       110.5 (150.8) ps  76.9 (92.6) ps    473.9 (482.8) ps
=======  ================  ================  ================

Almost every clk_core pin lies between 510 and 576 ps at SS. The skew comes from ten registers of solver lane
0: four at 455 to 460 ps (``vector_q``, ``vector_i``) and six at 590 ps (``last_i``, ``last_q``). The stage
moved 24 registers from inner nets to leaves and put no repeaters toward clock gates in this placement. Run 014
met both skew limits on the placement of run 012.

Not checked
===========

The ECO's result, so the routed timing above has the misses that the ECO would repair. The sign-off DRC ran on 169
of the die's 841 windows, as the command draws them. Typical-only SRAM views, so timing and IR drop are
estimates.
