=============================================
015 Repeaters toward far clock gates
=============================================

Run 015 is the clock-tree stage of commit 6f529b8's ``flow/cts.tcl`` on the repaired placement of run 012
(``make -o build/flow/6_repair.odb cts THREADS=8``). A clock gate far from its arm's hub now gets repeaters
spaced as the trunk's, so that its clock pin no longer ends an unbuffered wire as long as the arm.

.. code-block:: text

   clk_core south      16 repeaters toward clock gates
   [INFO RSZ-0046] Found 6784 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5093 hold buffers.

The table compares the stage report with run 014.

=====================================  ================  ================
Figure                                 Run 014           Run 015
=====================================  ================  ================
Setup WNS, SS                          -47.1 ps          -43.6 ps
Setup TNS, SS                          -10,749 ps        -8,836 ps
Hold WNS, SS / FF                      -12.0 / -43.2 ps  -14.6 / -13.0 ps
Hold TNS, FF                           -2,707 ps         -35.7 ps
=====================================  ================  ================

Not checked
===========

The clock report (skew, insertion) and the cell shares were not run on this database, and the remaining hold
misses were not analysed. Placement parasitics; typical-only SRAM views.
