=============================================
023 Flow of runs 018 to 021 to sign-off
=============================================

Run 023 is ``make signoff THREADS=7`` in a clone of commit 7d5fdd4 whose build held run 018's stages up to
``6_repair.odb``, run 019's ``7_cts.odb`` and run 020's ``8_groute.odb``. Their input stamps matched, so make took
them as built and started at detailed routing. The ECO script of commit 4d78fc2 (a tie cell beside each load of
the low tie, and a buffer at each port that meets logic) was copied into the clone before the ECO stage began, so
from the ECO on the run is that commit. Run 022, the same flow from an empty build, gave the same repair, tree
and global-route figures, and its routed database gave the same extracted parasitics: the two SPEF files differ
only in their date line.

.. code-block:: text

   [INFO DRT-0267] cpu time = 05:51:34, elapsed time = 00:54:33, memory = 20856.41 (MB), peak = 24035.86 (MB)
   drc_violations                    0
   antenna_nets                      0
                            extracted     repaired
   setup_wns_slow               -98.9 ps     -30.6 ps
   hold_wns_fast                -13.1 ps      10.0 ps
   cells_added                       674
   ports_buffered                     19

Detailed routing took 55 minutes and left no violation and no antenna net. The ECO repair took 10 minutes and its
route 35, with 0 violations, 0 antenna nets and 0 unrouted nets. The finish, GDS and views took 16 minutes.

Sign-off
========

The sign-off run was stopped after 64 minutes, once ``corners`` had passed, by a kill aimed at run 022: both
runs had been started from one shell and shared its process group. The checks still to come (``routing``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record``) were run
afterwards on the same build with ``--only``, and the project's own checks by make.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 82 s
           fail loop: 9 combinational loops not listed under [[allow]] what = "loop"
           fail drivers: 9 nets with drivers that can fight ...: cfg_arready, cfg_awready, cfg_bvalid, ...
   FAIL  equiv        4 of 7 items passed, 279 s
   FAIL  rtl          3 of 7 items passed, 847 s
   OPEN  electrical   7 of 13 items passed, 3815 s
           fail slew/func/SS: 26 pins over; worst u_solver.u_clock_gate.u_cell/SE 0.4424 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 3825 s
           fail setup/func/SS: -0.034301 ns (at least 0), u_solver.g_lane[0].u_lane.norm_amount[0]$_SDFF_PP0_/QN
                to u_solver.g_lane[0].u_lane.part_i[1]$_DFF_P_/D; 66 of 40876 endpoints miss, by 0.5125 ns in all
           fail hold/shift/FF: -0.002658 ns (at least 0), cfg_wdata[0] to u_cfg_regs.write_data[0]$_DFFE_PP_/D;
                7 of 40849 endpoints miss, by 0.011 ns in all

The new port buffers broke the netlist. The ECO moved each output port onto the buffer's new net, but the written
netlist names a port's net after the port, so the old net and the new one became one wire through the buffer:
nine output ports (``cfg_arready`` and the other handshake outputs) are shorted to their own buffer's input.
That failed ``structure``, ``equiv`` and ``rtl``. Commit fd54ce4 leaves each port on its own net and moves the
cells behind the buffer instead, and in a netlist written after that code ran on this run's routed database
``cfg_arready`` appears only on the buffer's output. The other differences that ``rtl`` lists (876 registers, 4 SRAM address
inputs) were not examined apart from the shorted ports.

