=============================================
020 Global route on the new clock tree
=============================================

Run 020 is the global-route stage of commit e080d4f on run 019's clock tree, which stands on run 018's
placement (``make -o build/flow/7_cts.odb groute THREADS=4``, 46 minutes). It shows the second setup pass of
design repair and the clock tree without outliers together, before detailed routing.

.. code-block:: text

       final |  0 | 1999 |   6 |  0 |  58 | +0.0% | -59.426 | -16337.9 | -19347.4 | 1007 | u_ingest.buffer_data\[119\]$_DFFE_PP_/D
       final |  0 |  680 |   0 | +0.1% | 10.001 | 0.000 | u_ingest.power_sum[11]$_DFFE_PP_/SI

The table compares the stage report with run 017's global route.

=====================================  ================  ================
Figure                                 Run 017           Run 020
=====================================  ================  ================
Setup WNS at SS, before repair         -112.7 ps         -137.1 ps
Setup WNS / TNS at SS, after repair    -77.9 / -28,072   -59.4 / -19,388
Hold WNS at FF, after repair           -2.4 ps           +6.5 ps
Hold TNS at FF, after repair           -4.8 ps           0.0 ps
Overflow                               0                 0
Cells added by repair                  1,527             825
=====================================  ================  ================

Hold is met at both corners with the 10 ps margin the repair aims at. The worst setup path now starts at the
``re_tvalid`` port, whose 410 ps input budget leaves about 600 ps for the write enable of ingest's 256-bit
buffer register, spread over the west arm. The stage's setup repair stops after 20 passes on the worst
endpoint.

Not checked
===========

Global-route parasitics only. The run was not taken through detailed routing, the ECO or sign-off.
