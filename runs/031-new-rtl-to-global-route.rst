==============================================
031 New RTL to global route
==============================================

Run 031 takes the RTL changes after the freeze of this round (stream port registers 2945735, IRC normalization by
RES_GAIN d4ecd33 and b9ef4ae, the solver column's exponent copies 5da49b6) through synthesis, placement, the
clock tree and global routing with ``make repair THREADS=4`` and ``make cts groute THREADS=5``, in a clone of the
integration branch. The clock tree stage held the tree of commit 9c19ce5 (a driver per trunk, a head buffer per
tile with clock gates, trunk repeaters every 120 um) and the scan chain order along the tree's leaves (b4ff922).
Other runs shared the machine. The run stopped at global route, as planned.

Stages
======

The stage times and results are given below against run 024, the last full run.

=================== ================================ ================================
Stage               Run 024 (ac6386c, 10 threads)    Run 031 (4 and 5 threads)
=================== ================================ ================================
Synthesis           147,590 cells, 19,820 flops      151,210 cells, 20,643 flops, 3 min
Placement repair    -11.4 ps, TNS -220 ps, 104 min   -28.0 ps, TNS -1,682 ps, 70 min
Clock tree          -50.7 ps, 6,276 hold buffers     -34.9 ps, 7,383 hold buffers, 23 min
Global route        -43.8 ps, TNS -9,313 ps          -47.8 ps, TNS -2,560 ps, 26 min
Hold at global      2,849 endpoints, 642 buffers     79 endpoints, 90 buffers
route repair
Overflow            0                                0
=================== ================================ ================================

The clock report (``make clock-report STAGE_DB=build/flow/8_groute.odb``, parasitics estimated from placement)
gave:

.. code-block:: text

   corner SS  PASS core_skew 65.3 ps  PASS core_cfg_skew 70.8 ps  FAIL insertion 522.2 ps
   corner FF  PASS core_skew 37.8 ps  PASS core_cfg_skew 30.3 ps  PASS insertion 346.4 ps
   corner TT  PASS core_skew 31.9 ps  PASS core_cfg_skew 37.1 ps  FAIL insertion 403.9 ps
   PASS  hold_area_share    2.21 %   limit  10.0 %   (7472 hold buffers, 544.7 of 24,654.5 um2)
   PASS  slvt_cell_share    8.11 %   limit  32.0 %   (13,793 of 169,981 cells)

Findings
========

The port registers took ``re_tvalid`` out of the worst paths. At placement repair the worst path ran from a copy
of the column's scale shift through the saturation test to ``off_q`` (-28.0 ps); each copy still fans out to 48
multiplexers of its shifter. After the tree and at global route the worst path ran from ``gain_last`` through
the 32-way selection of RES_GAIN and a 19-bit addition in one cycle into ``gain_total`` (-47.9 ps after repair).
Commit 1bf8946 registers the selected gain before the addition, with the bench's workload at 71.94 cycles per
PRB. Before repair at global route the worst path (-157.6 ps) ended at the clk_core copy of RES_GAIN in
``cfg_shadow``, and repair met it.

The scan order along the leaves cut global routing's hold repair from 2,849 endpoints to 79. The tree stage
still inserted 7,383 hold buffers, more than run 024's 6,276, on a netlist with 823 more flops and a new tree, so
this run does not separate the effects; run 028 does, on run 024's placement.

Placement repair ran its TNS pass to 4,200 iterations in about 41 minutes, although commit 1f001ab had limited it
to 1,500, and the worst-endpoint pass alone, tried on the same placement in another folder, had not finished after
45 minutes. Commit 0868e13 returns to the pass over every endpoint.

The placed and globally routed database, coloured by unit, is ``031-new-rtl-to-global-route.png``.

Final tree stage
================

The tree and scan order as merged (commit 6cf6ebe, with the outer gates as ICGx8DC of 4febc25) were then run on
run 031's repaired database, outside make at 6 and 8 threads, through the tree stage and global routing:

.. code-block:: text

                               routed     repaired
   setup_wns_slow              -155.0 ps     -45.3 ps
   setup_tns_slow            -60629.0 ps   -3174.2 ps
   hold_wns_fast                -12.5 ps      10.0 ps
   corner SS  PASS core_skew 77.0 ps  FAIL core_cfg_skew 85.7 ps  FAIL insertion 522.2 ps
   corner FF  PASS core_skew 37.4 ps  PASS core_cfg_skew 29.3 ps  PASS insertion 347.1 ps
   corner TT  PASS core_skew 41.7 ps  PASS core_cfg_skew 47.2 ps  FAIL insertion 403.9 ps

The tree stage ended at -34.9 ps with 6,770 hold buffers (7,383 with 9c19ce5), and global routing's hold repair
met 157 endpoints. The latest clock pin at SS is a clk_cfg register (495.1 to 522.2 ps, the same as with 9c19ce5),
as it was in run 024 (540.8 to 555.7 ps routed), while the latest clk_core pin fell only from 516.7 to 513.5 ps.
The clk_cfg tree, whose 953 registers include 384 more for RES_GAIN than RES_SCALE had (569 in run 024), sets the
insertion delay, and the skew between the clocks misses at SS.

Not checked
===========

No detailed route, ECO, extraction or sign-off. The RTL change of 1bf8946 was not run through the flow. The clock
figures use estimated parasitics.
