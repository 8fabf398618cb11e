=============================================
024 Clean flow with the distance copies
=============================================

Run 024 is ``make signoff THREADS=10`` from an empty build in a clone of commit ac6386c, which adds a copy of
the solver normalization's shift distance register to each of its eight parts, and the ECO route of 0497b4f
that reroutes the whole design from the guides. Nothing in the clone was changed while it ran.

Synthesis gave 147,590 cells and 19,820 flops, 1,657 cells fewer and 144 flops more than run 022. Every stage
up to global routing gained setup on run 022, which had the same flow on the RTL before the change:

.. code-block:: text

                     setup_wns_slow         setup_tns_slow          hold_wns_fast
                   run 022   run 024     run 022    run 024      run 022  run 024
   6_repair        -27.3     -11.4 ps      -117      -220 ps       -9.5     -9.8 ps
   7_cts           -70.2     -50.7 ps    -33622    -13716 ps      -19.7      1.3 ps
   8_groute        -59.4     -43.8 ps    -19388     -9313 ps        6.5      8.2 ps

Global routing had no overflow before or after its repair. Its hold repair found 2,849 endpoints at up to
-60.0 ps (run 022: 655 at -20.5 ps), nearly all scan inputs, and inserted 642 buffers.

Detailed routing took 41 minutes at 10 threads (24.6 GB) and left 0 violations, 0 antenna nets and 0 unrouted
nets. The ECO repair on its extracted parasitics gave:

.. code-block:: text

                               extracted     repaired
   setup_wns_slow               -70.5 ps     -27.0 ps
   setup_tns_slow            -10317.7 ps   -2237.3 ps
   hold_wns_fast                 -8.4 ps      10.0 ps
   cells_added                       693
   ports_buffered                     18

Its setup repair, which may follow the worst endpoint for 100 passes, printed its last pass at 17 (-41.4 ps into
``u_solver.u_column.off_i[4][15]``) and ended at -27.0 ps into ``u_solver.u_column.off_i[0][2]``. Run 022's ECO had reached -9.5 ps from -98.9 ps. The worst paths have moved
from the lanes' normalization to the solver's column unit.

The repaired database was read once more with the routed parasitics (the nets that the ECO changed have none
there). Its worst setup path at SS, -44.1 ps, runs from ``re_tvalid`` through two hold buffers that the ECO's
hold repair had just inserted, and on through a buffer tree to the 128 enables of ``u_ingest.buffer_data``:

.. code-block:: text

   410.0  910.3 v input external delay
    42.1  964.7 v port_buffer_15/Y (BUFx4f_ASAP7_75t_R)
    24.8  989.6 v _213579_/Y (AND3x4_ASAP7_75t_SL)
    30.2 1019.7 v hold25930/Y (BUFx2_ASAP7_75t_R)
    31.2 1050.9 v hold25934/Y (BUFx2_ASAP7_75t_R)
    32.5 1083.4 v _213580_/Y (AND2x6_ASAP7_75t_SL)
   ...    (seven buffers of 17 to 34 loads)
    0.1 1456.7 ^ u_ingest.buffer_data[122]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          -44.06 slack (VIOLATED)

The hold repair put that delay into the input's path for a hold miss behind the same gates, and the new nets
had no parasitics to show it what that cost in setup. Which endpoint it repaired was not traced.

The ECO route destroyed the wires of 173,872 nets and routed them again from the guides in 36 minutes at 10
threads (25.1 GB), with 0 violations, 0 antenna nets and 0 unrouted nets. The finish, GDS and views followed,
and the sign-off run began at 05:01, 5 hours 29 minutes after make started.

Sign-off
========

The sign-off run took 85 minutes and ended in SIGNOFF FAIL, with 23 checks passed, among them DRC, LVS, routing,
gate-level simulation, equivalence to the RTL, structure, crossings, IR drop and the power grid:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.057387 ns, re_tvalid to u_ingest.buffer_data[122]$_DFFE_PP_/D;
                      405 of 41168 endpoints miss
                      hold/shift/FF: -0.000119 ns, cfg_rready to u_cfg_regs.read_response_valid$_SDFFE_PP0P_/D
   OPEN  clocks       slew/func/TT: 99.251 ps (at most 60), u_solver.g_lane[0].u_lane.step[57]$_SDFF_PP0_/CLK;
                      159 of 19820 pins over
   OPEN  electrical   slew/func/SS: 43 pins over; worst _267832_/A1 0.341 ns (at most 0.32)
   FAIL  goals        die_width_um/min: 279.72 (at least 280.26)
   ERROR record       runs/signoff.csv has no row for pucch_demod

The worst setup path is the one read after the ECO repair, from ``re_tvalid`` through the ECO's new hold buffers.
Hold in functional mode is met at every corner, and shift mode misses on one path by 0.1 ps (this run's ECO
predates c1a6130). The clock slew misses are where run 025's reading of this tree put them, on solver lane 0, and
the smaller leaves of 744c3e8 are the fix in hand. The slew misses of ``electrical`` are up to 7 % over on data
pins. The ECO's port buffers no longer short the ports, so ``structure``, ``equiv`` and ``rtl`` pass.

``goals`` fails because the floorplan stage sized the outline from the synthesized area of each run, so the RTL
change shrank the die from 280.26 um to 279.72 um against the outline frozen with the RTL. The outline is now a
setting (8ed4560), and the floorplan stage no longer derives it. With it, this run's netlist sits at 52.6 %
utilization.

The project's own checks ran after the sign-off run (this clone's Makefile ran them one after the other):

.. code-block:: text

   corner SS:  FAIL core_skew 99.2 ps    FAIL core_cfg_skew 102.9 ps   FAIL insertion 555.7 ps
   corner FF:  FAIL core_skew 80.5 ps    PASS core_cfg_skew  54.4 ps   FAIL insertion 387.8 ps
   corner TT:  FAIL core_skew 84.0 ps    PASS core_cfg_skew  71.8 ps   FAIL insertion 442.0 ps
   PASS  hold_area_share    5.22 %   limit  10.0 %
   PASS  slvt_cell_share    7.16 %   limit  32.0 %
   SCAN PASS: 8 chains, 2879 shift cycles
   RESET PASS
   solver latency: 63 cycles, limit 72, pass
   FLOORPLAN CHECK PASS (utilization 52.8 % at start, 58.7 % now, of 56284 um2)

``make signoff`` ended at 06:48 with ``sign-off failed: signoff clock-report``, 7 hours 15 minutes after it
started. The floorplan check passed the shrunk die, because it checked the outline's shape and not its side; it
now checks the side against the frozen one (b6ec905) and fails on this database.

Skew met its limit on run 023's tree and misses on this one by up to 22.9 ps, so the skew rows return to the
pending list with these figures.

The stages ran slower than in run 022, which had the machine to itself: timing repair at placement took 104
minutes (run 022: 58) and global routing 66 (34). Other runs shared the machine in those hours (an ECO route at
4 threads, a tree stage at 2 to 3 threads, the mutant run of the bench), and no stage was timed alone, so the
share of each cause is not known. At these times the flow to GDS and the sign-off take about seven hours.
