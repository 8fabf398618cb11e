===============================================
005 Registered solver selects, lookahead adders
===============================================

The RTL of commit c023599 registers every solver select per unit and serializes the weights' final
shift, and synthesis maps adders with the Kogge-Stone map in both of its passes. The whole flow was run again
from synthesis to the repair stage (``make THREADS=8 repair``). Setup at SS improved from -1,267.5 ps to
-647.0 ps, and synthesis gave 12,000 fewer cells.

.. code-block:: text

   cells              177156      (synthesis, 418.7 s)
   outline: side 285.12 um, core 58525 um2, cells 22592 um2, macros 8355 um2, utilization 52.9 %
   worst slack max -12876.49  (placement, before buffering)
   [INFO RSZ-0038] Inserted 9695 buffers in 2705 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup_wns_slow               -647.0 ps
   hold_wns_fast                 -14.8 ps

.. image:: 005-registered-selects.png

The table compares the figures with run 004.

=====================  ================  ================
Figure                 Run 004           Run 005
=====================  ================  ================
synthesized cells      189,131           177,156
setup WNS, SS          -1,267.5 ps       -647.0 ps
setup TNS, SS          -3,560,904 ps     -1,843,509 ps
hold WNS, FF           -15.7 ps          -14.8 ps
cells after repair     202,228           187,815
cell area              26,428 um2        24,868 um2
SLVT share             3.0 %             2.5 %
=====================  ================  ================

Cause of what remains
=====================

The worst path now starts at a registered select of solver lane 0 (``lift_back``) and ends at its
``frame`` register. It holds a chain of about twenty MAJx2 cells, so the product-and-subtract of the
substitution step is still a ripple adder: the lookahead map covers Yosys's ``$alu`` cells but not the sum
that ``maccmap`` builds when a product and an addition are merged. The next fix is in the RTL, with the
product registered before the subtraction so that each lands in its own cycle, or a separate ``$alu`` for
the subtraction.

.. code-block:: text

   Startpoint: u_solver.g_lane[0].u_lane.lift_back$_DFF_P_
   Endpoint: u_solver.g_lane[0].u_lane.frame[75]$_DFF_P_
     2    2.1   19.7   30.2 1199.7 v _218648_/Y (MAJx2_ASAP7_75t_SL)
     3    2.9   30.4   36.8 1468.8 v _218673_/Y (MAJx2_ASAP7_75t_SL)
                             1613.3   data arrival time

Not checked
===========

Timing uses ideal clocks and placement parasitics, and the SRAM views are typical-only, so these figures are
estimates. Hold is not repaired before the clock tree.
