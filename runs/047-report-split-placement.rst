=============================================
047 Report sums in two halves, to placement repair
=============================================

Run 047 is ``make synth``, ``make place`` and ``make repair THREADS=2`` of 801ad5f (branch contexts-late), at nice
19 on two cores beside run 046, from 05:00:59 to 07:43:27 for placement repair. Commit 801ad5f follows e76e506
and c9640f8, which registered ``report_out``'s metrics and made its context write enables a registered one-hot
select. It adds each running sum as a lower and an upper 12-bit half on successive edges, with the lower half's
carry registered between them, so that no carry chain spans more than 13 bits. The reports leave on the same
cycles as on 0d92900 (a port trace of the five backend runs, not kept).

Before the flow, ``make unit`` passed 21 of 21 runs, ``make ci-function THREADS=2`` passed (28 of 30 and 18 of 20
mutants, 2,591 of 2,596 lines, 1,119 of 1,150 branches, workload 69.54 cycles per PRB) and ``make lanes`` gave
65.00 cycles per PRB for one-PRB users and 68.32, 67.74 and 68.71 for the mixed sizes at one lane. Synthesis
gave 155,741 cells and 21,451 flops.

Results
=======

The figures are the flow's own reports on estimated parasitics.

============================== ====================== ====================== ======================
Placement repair               Run 047, 801ad5f       Run 044, 0d92900       Run 043, 79f4334
============================== ====================== ====================== ======================
Start, after design repair     -884.7 ps, 4,826       -631.8 ps, 3,766       -670.3 ps, 4,836
After the all-endpoint pass    -45.4 ps, 546          -127.8 ps, 1,543       -51.4 ps, 809
Stage end, WNS / TNS at SS     -2.6 / -20.1 ps        -94.7 / -13,479.3 ps   -5.4 / -13.8 ps
Hold at SS / FF                -6.9 / -9.6 ps         -7.0 / -9.7 ps         -6.9 / -9.6 ps
Cells                          164,667                163,329                159,510
============================== ====================== ====================== ======================

.. code-block:: text

       0* | ... | -884.665 |  -220144.7 |  -873106.6 |   4826 | u_cov_accum.g_lane\[7\].left_select\[5\]$_DFF_P_/D
    final | ... |  -45.381 |    -9699.2 |   -10606.1 |    546 | u_smoother.total\[95\]$_DFFE_PP_/D
    final | ... |    0.039 |    -1020.0 |        0.0 |      0 | u_solver.g_lane\[0\].u_lane.product\[143\]$_DFF_P_/D
   setup_wns_slow                 -2.6 ps
   setup_tns_slow                -20.1 ps

The running sums meet with +138.0 ps. After detailed placement 21 endpoints fail, in six units by at most 2.6 ps
(a session on the stage's database). The worst of ``report_out`` (-2.6 ps on 7 endpoints) is the clear of a
context's sums by ``ctx_start``, which comes from the core reset through ``user_ctrl`` and crosses the die through
buffer chains. The solver (-2.6 ps), ``cov_accum`` (-2.0 ps), ``desc_queue``, ``ingest`` and the smoother share the
rest, as on main.

Not run
=======

No stage after placement repair ran. Placement repair took 2 h 42 min on two cores, against 95 minutes for run
044, because ``make lanes`` shared them for its first 20 minutes and run 046 ran beside it.
