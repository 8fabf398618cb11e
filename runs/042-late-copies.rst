=============================================
042 Late busy copies, to placement repair
=============================================

Run 042 is ``make repair`` of 7ec99fd (branch late-copies) from an empty build in a fresh clone. It judges the
configuration shadow's thirteen copies of the busy flag loaded a cycle behind ``core_idle``, which replace
``core_idle`` itself on the shadow's load enables. Synthesis, floorplan, scan and placement ran at twelve
threads from 19:11. Make was stopped in placement repair at 19:56 and started again at 20:17 with
``THREADS=2`` and nice 19, beside run 043, and the stamps let it resume at placement repair, which ended at
21:52. Placement repair gave run 039's figures at two and at fourteen threads (run 041's record), so the thread
count of the resumed stage does not change its result.

Results
=======

The figures are the flow's own reports on estimated parasitics. Run 043 is main (79f4334, run 039's RTL) at
fourteen threads, and its placement repair repeats run 039's figures exactly.

============================== ====================== ======================
Placement repair               Run 042, 7ec99fd       Run 043, 79f4334
============================== ====================== ======================
Start, after design repair     -540.3 ps, 3,985       -670.3 ps, 4,836
After the all-endpoint pass    -84.9 ps, 1,668        -51.4 ps, 809
After the worst-endpoint pass  -52.0 ps, 461          -0.2 ps, 2
Stage end, WNS / TNS at SS     -55.9 / -10,210.8 ps   -5.4 / -13.8 ps
Hold at SS / FF                -7.0 / -9.7 ps         -6.9 / -9.6 ps
Cells                          160,059                159,510
Legalized HPWL after placement 887.3 mm               879.1 mm
Shadow, worst ``cfg_res_gain`` +598.8 ps              +13.6 ps
Shadow, worst ``cfg_llr_scale`` +604.3 ps             +430.4 ps
============================== ====================== ======================

The shadow rows come from ``report_checks -to`` the shadow registers' D pins on each stage database with
placement parasitics. The late copies take the shadow's load enables off the start decision, as intended:

.. code-block:: text

   run 042  cfg_res_gain[93]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)   964.38  365.60  598.78 (MET)
   run 043  cfg_res_gain[231]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)  955.39  941.82   13.57 (MET)

The stage as a whole ended worse. The worst-endpoint pass stopped at ``u_ingest.state[1]`` (-52.0 ps), and the
400 worst violating endpoints at the end lie in the solver (121), ``cov_accum`` (109), ingest (88),
``desc_queue`` (19), the combiner (17), the smoother (14) and ``report_out`` (12). None of them is in the
shadow or on a path through ``core_idle``. The RTL change moved the placement (legalized HPWL 0.9% longer),
and one run per RTL cannot separate the change from the placement's variation.

Not run
=======

No stage after placement repair ran. The unit and top-level checks of 7ec99fd are given in its commit and in
the verification document. Run 044 takes the same copies on branch contexts-late, where ``core_idle`` is the NOR
of nine context flags.
