=============================================
026 ECO reroute and shift-mode hold
=============================================

Run 026 tries two ECO changes on the databases of run 022, stage by stage, outside make: the ECO route of
commit 0497b4f on run 022's ``9_eco_repair.odb``, and the ECO repair of commit c1a6130 on its ``9_route.odb``.
Both ran on the RTL before ac6386c.

Route
=====

Run 022's ECO route stopped twice on pins without access points and left 996 violations on its third attempt.
Commit 0497b4f destroys every signal wire of the repaired database and routes the whole design again from the
guides of the ECO's incremental global route, as the detailed route stage does. At 4 threads it took 94 minutes
(6 hours of CPU) and 23.5 GB, and converged like the first detailed route of run 022:

.. code-block:: text

   eco: 170851 nets lose their wires and are routed again from their guides
   [INFO DRT-0199]   Number of violations = 50810.
   [INFO DRT-0199]   Number of violations = 6957.
   [INFO DRT-0199]   Number of violations = 4943.
   [INFO DRT-0199]   Number of violations = 256.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   drc_violations                    0
   antenna_nets                      0
   unrouted_nets                     0

The stage reports the count and does not stop on it, so that ``make signoff`` reaches a verdict, where the
``routing`` and ``drc`` checks fail on any violation that is left. The timing of this layout was not extracted.

Hold in shift mode
==================

In the sign-off of run 023, 7 paths from ``cfg_wdata`` missed hold by 2.7 ps at FF in shift mode. There every
input is timed from the mean arrival of the scan clock over all registers, which the clk_core registers set,
while these inputs are captured on the later clk_cfg tree. The functional SDC times them from the clk_cfg mean,
so the flow's hold repair never saw the gap. Commit c1a6130 adds, for the ECO's hold repair only, a second
earliest input delay on the configuration inputs from the mean clk_core arrival, at each corner.

A first version gave that delay as one number, the mean clk_core arrival at FF, which was far too early against
the slow corner's clk_cfg tree and took 2,507 hold buffers. With the clock's own reference pin the repair found
452 endpoints against 401 and inserted 606 hold buffers against 555, one more for each configuration input.
Setup was unchanged:

.. code-block:: text

                               extracted     repaired
   setup_wns_slow               -98.9 ps      -9.5 ps
   setup_tns_slow            -22628.3 ps     -13.2 ps
   hold_wns_fast                -13.1 ps      10.0 ps
   cells_added                       837
   ports_buffered                     19

Run 022's ECO added 786 cells. Shift-mode hold itself was not timed on this database; the next sign-off run
measures it.
