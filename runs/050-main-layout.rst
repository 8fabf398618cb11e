=====================================================
050 Layout and sign-off of main's RTL
=====================================================

Run 050 is the layout of main's RTL, with the clk_cfg reset fix of d85e31d and the held context flags of
8dfafb6. It ran ``make scan cts groute droute eco finish gds THREADS=14`` of 73cff8e in a fresh clone that held
run 049's build, started at 00:34:46, then the three rebuilt views, and ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` of 9cf85f3, which commits those views. Every stage's inputs up to placement repair had
the same content as in run 049 (8dfafb6 differs from 73cff8e only in documents), so make restarted at the clock
tree. The database is therefore run 048's synthesis and scan insertion, run 049's placement and repair, and run
050's later stages, all from committed scripts, but not one build from empty.

Stages
======

The figures up to global routing are the flow's own reports on estimated parasitics, and after detailed routing
on the flow's extraction. Nothing else ran beside the stages except the layout picture on the fifteenth core.

====================== ======== ======== ==================== ==================== ===============================
Stage                  Minutes  Run 046  Setup WNS / TNS      Run 046              Notes
====================== ======== ======== ==================== ==================== ===============================
Synthesis              3.7      4.5                                                run 048, 151,324 cells
Floorplan to scan      1.1      1.0                                                run 048
Placement              8.0      9.2                                                run 049
Placement repair       170      140.7    -2.1 / -5.9 ps       -5.4 / -13.8 ps      run 049, with side work
Clock tree             36.9     22.7     -14.3 / -150.5 ps    -12.9 / -152.9 ps    hold 23.7 / 4.2 ps
Global route           43.8     32.8     -9.5 / -320.0 ps     -15.9 / -1,029.2 ps  0 overflow, 369 cells added
Detailed route         89.2     56.3                                               0 violations, 0 antenna nets
ECO repair             13.0     10.2     1.2 / 0.0 ps         0.0 / 0.0 ps         extracted -81.2 ps, 972 cells
ECO route              38.8     39.9                                               changed nets, first attempt
Threshold swap         14.1     10.9     3.0 / 0.0 ps         1.7 / 0.0 ps         41 cells, no faster captures
Finish and GDS         5.7      4.3
Views for sign-off     10.5     7.0                                                abstract equal, Liberty new
====================== ======== ======== ==================== ==================== ===============================

Detailed routing needed more work than in run 046, 49,966 violations after the first iteration and 4,709 after
the third, and took 89.2 minutes. The cause was not read. The ECO route of the changed nets finished at its
first attempt, without the DRT-1231 stop of runs 034 to 046.

The abstract came out equal to the committed one, which is run 039's, because the pins and outline did not
change. The two Liberty models differ, so 9cf85f3 commits them before the sign-off, whose ``rebuilt`` check
compares the committed views with the built ones.

Sign-off
========

Make went on into sign-off at 04:46:48, and the sign-off command ran with the own checks beside it. When this
record was written, at 06:24, it had reported the checks below and was still running ``ir``, ``routing``,
``clocks``, ``goals`` and the rest, so the run's verdict and its runs/signoff.csv figures are not in this
record:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 123 s
   PASS  bench        17 of 17 items passed, 138 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 436 s
   PASS  placement    4 of 4 items passed, 550 s
   PASS  gatesim      24 of 24 items passed, 746 s
   PASS  lvs          7 of 7 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 1742 s
   PASS  rtl          7 of 7 items passed, 1904 s
   PASS  grid         7 of 7 items passed, 2146 s
   FAIL  electrical   11 of 13 items passed, 3522 s
   PASS  parasitics   3 of 3 items passed, 3526 s
   PASS  slack        36 of 36 items passed, 3533 s
   PASS  corners      11 of 11 items passed, 3534 s
   PASS  crossings    2 of 2 items passed, 3594 s
   PASS  power        4 of 4 items passed, 5113 s

Setup at SS is met by 3.0 ps and hold by 21.9 ps at SS and 7.3 ps at FF, in both modes. The worst setup endpoints at
SS are ``cov_accum``'s input register (from ``res_valid``) and a solver normalization register, each within
3.1 ps, and the worst hold endpoint at FF is a data input of covariance bank 4. The own checks, on the final database:

.. code-block:: text

   corner SS:  PASS core_skew 67.6 ps   PASS core_cfg_skew 78.3 ps   FAIL insertion 523.6 ps
   corner FF:  PASS core_skew 64.3 ps   PASS core_cfg_skew 46.1 ps   FAIL insertion 360.6 ps
   corner TT:  PASS core_skew 57.2 ps   PASS core_cfg_skew 57.0 ps   FAIL insertion 405.5 ps
   PASS  hold_area_share    2.21 %   limit  10.0 %   (7528 hold buffers, 548.8 of 24,781.6 um2)
   PASS  slvt_cell_share    7.29 %   limit  32.0 %   (12,443 of 170,755 cells)
   SCAN PASS: 8 chains, 2945 shift cycles
   RESET PASS
   solver latency: 63 cycles, limit 72, pass
   FLOORPLAN CHECK PASS

Every branch of both trees came out about 30 ps later than in run 046 (mean ``clk_core`` latency at SS 475.5 ps
against 443.3 ps), so the insertion delay now misses at FF too, and the ``clk_core`` to ``clk_cfg`` skew at SS
(78.3 ps) lies 1.7 ps inside its limit. The latest pin at SS is a ``clk_cfg`` register of ``cfg_regs``. Why the
tree stage balanced to a later target than in run 046 was not read.

Capacitance miss
================

The ``electrical`` check failed on one pin at FF, in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3522 s
           fail capacitance/func/FF: 1 pins over; worst _271556_/Y 23.2 fF (at most 23.04)
           fail capacitance/shift/FF: 1 pins over; worst _271556_/Y 23.2 fF (at most 23.04)

``_271556_`` is an AOI21x1_ASAP7_75t_SL in the final netlist, driving 17 loads. The ECO repair works to the
capacitance limit with no margin, and the pin had 23.01 fF at FF on the routed extraction before it, so it was
left alone. The ECO route then moved the net's wire from 8.61 to 8.80 fF. The swap stage changes only flavours,
whose limit is the same 23.04 fF. Run 051 repeated the ECO stages with a capacitance margin
(runs/051-capacitance-margin.rst).

Not run
=======

The run is not one build from empty, and its stage times are not a measure of the five hours of the closure.
The sign-off had not ended at landing, so IR drop, routing, clock slew and the goals of run 050 are not known
here. No release run (``--release``) read this database.
