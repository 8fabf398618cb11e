=============================================
014 Registers off inner clock nets
=============================================

Run 014 is the clock-tree stage of commit 6730a8a's ``flow/cts.tcl`` on the repaired placement of run 012
(``make -o build/flow/6_repair.odb cts THREADS=8``). The stage now moves every register that the tree builder
hung on an inner net, one that also drives buffers, to the nearest leaf of its branch, before the SRAM clock
pins join the leaves and the branches are balanced.

.. code-block:: text

   7 clock gate copies
   37 registers moved from inner nets to leaves
   423 balance buffers
   [INFO RSZ-0046] Found 8103 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7482 hold buffers.
   corner SS   clk_core latency 491.7 to 545.4 ps over 18990 pins, clk_cfg 503.1 to 527.5 ps over 569 pins
   corner FF   clk_core latency 333.2 to 409.7 ps over 18990 pins, clk_cfg 331.4 to 349.8 ps over 569 pins

The table compares the figures with the clock tree of run 012, both with placement parasitics.

=====================================  ================  ================
Figure                                 Run 012           Run 014
=====================================  ================  ================
clk_core skew, SS / FF                 232.1 / 185.9 ps  53.7 / 76.6 ps
clk_core to clk_cfg skew, SS / FF      213.9 / 126.0 ps  42.3 / 78.4 ps
Insertion, SS / FF                     545.7 / 409.7 ps  545.4 / 409.7 ps
Setup WNS, SS                          -70.2 ps          -47.1 ps
Setup TNS, SS                          -14,057 ps        -10,749 ps
Hold WNS, SS / FF                      -12.7 / -43.0 ps  -12.0 / -43.2 ps
Hold buffers, share of cell area       15,577, 4.63 %    15,695, 4.66 %
SLVT share                             4.84 %            4.90 %
=====================================  ================  ================

.. image:: 014-registers-off-inner-clock-nets.png

Both skew limits are met at both corners, and setup with propagated clocks is 3.9 ps inside the aim of -51 ps.

Cause of what remains
=====================

Hold at FF misses by 43.2 ps on a scan path from ``u_solver.u_column.frame[223]`` to
``u_combiner.g_entry[13].entry[70]/SI``. The capture clock passes the south arm's hub and then the combiner
entry's clock gate, whose input wire from the hub costs 170.0 ps at FF:

.. code-block:: text

    37.7  171.4 ^ clkbuf_hub_clk_core_south7058/Y (BUFx16f_ASAP7_75t_SL)
   170.0  341.4 ^ u_combiner.g_entry[13].u_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)
         -43.2   slack (VIOLATED)

Clock gates hang on their arm's hub, and the gate sits at its registers' centroid, so the wire between them is
as long as the arm and unbuffered. Hold repair then stopped with RSZ-0064. A buffer on each long hub-to-gate
wire, placed near the gate, is the next change. Insertion is unchanged, set by the latest registers behind such
gates and by the balance chains that bring the rest to them.

Not checked
===========

Placement parasitics; typical-only SRAM views. No routing of this database.
