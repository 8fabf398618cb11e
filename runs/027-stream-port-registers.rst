=============================================
027 Stream port registers, synthesis
=============================================

Run 027 synthesizes commit 22351a1, which registers the stream ports (specification, Floorplan, Stream port
registers). It was taken to the netlist only, with ``make synth THREADS=4`` in 7 minutes.

Cause
=====

In run 024 the worst setup path at SS, read on routed parasitics after the ECO repair, started at ``re_tvalid``
(410 ps input delay), passed an AND3, two hold buffers and an AND2, and fanned out through seven buffers to the
128 write enables of ``u_ingest.buffer_data`` (-44.1 ps). The ports of the other stream interfaces reached
registers in the same way, through several gates and wide enable trees.

Fix
===

Each stream unit now holds a port register or an output register that the port reaches through one gate in the
RTL, and every ready and valid output comes from its own register, which clears on the first ``reset_pipe``
stage instead of being gated with the unit reset.

Results
=======

The gates between each port and its registers were counted in ``build/flow/synth.v`` with a short netlist trace
run outside the repository (a walk from each port through combinational cells to the first flip-flop or macro
pin). The table below compares run 024's netlist (same trace) with this one.

===================== =================================== ===================================
Port                  Run 024: cells, registers reached    Run 027: cells, registers reached
===================== =================================== ===================================
``re_tdata``          1, 256                               1, 128
``re_tvalid``         5, 263                               3, 2
``re_tlast``          3, 4                                 3, 2
``desc_tdata``        1, 64                                0, 64
``desc_tvalid``       9, 73                                2, 2
``llr_tready``        5, 274                               3, 77
``rpt_tready``        3, 4                                 3, 4
Stream outputs        1 or 2                               1 (the inverter after QN)
===================== =================================== ===================================

Synthesis gives the figures below.

.. code-block:: text

                      run 024      run 027
   cells               147590       147049
   flops                19820        19825
   chip area (um2)   28116.0      28095.6

Every RTL port gate was mapped by ABC into up to three small cells (``re_tvalid``: INVx1, AO32x1 and AO21x1 into
the ``re_tready`` register), because the mapping does not know the input delays. No port drives more than its
own few cones, and ``llr_tready`` is the only port with a wide load, 68 cells before 77 flip-flops.

The same commit passed ``make unit`` (18 runs), ``make ci-model``, ``make solver-latency`` (63 cycles),
``make reset-four-state`` on this netlist, and ``make ci-function``: bench 17 of 17, 71.87 cycles per PRB,
coverage 2,361 of 2,365 lines and 1,002 of 1,030 branches, mutants 27 of 30 and 18 of 20.

Not checked
===========

The netlist was not placed, routed or timed, so the slack gained at ``re_tvalid`` is not measured. The next full
run of ``make signoff`` measures it.
