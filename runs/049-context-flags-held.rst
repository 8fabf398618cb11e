=====================================================================
049 Context flags held in the southwest, from run 048's scan database
=====================================================================

Run 049 is ``make scan cts groute droute eco finish gds THREADS=14`` of 8dfafb6, started at 20:44:57 in a fresh
clone that holds run 048's build up to the scan database. Commit 8dfafb6 changes only ``flow/place.tcl``, so make
started at placement. It sets ``user_ctrl``'s four context flags FIRM at (30, 70) um during global placement and
legalizes them with the rest (runs/048-cfg-reset-layout.rst). A copy of the same placement and repair at one
thread on the fifteenth core gave the same legalized placement (887,702.2 um of HPWL) and was stopped during
repair, because its result would only repeat this run's.

Placement repair
================

The figures are the flow's own reports on estimated parasitics.

=============================== ======================= ======================= =======================
Placement repair                Run 049, 8dfafb6        Run 048, d85e31d        Run 043, 79f4334
=============================== ======================= ======================= =======================
Legalized HPWL after placement  887.7 mm                not read                879.1 mm
Start, after design repair      -484.5 ps, 3,828        -500.0 ps, 4,480        -670.3 ps, 4,836
After the all-endpoint pass     -41.2 ps, 601           -143.9 ps, 2,341        -51.4 ps, 809
Stage end, WNS / TNS at SS      -2.1 / -5.9 ps          -137.8 / -27,059 ps     -5.4 / -13.8 ps
Hold at SS / FF                 -7.0 / -9.7 ps          -7.0 / -9.7 ps          -6.9 / -9.6 ps
Cells                           159,921                 159,362                 159,510
Minutes                         171                     94                      99
=============================== ======================= ======================= =======================

.. code-block:: text

       0* | ... | -484.531 |  -219540.6 |  -521863.8 |   3828 | u_cov_accum.cov_word\[355\]$_DFFE_PP_/D
    final | ... |  -41.248 |   -13007.6 |   -10300.5 |    601 | u_solver.u_column.normal_in\[1\]\[30\]$_DFFE_PP_/D
       0* | ... |  -41.248 |   -13007.6 |   -10300.5 |    601 | u_solver.u_column.normal_in\[1\]\[30\]$_DFFE_PP_/D
    final | ... |    0.077 |    -1020.0 |        0.0 |      0 | u_ingest.g_diff\[0\].current_q\[15\]$_DFFE_PP_/D
   setup_wns_slow                 -2.1 ps
   setup_tns_slow                 -5.9 ps

With the flags held, the start decision no longer sets the worst endpoint. The worst endpoints of the two passes
lie in ``cov_accum``, the solver and the smoother, and the stage ends 3.3 ps and 7.9 ps better in WNS and TNS
than runs 043 and 046, which placed the control logic in the corner by themselves. The slack of
``u_ingest.state[1]`` itself was not read. The stage took 171 minutes against 99 in run 043. Beside it ran the
one-thread copy on the fifteenth core, and ``make ci-function`` for 7 minutes on seven cores (six of them the
run's), so the figure is not a time of the run alone.

Not run
=======

The clock tree stage was running when this record was written, at 23:45, and no later stage, view or sign-off
had run. The run's database was not kept beyond the session. Main therefore has no layout that has passed
sign-off, and the next run is ``make signoff`` of main from an empty build.
