=============================================
025 Smaller clock-tree leaves
=============================================

The sign-off of run 023 found 27 clock pins over the 60 ps slew limit at TT, worst 81.7 ps at
``u_combiner.g_buffer[0].shift[4]``, whose leaf buffer (BUFx12) drove 38 registers spread over the full 50 um of
the sink clustering diameter. Commit 744c3e8 sets leaves of at most 30 registers within 35 um, in place of 40
within 50.

The tree stage ran with it twice, outside make on run 022's repaired placement (the RTL before ac6386c), and by
make on run 024's repaired placement (ac6386c), seeded from run 024's build with its stamps. Each tree was read
in one more session with the stage's estimated parasitics (clock wires on M5) for the slew at every register
and macro clock pin at SS. That is not sign-off's routed TT figure, but it ranks the trees.

.. code-block:: text

                              run 022    leaves 30/35    run 024    leaves 30/35
                              (40/50)    on run 022      (40/50)    on run 024
   worst clock-pin slew, SS    59.3 ps      46.4 ps       67.2 ps      48.5 ps
   pins over 45 ps               302            8           838           10
   clock_buffers                2295         2597          2284         2608
   hold_buffers                13388        12789         13706        13599
   setup_wns_slow              -70.2        -71.0         -50.7        -37.2 ps
   setup_tns_slow             -33622       -18565        -13716        -1712 ps
   hold_wns_fast               -19.7          7.5           1.3        -18.3 ps

About 310 more clock buffers shorten the leaves on both placements, and the worst slew falls by 13 to 19 ps.
Setup is the same or better. Hold after the stage's repair moved both ways: on run 024's placement the repair
stopped at -18.3 ps at FF with the warning below, on a scan hop between two of the solver normalization's new
distance registers, whose clocks come from two different copies of the solver's clock gate (72 ps apart at FF):

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Startpoint: u_solver.u_column.u_norm.g_part[7].distance_q[4]$_DFF_P_
   Endpoint:   u_solver.u_column.u_norm.g_part[6].distance_q[4]$_DFF_P_ (SI)
   -18.3   slack (VIOLATED)

Run 024 stopped at the same endpoint with +4.6 ps, within the 10 ps margin. The global route stage repairs hold
again, and there both trees met it. The same slew reading with the global route's parasitics shows the gap
widening:

.. code-block:: text

                                       run 024 (40/50)    leaves 30/35 on run 024
   worst clock-pin slew, SS                123.6 ps              62.1 ps
   pins over 45 ps                          2963                  183
   setup_wns_slow, repaired                -43.8 ps             -39.6 ps
   setup_tns_slow, repaired                -9313 ps             -3328 ps
   hold_wns_fast, repaired                   8.2 ps               4.5 ps
   overflow                                    0                    0

Run 024's worst pins are registers of solver lane 0 (``step[57]``, the distance copies), a part of the die where
run 023's sign-off saw no clock pin over the limit, so its sign-off would have more clock-slew misses than run
023's. The smaller leaves were taken into the flow. Neither tree has been routed in detail or signed off with
them.
