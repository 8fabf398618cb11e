=============================================
008 Clock tree on the repaired placement
=============================================

The clock-tree stage (``flow/cts.tcl``) was run on the repaired placement of run 006 (old solver RTL, no scan
flops), followed by ``make clock-report`` at SS and FF with placement parasitics. The first version of the stage
missed every clock target. The tree's own reports showed three causes:

- The tree builder put 12 delay buffers of about 26 ps each ahead of the register tree, to balance it against the
  solver lanes' gated tree. The register tree then arrived up to 210 ps after the gated branch.
- The solver's clock gate (ICGx1, 78 ps) sat beside the clock pin and drove 93 ps of repeaters to its subtree.
- Both trees are rooted at the centre of the bounding box, which is the inside corner of the L, about 84 ps from
  the south-edge clock pins, and then take 7 to 8 levels of 30 to 36 ps.

The second version moves each clock gate to the centroid of its registers (ICGx4, SLVT), uses SLVT for the root
muxes and tree buffers, builds the tree without delay-buffer derating, clusters up to 40 sinks within 80 um,
and balances ungated and gated register subtrees by delay buffers placed ahead of a leaf's driver, splitting a
balance point whose registers spread more than 30 ps.

.. code-block:: text

   corner SS, 7_cts.odb, parasitics estimated from placement
   clk_core latency 480.9 to 539.3 ps over 18660 pins, clk_cfg 485.9 to 505.9 ps over 569 pins
   PASS  core_skew          58.4 ps   limit   80.0 ps
   PASS  core_cfg_skew      53.4 ps   limit   80.0 ps
   FAIL  insertion         539.3 ps   limit  350.0 ps

The table compares the two versions on the same database.

==================================  ======================  ======================
Figure                              First version           Second version
==================================  ======================  ======================
Insertion, SS / FF                  853.6 / 549.3 ps        539.3 / 375.3 ps
clk_core skew, SS / FF              157.0 / 128.8 ps        58.4 / 64.8 ps
clk_core to clk_cfg skew, SS / FF   112.8 / 111.5 ps        53.4 / 75.9 ps
Setup WNS, SS                       -672.3 ps               -676.8 ps
Hold WNS, SS / FF                   +10.6 / +6.7 ps         +12.7 / +4.0 ps
Clock buffers                       2,351                   2,108 (621 balance)
Hold buffers                        11,193                  7,579
Hold-buffer share of cell area      3.1 %                   not run
SLVT share of cells                 3.8 %                   4.1 %
Run time, peak memory (3 threads)   28 min, 6.2 GB          23 min, 5.6 GB
==================================  ======================  ======================

Cause of what remains
=====================

Insertion misses 350 ps by 189 ps at SS. Even the earliest register is clocked 481 ps after the pin, so the miss
is in the trunk, not in balancing. From the per-stage delays above, a hand-built trunk for each arm of the L would
still land near 370 ps at SS (an estimate, not run). The clock pins sit on the south edge at 5/12 of the side,
and the latest sinks are at the east end of the south arm, about 90 um of repeated wire from their tree node.
The next step is a trunk driven from the pins straight into each arm with the taps at the arms' centres, and a
clock pin position nearer the centroid of the flops.

Not checked
===========

The run used the database without scan flops, placement parasitics and no TT corner. Two combiner clock-gate
enables fail setup (-527 and -466 ps) through their enable logic. The simulation models in ``sim/`` cover ICGx1
only, so a netlist after this stage needs a model of ICGx4 before it can be simulated.
