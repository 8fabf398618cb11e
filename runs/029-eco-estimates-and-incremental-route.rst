==============================================
029 ECO estimates and incremental route
==============================================

Run 029 repeats run 024's last stages on its own databases (commit ac6386c), stage by stage outside make at 4
threads, with three flow changes: the ECO repair of commit 8a65449, the ECO route of commit 6652a2a, and a trial
of the placement repair's TNS pass. The finished database went through sign-off's ``slack`` and
``electrical`` checks only (``signoff run --only slack,electrical``).

ECO repair
==========

Run 024's worst path after sign-off started at ``re_tvalid`` and ran through two hold buffers that the ECO had put
in (-57.4 ps at SS). The ECO read extracted parasitics, and the nets that its repairs created had none, so the
hold repair saw no cost in setup. Commit 8a65449 keeps the extracted parasitics of every unchanged net and sets
the estimator to placement estimates for the nets that repair touches (``est::set_parasitics_src placement``,
after ``read_spef``). Estimating every net first and reading the SPEF over it stopped the repair with
EST-0104 (inconsistent parasitics state). Hold repair now also keeps a setup margin of 15 ps.

.. code-block:: text

                               extracted     repaired
   setup_wns_slow               -70.5 ps     -34.2 ps
   setup_tns_slow            -10317.7 ps   -2213.4 ps
   hold_wns_fast                 -8.4 ps      10.0 ps
   cells_added                       730
   nets_rewired                     1944

Run 024's own ECO had read -27.0 ps after repair, with the new nets at no wire load.

ECO route
=========

Commit 6652a2a routes only the nets whose wires the ECO destroyed, around the wires of the rest, and falls back
to the full route of every net if that stops or leaves violations. On the repaired database above it finished
clean in 43 minutes at 4 threads, against 94 minutes for the full route of run 026 at the same thread count:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10557.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   drc_violations                    0
   antenna_nets                      0
   unrouted_nets                     0

Sign-off
========

After fill (``flow/finish.tcl``), sign-off read:

.. code-block:: text

   fail setup/func/SS: -0.046588 ns (at least 0), u_cov_accum.tail_step[0]$_DFF_P_/QN to
        u_cov_store.g_bank[3].u_ram.u_macro/wdata_in[10]; 429 of 41168 endpoints miss, by 5.308 ns in all
   fail slew/func/SS: 1 pins over; worst _268024_/B 0.3305 ns (at most 0.32)
   figures: period_ns=1.0172 setup_slack_ns=-0.046588 hold_slack_ns=0.000436

The figures before and after, both on run 024's routed database, are given below.

======================================= ===================== =====================
Item                                    Run 024               Run 029
======================================= ===================== =====================
Setup at SS, worst                      -57.4 ps (re_tvalid)  -46.6 ps (cov_accum)
Setup at SS, endpoints missing          405                   429
Hold, worst over modes and corners      -0.1 ps (shift, FF)   +0.4 ps
Slew pins over 0.32 ns at SS            43, worst 0.341 ns    1, worst 0.331 ns
ECO route                               full, 45 min at 10    changed nets, 43 min at 4
======================================= ===================== =====================

The new worst path leaves ``u_cov_accum.tail_step[0]`` and reaches the write data of all eight covariance banks
through a select tree of about 640 ps. The remaining slew pin is on ``u_solver.clamped``, whose wire grew in
routing. Commit fcd6966 raises the ECO's slew margin from 5 % to 10 % for that reason. Neither was rerun.

Placement repair
================

Run 024's placement repair spent most of its 104 minutes in one TNS pass over all 3,857 violating endpoints. With
``-repair_tns 10`` the pass reported "Repairing 385 out of 3857" and still ran the same 4,300 iterations to the
same figures (-577.6 to -44.9 ps, then -40.2 ps after its sizing step), in about 60 minutes. Commit 1f001ab limited
the pass to 1,500 iterations instead, which run 031 did not honour, and commit 0868e13 took it out again.

The finished database, drawn by ``scripts/layout_picture.py``, is ``029-eco-estimates-and-incremental-route.png``.

Not checked
===========

Only ``slack`` and ``electrical`` were run. The clock checks, DRC, LVS and the rest were not run on this database.
