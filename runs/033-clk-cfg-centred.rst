=============================================
033 clk_cfg centred in the clk_core range
=============================================

Run 033 tries to meet the skew between the clocks at SS by balancing the clk_cfg points to the middle of the
clk_core pins' latency range instead of to the latest clk_core point. In run 031's merged tree the clk_cfg pins
came out at the top of that range (495.1 to 522.2 ps against 436.5 to 513.5 ps at global route), 85.7 ps from the
earliest clk_core pin. The trial ran the tree stage and global routing of a change to flow/cts.tcl outside make,
on a copy of run 031's ``6_repair.odb``, at 2 threads:

.. code-block:: text

   BUILD_DIR=build/flow SDC_FILE=constraints/func.sdc openroad -no_init -no_splash -exit -threads 2 flow/cts.tcl
   BUILD_DIR=build/flow SDC_FILE=constraints/func.sdc openroad -no_init -no_splash -exit -threads 2 flow/groute.tcl
   CLOCK_DB=build/flow/8_groute.odb CLOCK_CORNER=SS openroad ... scripts/clock_report.tcl

The clk_cfg taps stopped 60 ps below the latest clk_core tap, and each balance round moved the clk_cfg points to
the middle of the clk_core range of that round:

.. code-block:: text

   balance round 1: 86 of 93 points ... latest clk_core middle (511.2 ps) or the clk_core centre (450.5 ps)
   balance round 2: 9 of 93 points ...  latest clk_core middle (511.2 ps) or the clk_core centre (513.4 ps)

The table below compares the result at global route with run 031's merged tree on the same placement, both on
parasitics estimated from placement.

=========================== ================= =================
At SS                       Run 031           Run 033
=========================== ================= =================
clk_core latency            436.5 to 513.5    430.5 to 513.5
clk_cfg latency             495.1 to 522.2    487.4 to 514.5
core_skew                   77.0 (pass)       83.0 (fail)
core_cfg_skew               85.7 (fail)       84.0 (fail)
Setup at global route       -45.3 ps          -38.1 ps
=========================== ================= =================

The middle of the clk_core range was set by a few late pins after round 1, so clk_cfg was again padded to the
top, and the clk_core pins moved earlier after routing's repair as before. The change gave no gain on the skew
between the clocks and lost 6 ps on the clk_core skew, so it was not committed. The setup figure differs from run
031's within the spread of the tree's repair and was not traced.

Not run
=======

FF and TT were not reported, and nothing was routed.
