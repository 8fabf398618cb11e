=====================================================
052 Clock gate groups, to global routing
=====================================================

Run 052 is a build of main from empty, in a fresh clone on a new machine, to global routing. It first ran ``make
repair`` and ``make groute`` of e494b46 at 14 threads, which repeat run 050's flow, and then ``make groute`` of
919d720, which adds the clock gate groups, from the same placement repair database. No later stage ran.

Stages
======

The figures are the flow's own reports on estimated parasitics.

====================== ======== ======== ==================== ==================== ===============================
Stage                  Minutes  Run 050  Setup WNS / TNS      Run 050              Notes
====================== ======== ======== ==================== ==================== ===============================
Synthesis              2.8      3.7                                                151,324 cells, as run 048
Floorplan to scan      0.8      1.1
Placement              5.0      8.0                                                as run 049
Placement repair       110.6    170      -2.1 / -5.9 ps       -2.1 / -5.9 ps       159,921 cells, as run 049
Clock tree             17.4     36.9     -14.3 / -150.5 ps    -14.3 / -150.5 ps    hold 23.7 / 4.2 ps, as run 050
Global route           20.9     43.8     -9.5 / -320.0 ps     -9.5 / -320.0 ps     369 cells added, as run 050
Clock tree, 919d720    16.2     36.9     -9.4 / -87.0 ps      -14.3 / -150.5 ps    hold 26.5 / 8.3 ps, 5,851 hold buffers
Global route, 919d720  16.1     43.8     -13.0 / -88.9 ps     -9.5 / -320.0 ps     0 overflow, 341 cells added
====================== ======== ======== ==================== ==================== ===============================

Up to global routing the build from empty gave the same stage reports as runs 048 to 050, so the cause of run 050's later clock
tree could be read from this run's tree stage. Nothing else ran beside the stages except short OpenROAD sessions on
the fifteenth core.

Cause
=====

The tree stage pads every head and tap on a hub to within one 20 ps step of the latest one, and then every
balance point to within 10 ps of the latest middle. The south arm's head ``south_0_0`` set both targets. Its
latest sink was 502.4 ps at SS on the stage's estimates, where run 045's was 470.4 ps, and the next latest head
was 438.1 ps:

.. code-block:: text

   clkbuf_head_clk_core_south_0_17983/A                     latest sink  438.1 ps, 3 delay buffers
   clkbuf_head_clk_core_south_0_07981/A                     latest sink  502.4 ps, 0 delay buffers
   balance round 1: 98 of 99 points more than 10 ps before the latest middle (518.4 ps)

The head drives its tap and 20 clock gates (61.3 fF), among them the combiner's sixteen entry gates, which stand
together at the centroid of their registers, about 50 um from the head (the head at (174.7, 36.6) um, the gates
at about (153.5, 67.3) um). The capture clock path of one of the
latest registers on the tree stage's database shows the slow stage:

.. code-block:: text

    21   61.3   51.1 1254.0 ^ clkbuf_head_clk_core_south_0_07981/Y (BUFx16f_ASAP7_75t_SL)
     1    1.2   76.9 1330.9 ^ u_combiner.g_entry[9].u_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)

On run 045's routed database the same head took 41.5 ps with 57 fF, and the entry gate 46.9 ps. The slow edge at
the end of the head's wire to the sixteen gates cost about 30 ps, and the target moved with it. The placement is
run 049's, with the context flags held in the southwest, and differs from run 046's. Where run 046's entry gates
stood was not read, because no database of that run is kept.

Fix
===

Commit 919d720 gives every group of four or more clock gates of a tile that stand within 10 um of each other a
BUFx16f of its own beside them, driven by the tile's head. The stage made two groups, the sixteen entry gates in
``south_0_0`` and fourteen of their copies in ``corner_1_1``:

.. code-block:: text

   clk_core corner_1_1 group buffer at ( 101.8,  103.9) for 14 clock gates
   clk_core south_0_0  group buffer at ( 153.7,   67.3) for 16 clock gates
   clkbuf_head_clk_core_south_0_07982/A                     latest sink  475.0 ps, 0 delay buffers
   balance round 1: 98 of 99 points more than 10 ps before the latest middle (490.4 ps)

The head's latest sink fell by 27.4 ps and the balance target by 28.0 ps, and the tap delay buffers from 95 to 77.

Clock reports
=============

The own clock report on the global route database, on estimated parasitics, before and after the fix:

============================== ===================== ===================== =====================
Global route, estimates (ps)   SS, before / after    TT, before / after    FF, before / after
============================== ===================== ===================== =====================
clk_core latency, min to max   450.5-516.6 /         366.1-401.8 /         314.5-345.4 /
                               434.3-486.3           344.3-377.0           293.7-325.0
clk_cfg latency, min to max    493.7-524.8 /         382.3-405.4 /         319.6-340.0 /
                               471.2-492.8           365.0-380.8           305.2-319.6
Insertion delay                524.8 / 492.8         405.4 / 380.8         345.4 / 325.0
Skew over clk_core             66.2 / 52.0           35.7 / 32.7           31.0 / 31.3
Skew clk_core to clk_cfg       74.3 / 58.5           39.3 / 36.6           25.9 / 25.8
============================== ===================== ===================== =====================

The insertion delay falls by 32.0, 24.6 and 20.4 ps at SS, TT and FF, and the skew between the clocks at SS by
15.8 ps. On the tree stage's own database the report gave 540.6 ps at SS before and 510.6 ps after. Run 050's
global route database gave 524.8, 405.4 and 345.4 ps, and its routed one 523.6, 405.5 and 360.6 ps, so the
estimates here are not a forecast of the routed figures, and the insertion delay still misses 350 ps at SS and TT.
The fix also took the tree stage's setup from -14.3 to -9.4 ps and its hold buffers from 6,837 to 5,851.

Not run
=======

Detailed routing and the ECO stages of 4e6e97b were started at 15:55 (``make gds THREADS=14``) and had not ended
when this record was written. Detailed routing had 48,806 violations after its first iteration and 6,520 after
its second (run 050: 49,966 after the first). The views and sign-off did not run, so the routed insertion delay and skew of the fix and the sign-off of
main are not known. The south arm's head still sets the target, 36.9 ps after the
next latest head, and its latest branch was not traced after the fix.
