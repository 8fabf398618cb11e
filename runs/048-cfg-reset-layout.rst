==============================================================
048 Layout of the clk_cfg reset fix, stopped at global routing
==============================================================

Run 048 is ``make scan cts groute droute eco finish gds THREADS=14`` of d85e31d from an empty build in a fresh
clone, started at 18:18:02. Commit d85e31d clears CTRL.enable and stops register writes on the first stage of
the clk_cfg reset. Its only netlist change is in ``cfg_regs`` (clk_cfg), so the run was to repeat run 046 with
that change and go on to sign-off. It was stopped during global routing at 20:44:52, because the start decision
had been placed across the die and the clock tree stage ended at -187.3 ps.

Stages
======

The figures are the flow's own reports on estimated parasitics.

====================== ======== ======== ==================== ==================== ===============================
Stage                  Minutes  Run 046  Setup WNS / TNS      Run 046              Notes
====================== ======== ======== ==================== ==================== ===============================
Synthesis              3.7      4.5                                                151,324 cells (run 046: 151,056)
Floorplan to scan      1.1      1.0
Placement              6.4      9.2
Placement repair       93.8     140.7    -137.8 / -27,059 ps  -5.4 / -13.8 ps      159,362 cells
Clock tree             39.3     22.7     -187.3 / -46,578 ps  -12.9 / -152.9 ps    hold 25.9 / 4.9 ps
Global route           stopped  32.8
====================== ======== ======== ==================== ==================== ===============================

Placement repair started from -500.0 ps on 4,480 endpoints (run 043: -670.3 ps on 4,836), but its
all-endpoint pass ended at -143.9 ps on 2,341 endpoints (run 043: -51.4 ps on 809), and the worst-endpoint pass
moved ``u_ingest.state[1]`` only to -129.7 ps:

.. code-block:: text

       0* | ... | -500.001 |  -198037.0 |  -785541.0 |   4480 | u_ingest.state\[1\]$_DFF_P_/D
    final | ... | -143.916 |   -57556.4 |  -118242.7 |   2341 | u_ingest.state\[1\]$_DFF_P_/D
    final | ... | -129.700 |   -19081.2 |   -24850.8 |    980 | u_ingest.state\[1\]$_DFF_P_/D

Cause
=====

An OpenROAD session on the placement repair database listed the cells of the worst path with their locations
(um, lower left of the cell):

.. code-block:: text

   u_desc_queue.skid_valid[0]$_SDFF_PP0_/QN    SDFHx4_ASAP7_75t_SL     9.0   51.3  arrival   47.3
   _215646_/Y                                   AND3x4_ASAP7_75t_SL   264.3   58.3  arrival  263.8
   _216218_/Y                                   NAND3x2_ASAP7_75t_SL   12.2  180.6  arrival  538.5
   _276875_/Y                                   NOR2x2_ASAP7_75t_SL   264.3   55.6  arrival  769.9
   u_ingest.state[1]$_DFF_P_/D                  SDFHx1_ASAP7_75t_L     10.5  187.9  arrival 1101.2

The two gates at the east edge sit beside ``user_ctrl``'s four context flags, which the placer had put at
x = 264 to 268 um and y = 58 um, next to the units that free the contexts in the east arm. The descriptor queue
and ingest are both in the southwest, so the start decision crossed the die four times, about 250 um each way.
In run 045's layout the control logic lies in the southwest corner quadrant, as the specification's floorplan
places it (runs/045-units.png), so the small netlist change tipped the placer from one side to the other.

Fix
===

Commit 8dfafb6 sets the four context flags FIRM at (30, 70) um during global placement and frees them for
legalization, which holds their logic between the descriptor queue and ingest. A placement region with a group
for the flags alone, or for the flags and the descriptor queue (293 cells), made the global placer diverge at
its first iterations (GPL-0304). Run 049 takes the fix from run 048's scan database.

Not run
=======

Global routing was stopped, and no later stage, view or sign-off ran. The unit and bench results of d85e31d and
of the tests that followed it are in their commits.
