=============================================
010 Clock tree on the scan placement
=============================================

The clock-tree stage of commit 55fd704 (the second version of run 008) was run on the repaired placement of run
007, which has scan flops, at 6 threads (``make -o build/flow/6_repair.odb cts``), then ``make clock-report`` at
SS and FF and ``make cell-shares``, all with placement parasitics. A first try of this run stopped at its last
line (STA-0341, an incomplete command) because ``flow/cts.tcl`` was edited while it ran; it was run again
unchanged. Hold is met at both corners, and the clock figures are close to run 008's, but clk_core skew at SS now
misses its limit by 0.8 ps.

.. code-block:: text

   corner SS, 7_cts.odb, parasitics estimated from placement
   clk_core latency 488.0 to 568.8 ps over 18728 pins, clk_cfg 504.6 to 530.3 ps over 569 pins
   FAIL  core_skew          80.8 ps   limit   80.0 ps
   PASS  core_cfg_skew      64.3 ps   limit   80.0 ps
   FAIL  insertion         568.8 ps   limit  350.0 ps
   corner FF, 7_cts.odb, parasitics estimated from placement
   PASS  core_skew          70.0 ps   limit   80.0 ps
   PASS  core_cfg_skew      77.3 ps   limit   80.0 ps
   FAIL  insertion         389.7 ps   limit  350.0 ps
   PASS  hold_area_share    3.24 %   limit  10.0 %   (12084 hold buffers, 880.9 of 27,187.7 um2)
   PASS  slvt_cell_share    4.72 %   limit  32.0 %   (9,421 of 199,652 cells)

.. image:: 010-clock-tree-with-scan.png

The table compares the figures with run 008 (no scan flops) and the repaired placement of run 007.

==================================  ================  ================  ================
Figure                              Run 007 (placed)  Run 008           Run 010
==================================  ================  ================  ================
Insertion, SS / FF                  ideal             539.3 / 375.3 ps  568.8 / 389.7 ps
clk_core skew, SS / FF              ideal             58.4 / 64.8 ps    80.8 / 70.0 ps
clk_core to clk_cfg skew, SS / FF   ideal             53.4 / 75.9 ps    64.3 / 77.3 ps
Setup WNS, SS                       -496.9 ps         -676.8 ps         -502.8 ps
Hold WNS, SS / FF                   -4.9 / -9.7 ps    +12.7 / +4.0 ps   +13.4 / +7.4 ps
Hold buffers, share of cell area    none              7,579             12,084, 3.24 %
Cells                               185,691           197,522           199,652
SLVT share                          2.9 %             4.1 %             4.72 %
==================================  ================  ================  ================

Cause of what remains
=====================

Insertion misses for the reason given in run 008: the earliest clk_core register is clocked 488 ps after the
pin, from trees rooted at the L's inside corner. The skew at SS comes from the spread below that root and the
balance buffers, which can only add delay. The run has 4,505 more hold buffers than run 008. Where they sit was
not analysed; the short shift paths between neighbouring scan flops are the likely place, since the flow leaves
scan_en free so that they get hold repair.

Not checked
===========

Placement parasitics only; no TT corner. The run used the placement of run 007, not the later run 009.