The port-buffer check of ``electrical`` passes, and the tie net's slew is gone. Of the 26 pins over the slew
limit at SS, 15 are on nets that the SDC holds constant (the scan-enable tree and the clock gates' test enables),
which design repair skips, and the rest are at most 3 ps over. Commit ef9ea6d lifts the case analysis of
``scan_en`` and ``test_mode`` for the ECO's design repair and gives it a slew margin of 5%.

Setup misses by 34.3 ps on 66 endpoints, every one of the worst from ``norm_amount[0]`` of solver lane 0, a
register whose fanout crosses the lane through two long buffered wires (132.7 ps on one). The ECO's pass on the
worst endpoint stopped at its limit of 20 passes while still gaining. With 100 passes the same repair reached
-9.5 ps on 2 endpoints on this routed database (commit 93b84b8). Hold is met in the functional mode at every
corner. In shift mode at FF, 7 input paths from ``cfg_wdata`` miss by up to 2.7 ps, since the ECO repairs hold
only in the functional mode.

========================================  ==================  ==================
Figure                                    Run 017             Run 023
========================================  ==================  ==================
Setup at SS, signed off                   -100.3 ps, 981      -34.3 ps, 66
Hold at FF, functional                    -21.9 ps, 151       met
Hold at FF, shift                         -21.9 ps, 196       -2.7 ps, 7
Slew over the limit at SS                 547 pins            26 pins
Ports without a buffer                    18                  0
Detailed-route and ECO-route violations   0, route failed     0, 0
========================================  ==================  ==================

The second part of the sign-off took 72 minutes:

.. code-block:: text

   OPEN  clocks       11 of 13 items passed, 3748 s
           fail slew/func/TT: 81.718 ps (at most 60), u_combiner.g_buffer[0].shift[4]$_DFF_P_/CLK; 27 of 19676 pins over
   PASS  constrained  19 of 19 items passed, 3748 s
   PASS  sdc          22 of 22 items passed, 3749 s
   PASS  routing      6 of 6 items passed, 4286 s
   ERROR goals        0 of 3 items passed, 0 s
           error die_width_um: this run measured no figure die_width_um; ...
   ERROR record       0 of 1 items passed, 0 s

The clock tree keeps 27 pins over the 60 ps slew limit at TT, where run 017 had 482, and its port registers stay
within their skew bound. ``goals`` needs figures that only the first part measures, so it was not judged.

The project's own checks ran by make on the final database and its parasitics.

.. code-block:: text

   SCAN PASS: 8 chains, 2858 shift cycles
   RESET PASS
   solver latency: 63 cycles, limit 72, pass
   FLOORPLAN CHECK PASS
   PASS  hold_area_share    4.32 %   limit  10.0 %   (14622 hold buffers, 1,066.0 of 24,676.8 um2)
   PASS  slvt_cell_share    7.39 %   limit  32.0 %   (12,924 of 174,869 cells)
   corner SS, 10_final.odb, parasitics pucch_demod.spef
   clk_core latency 470.4 to 544.5 ps over 19134 pins, clk_cfg 529.8 to 545.8 ps over 569 pins
   PASS  core_skew          74.1 ps   limit   80.0 ps
   PASS  core_cfg_skew      75.4 ps   limit   80.0 ps
   FAIL  insertion         545.8 ps   limit  350.0 ps
   corner FF, 10_final.odb, parasitics pucch_demod.spef
   PASS  core_skew          59.7 ps   limit   80.0 ps
   PASS  core_cfg_skew      39.4 ps   limit   80.0 ps
   FAIL  insertion         376.5 ps   limit  350.0 ps
   corner TT, 10_final.odb, parasitics pucch_demod.spef
   PASS  core_skew          58.2 ps   limit   80.0 ps
   PASS  core_cfg_skew      53.0 ps   limit   80.0 ps
   FAIL  insertion         428.7 ps   limit  350.0 ps

The tree of run 019 keeps both skew limits once routed and extracted, where run 017's tree had 177.2 ps at SS.
Insertion delay improves from 599.7 to 545.8 ps at SS and stays over its limit.

Not checked
===========

The netlist of this run is wrong at nine output ports, so its ``structure``, ``equiv`` and ``rtl`` results say
nothing about the rest of the design, and its gate-level and timing results near those ports are in doubt. The
sign-off of this run is not a full run: it was split in two as told above, and ``goals`` was not judged. The
``lock`` check had nothing to compare in the clone's folder and is covered by continuous integration. Of the 27 clock
pins over the slew limit only the worst was traced: its leaf buffer (a BUFx12) drives 38 registers spread over
50 by 14 um, the whole cluster diameter that the tree allows (50 um), so a smaller diameter is the next thing to
try.
