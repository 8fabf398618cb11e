=============================================
044 Nine contexts, to placement repair
=============================================

Run 044 is ``make unit`` and ``make repair THREADS=2`` of 0d92900 (branch contexts-late) from an empty build in
a fresh clone, at nice 19 beside run 043, from 22:31 to 00:20. Branch contexts-late is nine-contexts, which
gives the user control nine contexts and four LLR areas so that mixed user sizes meet the PRB rate, merged with
the late busy copies of run 042. It is the first flow run of the nine contexts.

Before the flow, ``make unit`` passed 21 of 21 runs, and ``make ci-function THREADS=2`` on the same commit passed
lock, design, bench, coverage and mutants (99.80% of lines, 97.26% of branches, 28 of 30 and 18 of 20 mutants,
workload 69.54 cycles per PRB). Synthesis gave 154,862 cells and 21,377 flops.

Results
=======

The figures are the flow's own reports on estimated parasitics.

============================== ====================== ======================
Placement repair               Run 044, 0d92900       Run 043, 79f4334
============================== ====================== ======================
Start, after design repair     -631.8 ps, 3,766       -670.3 ps, 4,836
After the all-endpoint pass    -127.8 ps, 1,543       -51.4 ps, 809
After the worst-endpoint pass  -92.2 ps, 659          -0.2 ps, 2
Stage end, WNS / TNS at SS     -94.7 / -13,479.3 ps   -5.4 / -13.8 ps
Hold at SS / FF                -7.0 / -9.7 ps         -6.9 / -9.6 ps
Cells                          163,329                159,510
============================== ====================== ======================

The worst endpoints at the start and at the end are the running SINR sums of ``report_out``:

.. code-block:: text

       0* | ... | -631.826 |  -233399.6 |  -700859.7 |   3766 | u_report_out.sinr_sum\[94\]$_SDFFE_PP0P_/D
    final | ... |  -92.186 |   -14332.9 |   -12714.3 |    659 | u_report_out.sinr_sum\[71\]$_SDFFE_PP0P_/D

The path runs from ``u_report_out.run_select[5]`` through the operand select, a carry chain of seven MAJ
cells, the saturation's OR tree (OR5, OR4, OR3, OR4) and the sum register's select, 1,595 ps in all before
repair. The addition and its saturation must be split over two cycles, or the saturation decided from the
carry alone, before this branch goes further. The synthesis estimate without wires gave ``report_out``
-28.6 ps, so it did not show this path as the worst.

Not run
=======

No stage after placement repair ran, and no shadow paths were read on this database.
