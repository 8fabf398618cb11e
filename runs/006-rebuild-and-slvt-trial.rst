=============================================
006 Rebuild on a new machine, SLVT trial
=============================================

The flow of commit 85eb2d4 was run again from an empty build folder on a new machine (``make THREADS=4
repair``). Every figure equals run 005: 177,156 synthesized cells, setup WNS -647.0 ps and TNS -1,843,508.6 ps at
SS, hold -14.8 ps at FF and 187,815 cells after repair. The flow repeats exactly at a fixed thread count.

.. code-block:: text

   cells              177156
   flops               19202
   setup_wns_slow               -647.0 ps
   setup_tns_slow           -1843508.6 ps
   hold_wns_fast                 -14.8 ps

SLVT trial
==========

The repaired database was then loaded in a scratch session, and every cell whose output pin had a negative
setup slack at SS was listed. Of 187,813 cells, 93,833 had a negative slack, so half the design lies on failing
paths. The 47,853 worst of them (the number that keeps SLVT at 28% of the cells) were swapped to their SLVT
twins, and the design was timed again.

=====================  ================  ================
Figure                 Before            After the swap
=====================  ================  ================
setup WNS, SS          -647.0 ps         -635.5 ps
setup TNS, SS          -1,843,509 ps     -1,044,032 ps
SLVT share             2.5 %             28 %
=====================  ================  ================

Faster cells take 43% off the total but only 11.5 ps off the worst path, so the worst paths are not limited by
cell speed. Flavour swapping is therefore left to ``repair_timing``, which does it by slack, and the fix stays in
the structure of the logic (run 007). The trial was a scratch script and is not part of the flow.

Not checked
===========

The trial used placement parasitics and ideal clocks. The worst path after the swap was not reported.
