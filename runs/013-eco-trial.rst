=============================================
013 First run of the ECO stage (failed)
=============================================

The ECO stage of commit 8be685c (``flow/eco.tcl``) was run on a copy of run 011's routed database, at 3 threads,
beside run 011's sign-off run, run 012's clock tree and a CI run. It extracted the layout, repaired setup for 20
passes and hold at both corners, and took the wires off the nets it changed. Detailed routing then ran out of
memory on the machine, and the kernel stopped it in the router's first iteration.

.. code-block:: text

   20+ |  0 | 17 | 0 | 3 | 0 | +0.0% | -471.206 | ... | u_cov_accum.g_lane\[5\].product\[32\]   (setup, extracted)
   [INFO RSZ-0046] Found 1345 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1520 hold buffers.
   eco: 1708 cells added, 10330 nets changed, 8622 of them lose their wires
   Out of memory: Killed process 15896 (openroad.bin) total-vm:29537276kB, anon-rss:28943440kB

The stage holds the extracted parasitics of both corners and the timer while the detailed router runs, and
took 29 GB, against 25 GB for the whole detailed route of run 011 in a session of its own. The next version
saves the repaired database and routes it in a second session, as the routing stages do. Setup at SS on the
extracted layout was -497.8 ps before the ECO and -471.2 ps after its 20 passes; no routed figure exists.

Not checked
===========

No routed result, so neither the ECO's hold repair nor its DRC count was measured.
