=============================================
021 ECO route after the extraction fix
=============================================

Run 017's ECO route broke in its first iteration with 5,571,253 markers and connectivity errors on 19,808 nets.
The repaired database differed from the routed one in its wires: run 017's ``9_route.odb`` holds 301,579 router
patches and no zero-length segments, while ``9_eco_repair.odb`` held no patches and 579 zero-length segments,
every wire encoded as a tree from its driver with pin references. On the kit's small gcd design only
``extract_parasitics`` rewrote wires that way, and 323 of the router's 324 ``Error2`` points were those
zero-length segments.

.. code-block:: text

   Error2: bp.y() >= ep.y()( 63693 3897 ) ( 63693 3897 )
   Error: checkConnectivity break, net cfg_araddr[5]

Commit ec046b6 extracts in an openroad session of its own before the repair opens ``9_route.odb``, and the route
session refuses a database whose wires carry the extraction's pin references (on run 017's own repaired
database: ``[ERROR FLW-0055] 169711 nets of 9_eco_repair.odb carry wires rewritten by extraction``). Run 021 is
that ECO on a copy of run 017's ``9_route.odb``: the repair at 2 threads (17 minutes, 6.3 GB), then the route at
4 threads (pin access 15 minutes, router 40 minutes, 24.5 GB).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15435.
   [INFO DRT-0199]   Number of violations = 742.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   drc_violations                    0
   antenna_nets                      0
   unrouted_nets                     0

The repair gave the same figures as run 017's: setup at SS from -100.3 to -27.8 ps and hold at FF from -21.9 to
+10.0 ps, with 1,577 cells added and 7,428 nets changed, before the changed nets were routed. The route kept
170,404 nets' wires as they were and rerouted 5,183.

Not checked
===========

The routed ECO database was not finished, extracted or signed off, so its timing after the route is not known.
The repair times the nets it creates on wire-load models. On gcd the ECO's setup repair once stopped with
RSZ-0074 while rebuffering from global routes; run 017 showed only RSZ-0075 warnings.
