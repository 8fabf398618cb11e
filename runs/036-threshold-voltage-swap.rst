=============================================
036 Threshold-voltage swap on the routed layout
=============================================

Run 034 ended its ECO at -2.9 ps on the detailed route's wires, but the ECO route then routed every net again and
sign-off read -25.4 ps. Run 036 tries two ways to close that gap on run 034's own databases (commit b8123ab),
outside make, at 4 and 6 threads beside run 035: a new stage that only swaps cells between the kit's threshold
voltage flavours on the final wires, and the route of the changed nets with registers kept at their size.

Swap stage
==========

The L, R and SL flavours of every cell in the kit's LEF files differ only in the implant obstruction layers, which
the router skips, so a swap keeps each pin shape and every routed wire. The new stage (``flow/eco_swap.tcl``)
extracts ``9_eco.odb`` in a session of its own, runs ``repair_timing -setup -sequence vt_swap`` with pin swaps and
the last pass left out, and swaps the driver of each pin over the slew limit to SLVT. It then checks that every
cell kept its function, drive and pins, and that hold is still met.

The flow's extraction of run 034's ``9_eco.odb`` gave the same figures as sign-off's on the final database:

.. code-block:: text

   0* | ... |  -25.354 |    -2053.2 |     -641.9 |    143 | u_solver.g_lane\[0\].u_lane.lifted_minuend_i\[21\]$_DFF_P_/D

The result of the swap stage:

.. code-block:: text

                                  routed      swapped
   setup_wns_slow                  -25.4        -13.3
   setup_tns_slow                 -641.9       -150.3
   hold_wns_slow                    27.1         27.1
   hold_wns_fast                     7.2          7.2
   slew_violations                   3.0          0.0
   cells_swapped                      58
   slew_swaps                          1

Three trials came before this one. Swapping masters with the global router not loaded crashed in
``GlobalRouter::addDirtyNet`` (signal 11), so the stage starts an incremental global route first. With the last
pass allowed, the repair sized six cells up (``CKINVDCx8`` to ``CKINVDCx10`` at ``_218817_``, and others) although
the sequence named swaps alone; it reached -6.3 ps, and the stage's own check stopped it (``FLW-0068 ... which is
not a threshold-voltage swap``). With pin swaps allowed as well it reached +3.0 ps by swapping pins on 4 cells,
which would leave wires on the wrong pins.

The 18 endpoints left start at ``u_ingest.skid_valid``, whose output reaches a 51-load buffer (97.4 ps) and an
``AOI21x1`` at 180 ps of slew. Every cell on that path is already SLVT, so no swap can help there, and the fix
belongs in the design: the skid-buffer flag selects every bit of the RE port's data.

Route of the changed nets
=========================

Runs 022 and 034 stopped the route of the changed nets on a pin without an access point, and in run 034 it was a
register that the ECO had resized. With every register kept at its size (``SDF*`` barred in ``flow/eco.tcl``) the
ECO repair gave the same result as run 034's (-58.5 to -2.9 ps, 205 cells resized), and the route stopped in its
second optimization iteration on the same pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6405.
   [INFO DRT-0199]   Number of violations = 309.
   [ERROR DRT-1231] Pin u_solver.g_lane\[1\].u_lane.sum_q\[36\]$_DFF_P_/D does not have access point

The register, its neighbours within 2 um and its four nets were the same in ``9_route.odb`` and in the repaired
database, and its D net kept its wires. The access point is lost by the router's own incremental mode, not by a
change next to the pin, so the change was dropped and the full route stays the fallback.

Outcome
=======

The swap stage goes into the flow between the ECO route and the fill, and ``flow/extract.tcl`` holds the
extraction that it shares with the ECO repair. It gains 12.1 ps of setup and the three slew pins on run 034's
layout, and changes no wire. The skid-buffer flag's fan-out is left for a design change and a full run. Nothing
of run 036 went through sign-off.
