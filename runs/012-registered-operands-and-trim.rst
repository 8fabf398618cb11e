=============================================
012 Registered operands, reset copies, trim
=============================================

Run 012 is the flow from synthesis to the repair stage on commit 69b6ebf, at 6 threads (``make repair``),
with every RTL and synthesis change of this round in:

- ``cov_accum`` and the smoother multiply registered operands, with selects decoded a cycle ahead (752b2c2).
- Synthesis maps multipliers as Booth-encoded partial products (1a4060a).
- Clock pins sit at the west end of the south edge (e70686f).
- The second stage of the clk_core reset has a kept copy for each unit (0c89e0e, 7858bc8).
- The combiner's 64-way operand select comes from a one-hot register (d5e0646).
- The solver shares its shifters and drops its mantissa and covariance-row registers (69b6ebf).

Three starts of this run were stopped after design repair, each because its worst path called for one of the
changes above. Design repair on the reset-copy RTL reported, for example:

.. code-block:: text

   Startpoint: u_solver.g_lane[0].u_lane.reset$_DFF_P_      (the single core reset flop)
       60   65.4   80.5   61.0  760.6 ^ wire6978/Y (BUFx16f_ASAP7_75t_R)
   Endpoint: u_desc_queue.skid_data[116]$_DFFE_PP_         -1056.1   slack (VIOLATED)

   Startpoint: u_combiner.issue_index[1]$_SDFFE_PP0P_
     1    7.4   80.9   80.5 1454.8 v _199540_/Y (OR5x1_ASAP7_75t_L)   (twenty gates of select decode)
   Endpoint: u_combiner.re_stage[0][30]$_DFF_P_            -503.8   slack (VIOLATED)

The finished run ends 3.5 ps short of the aim of -51 ps:

.. code-block:: text

   cells              149059   (synth_cells.txt; logic_cells 149057, flops 19532)
   outline: side 279.72 um, core 56284 um2, cells 21444 um2, macros 8355 um2, utilization 52.9 %
   worst slack max -569.63                                   (after repair_design)
   setup_wns_slow                -54.5 ps
   setup_tns_slow             -16408.5 ps
   hold_wns_fast                  -9.5 ps                   (hold is repaired after the clock tree)

The table compares the figures with run 009.

=====================================  ================  ================
Figure                                 Run 009           Run 012
=====================================  ================  ================
Synthesized logic cells                175,206           149,057
Flops                                  19,465            19,532
Worst slack after design repair, SS    -1,203.0 ps       -569.6 ps
Setup WNS after repair, SS             -439.4 ps         -54.5 ps
Setup TNS after repair, SS             -1,024,067 ps     -16,409 ps
Hold WNS, FF (before the tree)         -9.8 ps           -9.5 ps
Cells after repair                     185,484           156,682
Cell area                              25,936 um2        22,976 um2
SLVT share                             3.2 %             2.9 %
Outline side at 53 %                   290.52 um         279.72 um
=====================================  ================  ================

Cause of what remains
=====================

After design repair the worst path runs from the combiner's RE read request through the RE bank's write-ready
into the enables of ingest's pipeline registers, across the L's inside corner (-569.6 ps), because a read of
the bank stalls ingest in the same cycle. After setup repair the worst path is in a solver lane, from the
normalization amount (fanout 11, then 111 loads behind two buffers) through a 13-bit exponent sum into
``final_exponent``. The next changes give ingest a write buffer so that its pipeline does not wait on the port
in the same cycle, and compute the lane's exponent sum from a copy of ``norm_amount``.

Clock tree
==========

The clock-tree stage of the same commit ran on this placement (``make cts``), with the trunk into each arm and
the clock pins at the west end of the south edge. ``make clock-report`` and ``make cell-shares`` on its database,
with placement parasitics, gave:

.. code-block:: text

   corner SS   clk_core latency 313.5 to 545.7 ps over 18990 pins, clk_cfg 503.1 to 527.5 ps over 569 pins
   FAIL  core_skew         232.1 ps   limit   80.0 ps
   FAIL  core_cfg_skew     213.9 ps   limit   80.0 ps
   FAIL  insertion         545.7 ps   limit  350.0 ps
   corner FF   clk_core latency 223.8 to 409.7 ps
   PASS  hold_area_share    4.63 %   limit  10.0 %   (15577 hold buffers, 1,135.6 of 24,535.2 um2)
   PASS  slvt_cell_share    4.84 %   limit  32.0 %   (8,460 of 174,857 cells)
   7_cts.txt   setup_wns_slow -70.2 ps   hold_wns_slow -12.7 ps   hold_wns_fast -43.0 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

One register, ``u_solver.g_lane[0].u_lane.frame[89]``, is clocked at 313.5 ps; the next earliest is at
471.1 ps, so the other registers spread over 74.6 ps. That register is the cause of both skew failures, and
probably of some of the hold misses. A trace of its clock pin by odb shows why: the tree builder hung it on
``clknet_2_3_0_u_solver.g_lane[0].u_lane.clk_regs``, an inner net of the lane's tree that also drives three
buffers, two levels above the leaves and ahead of the balance chains that its siblings pass through. The
balancing pads whole nets, so it cannot delay one register on an inner net. The next version of the stage moves
such registers to a leaf, as it already does for SRAM clock pins. Insertion did not improve
with the clock pins moved west (494.9 ps at SS on the run-007 placement with the pins under the centroid): the
solver now has clock gates below its own gate, and where the latest registers sit was not analysed either.

Not checked
===========

Placement parasitics; typical-only SRAM views. Global routing of this database was started but its result is
not part of this record. Routing and sign-off on this netlist follow in later runs.
