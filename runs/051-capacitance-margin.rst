=====================================================
051 ECO stages with a capacitance margin
=====================================================

Run 051 repeats run 050's ECO stages on its routed database, so that the one pin over its capacitance limit in
run 050's sign-off is repaired by the flow. It ran ``make scan cts groute droute eco finish gds THREADS=14`` of
de1d28d in run 050's clone, started at 07:22:12, then the three rebuilt views, committed as 51c0002, and ``make
signoff THREADS=14 SIGNOFF_FLAGS=--record`` of 9fcb365. Only ``flow/eco.tcl`` and ``flow/eco_swap.tcl`` had
changed, so make restarted at the ECO repair. The database is therefore run 048's synthesis and scan insertion,
run 049's placement and repair, run 050's clock tree and routing, and run 051's ECO stages, all from committed
scripts, but not one build from empty.

Cause and fix
=============

Run 050's sign-off failed ``electrical`` on ``_271556_/Y``, an AOI21x1 driving 17 loads, with 23.20 fF at FF
against the kit's 23.04 fF, in both modes. On the flow's extraction the pin had 23.01 fF at FF before the ECO
repair, which works to the capacitance limit with no margin and so left it alone. The ECO route then moved the
net's wire from 8.61 to 8.80 fF. The swap stage changes only threshold-voltage flavours, which share that limit.

The ECO repair now works to a 5 % capacitance margin, as it already did for slew (de1d28d). It split the net's
loads behind three buffers, and the repair added 973 cells against run 050's 972. The swap stage now reports the
worst capacitance slack over both corners and warns when it is negative. It reads the plain
``report_check_types -max_capacitance`` report, because the violator count and the violator list gave nothing
for run 050's pin, which the plain report shows as violated. On run 050's swapped database the new report read
the pin at -0.16 fF, so the warning would have fired there.

Stages
======

The figures are the flow's own reports on its extraction. Nothing else ran beside the stages except short
OpenROAD sessions and the layout picture on the fifteenth core.

====================== ======== ======== ==================== ==================== ===============================
Stage                  Minutes  Run 050  Setup WNS / TNS      Run 050              Notes
====================== ======== ======== ==================== ==================== ===============================
ECO repair             9.1      13.0     1.2 / 0.0 ps         1.2 / 0.0 ps         extracted -81.2 ps, 973 cells
ECO route              33.0     38.8                                               changed nets, first attempt
Threshold swap         14.1     14.1     3.0 / 0.0 ps         3.0 / 0.0 ps         41 cells, 4.28 fF cap slack
Finish and GDS         5.4      5.7
Views for sign-off     10.0     10.5                                               abstract equal, Liberty new
====================== ======== ======== ==================== ==================== ===============================

The swap stage's report:

.. code-block:: text

                                  routed      swapped
   setup_wns_slow                  -51.7          3.0
   setup_tns_slow                -2288.9          0.0
   hold_wns_slow                    22.0         22.0
   hold_wns_fast                     7.2          7.2
   slew_violations                  13.0          0.0
   capacitance_slack                4.28 fF at _270505_/Y

The abstract came out equal to the committed one again, and only the two Liberty models changed. The message of
51c0002, like that of 9cf85f3, says that the abstract is replaced, which is not so.

Sign-off
========

The first sign-off, of 51c0002, started at 08:33:42 and was stopped at about 09:40, because the pending list
still held the two capacitance rows, and a row whose check passes fails the sign-off. By then these checks had
passed:

.. code-block:: text

   PASS  rebuilt, size, structure, bench, design, coverage, equiv, mutants, gatesim, grid, rtl,
         placement, power, crossings

The second, of 9fcb365 with the rows removed, started at 09:42:43. The machine that held the run was replaced
before it ended, and its reports, log and databases went with it. So ``electrical``, ``slack``, ``ir``,
``routing``, ``drc``, ``lvs`` and the rest have no result for run 051, and the capacitance fix is shown only by
the flow's own report above. The pending list keeps run 050's capacitance figures until a sign-off reads the
pin again.

Own checks
==========

The own checks, on the final database, ran beside the first sign-off:

.. code-block:: text

   corner SS:  PASS core_skew 67.4 ps   PASS core_cfg_skew 78.4 ps   FAIL insertion 523.6 ps
   corner FF:  PASS core_skew 64.3 ps   PASS core_cfg_skew 46.1 ps   FAIL insertion 360.6 ps
   corner TT:  PASS core_skew 57.2 ps   PASS core_cfg_skew 57.0 ps   FAIL insertion 405.5 ps
   PASS  hold_area_share    2.21 %   limit  10.0 %   (7528 hold buffers, 548.8 of 24,781.7 um2)
   PASS  slvt_cell_share    7.29 %   limit  32.0 %   (12,444 of 170,756 cells)

The scan shift, reset, solver latency and final checks ran beside it too, but their results were not read before
the machine was replaced.

The clock trees are run 050's, so the insertion delay misses at the three corners as before.

Not run
=======

The run is not one build from empty, and its stage times are not a measure of the five hours of the closure.
Its sign-off did not finish, and no release run read its database.
