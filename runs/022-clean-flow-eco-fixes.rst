=============================================
022 Clean flow with the ECO fixes
=============================================

Run 022 is ``make signoff THREADS=8`` from an empty build in a clone of commit 7d5fdd4. Its ECO scripts were
brought up to later commits before the ECO stage first ran, since no earlier stage reads them: the ECO of
93b84b8 (tie cells, port buffers, 100 setup passes), then fd54ce4 (ports keep their nets) and ef9ea6d (design
repair of the constant test nets). That first ECO was stopped at 20:47 to take ef9ea6d, and make was started
again on the same build, which kept every stage up to detailed routing.

Every stage up to detailed routing repeated run 018 to 020 exactly, at 8 threads where those had run at 3 and 4:

.. code-block:: text

   6_repair    setup_wns_slow  -27.3 ps   hold_wns_fast  -9.5 ps    cells 157651
   7_cts       setup_wns_slow  -70.2 ps   hold_wns_fast -19.7 ps    clock_buffers 2295   hold_buffers 13388
   8_groute    setup_wns_slow  -59.4 ps   hold_wns_fast   6.5 ps    0 overflow
   9_route     drc_violations 0   antenna_nets 0   (52 minutes, 23.9 GB)

Its extracted parasitics equal run 023's except for the SPEF's date line. The ECO repair then gave:

.. code-block:: text

                               extracted     repaired
   setup_wns_slow               -98.9 ps      -9.5 ps
   setup_tns_slow            -22628.3 ps     -13.2 ps
   hold_wns_fast                -13.1 ps      10.0 ps
   cells_added                       786
   ports_buffered                     19

The ECO repair took 10 minutes, and its route stopped 28 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cov_accum.g_lane\[3\].right\[8\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 37 DRT-1231

That register was not changed by the ECO. Commit 4c0cff2 reads such pins from the router's log, destroys the
wires of their nets and routes again, up to three times. Make was started a third time on the same build with
it. The route met the same pin, in its third iteration this time, and then another one on the second attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cov_accum.g_lane\[3\].right\[8\]$_DFF_P_/D does not have access point
   eco: u_cov_accum.g_lane\[3\].right_next\[8\] loses its wires for pin u_cov_accum.g_lane\[3\].right\[8\]$_DFF_P_/D
   [ERROR DRT-1231] Pin u_combiner.square\[0\]\[6\]$_DFF_P_/SE does not have access point
   eco: scan_enable_6_2400 loses its wires for pin u_combiner.square\[0\]\[6\]$_DFF_P_/SE

The third attempt ran to its end but stalled with 996 violations, spread over the die and mostly on M2 (338
shorts, 330 end-of-line keep-outs, 147 spacing), and 0 antenna and 0 unrouted nets. The stage reports that count
but does not stop on it, so make went on to the finish, GDS, views and sign-off with these violations.

.. code-block:: text

   drc_violations                  996
   antenna_nets                      0
   unrouted_nets                     0
   route_attempts                    3

Each attempt costs the router's first iterations again (about 25 minutes), and clearing one net at a time did
not converge. Destroying every wire and rerouting from the global route, in about the time of a full detailed
route, is the next fix to try, and the ECO route should fail on a nonzero count.
