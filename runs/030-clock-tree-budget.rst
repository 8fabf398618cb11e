=============================================
030 Clock tree to the insertion budget
=============================================

Run 030 traces run 024's insertion delay and skew to their stages, measures the fastest repeated clock wire of the
kit, and tries a tree built to that budget on run 024's repaired placement. The trial ran the tree stage and
global routing of commits 9c19ce5 and 4febc25 outside make, from a copy of run 024's ``6_repair.odb``, at 4
threads:

.. code-block:: text

   BUILD_DIR=build/flow SDC_FILE=constraints/func.sdc openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl
   BUILD_DIR=build/flow SDC_FILE=constraints/func.sdc openroad -no_init -no_splash -exit -threads 4 flow/groute.tcl
   make clock-report STAGE_DB=build/flow/8_groute.odb CLOCK_CORNERS="SS FF TT"

Cause
=====

Run 024's routed database was read at SS with the sign-off extraction, and the clock path of the latest and the
earliest ``clk_core`` register was followed pin by pin (the stage table is in the specification's clock tree
section). Delay buffers make up 278 ps of the latest register's 552.0 ps, twelve of them ahead of the solver
gate's copy in the corner. They were put there to meet the latest branch of the tree stage, the solver gate's copy
in the south arm, whose inner gates (weights, back substitution, last and scaled exponents) hung as sinks on its
tree and started their own trees two levels below it:

.. code-block:: text

   u_solver.u_clock_gate.u_cell_south_0_0/CLK               latest sink  552.8 ps, 0 delay buffers
   clkbuf_tap_clk_core_corner_1_17661/A                     latest sink  311.7 ps, 12 delay buffers
   268 tap delay buffers

The south hub drove its 4 taps and 24 clock gates over the whole arm, with 65 um of wire to the solver gate's copy
in the arm's north half (24.9 ps after routing), and a single root driver carried the first trunk segment of all
three arms. The skew after routing (99.2 ps at SS) comes from balancing on estimated parasitics: from the root
driver to the south hub's output the tree stage estimated 178.4 ps and the routed extraction gave 137.2 ps, while
the padded branches kept their latency.

The worst 50 setup endpoints after the tree stage (-50.7 ps, against -11.4 ps after placement repair) lost 46.9 ps
on average. Their launch registers arrive 3.4 ps after the median late latency and their capture registers 2.1 ps
before the median early latency, so neither late launch nor early capture causes the loss. It comes from the 5 %
derates on the part of the clock path that launch and capture do not share: late and early latency differ by 72.5
ps at the median, and reconvergence pessimism removal gave back only 28.2 ps on average, because the two paths
part about 280 ps (nominal) from the root. The derate grows with the latency that a path does not share, so the
fix aims at a shorter tree with fewer delay buffers rather than at moving single registers.

Lower bound
===========

The repeated-wire figures of the specification come from a chain of eight BUFx16f or BUFx12 SLVT cells placed in a
line in OpenROAD, with the platform's resistance and capacitance per micron of M5, M6 and M7 set as wire RC,
estimated from placement, and timed at SS, TT and FF with the kit's NLDM views. The delay per stage was taken
between the third and sixth cell for spacings of 40 to 400 um. The root mux, the root driver and BUFx16f and
BUFx24 head stages were timed the same way without wires. BUFx24 is no faster than BUFx16f into 40 or 65 fF (36.6
against 37.0 ps at SS into 65 fF, and slower at TT and FF), so the trunk keeps BUFx16f. The farthest clock pin was
found from the placed flops, gates and SRAM clock pins of run 024's ``6_repair.odb``. These scripts were run from
outside the repository.

Fix
===

Commit 29b7002 gives every tile that holds clock gates a head buffer that drives its tap and its gates, so the hub
drives one load per tile. A gate that clocks other gates now drives them directly, moved beside it, and its own
registers through a tap. Trunk repeaters stand at most 120 um apart instead of 80, which takes one repeater out of
the west and south arms. Commit 9c19ce5 gives each arm a driver of its own at the pin, fed by the root mux.

On 9c19ce5 the latest branch was in the south tile that holds the combiner's entry gates and the solver gate's
copy, whose head drove 21 loads. A tree stage with heads of at most eight loads brought the heads of the entry
gates down to 428 and 430 ps, but left the head of the solver gate's copy at 511.3 ps, so the latest branch was
the one behind the solver's inner gates, and that split was not kept. Commit 4febc25 makes each gate that clocks
other gates an ICGx8DC, which took the tile's latest branch from 505.3 to 475.5 ps.

Results
=======

Each tree stage took about 24 minutes and each global route 35 minutes (5.8 GB). Commit 29b7002 alone was run
through the tree stage only, whose latest ``clk_core`` pin fell from 598.3 to 552.5 ps at SS, and its global
route was stopped to make room for 9c19ce5. The tree stage of 4febc25 ended with a Tcl error after it had saved
its database, because ``flow/cts.tcl`` was edited while it ran, and its global route was started by hand on that
database. The tree stages printed:

.. code-block:: text

   9c19ce5  clkbuf_head_clk_core_south_0_07676/A            latest sink  505.3 ps, 0 delay buffers
            84 tap delay buffers
            balance round 1: 76 of 77 points more than 10 ps before the latest middle (519.0 ps)
   4febc25  clkbuf_head_clk_core_south_0_07676/A            latest sink  475.5 ps, 0 delay buffers
            67 tap delay buffers
            balance round 1: 75 of 77 points more than 10 ps before the latest middle (486.0 ps)

``make clock-report`` on each global route's database (placement estimate, clock wires at M5's resistance):

.. code-block:: text

   9c19ce5 SS:  PASS core_skew 66.3 ps   PASS core_cfg_skew 66.4 ps   FAIL insertion 518.4 ps
           FF:  PASS core_skew 41.3 ps   PASS core_cfg_skew 33.1 ps   PASS insertion 346.3 ps
           TT:  PASS core_skew 37.0 ps   PASS core_cfg_skew 39.6 ps   FAIL insertion 401.6 ps
   4febc25 SS:  PASS core_skew 61.9 ps   PASS core_cfg_skew 68.8 ps   FAIL insertion 493.0 ps
           FF:  PASS core_skew 39.4 ps   PASS core_cfg_skew 29.2 ps   PASS insertion 329.5 ps
           TT:  PASS core_skew 40.4 ps   PASS core_cfg_skew 42.4 ps   FAIL insertion 380.7 ps

The table compares them with run 024's global-route database read the same way. Run 024's tree had leaves of 40
registers within 50 um, and these have the 30 within 35 um of 744c3e8, which run 025 tried on the same placement
(worst slew 62.1 ps at SS there). The slew row comes from a session that reads the database with its global-route
parasitics at TT, as run 025 did at SS.

========================================  ========================  ========================  ========================
Figure                                    Run 024                   9c19ce5                   4febc25
========================================  ========================  ========================  ========================
Insertion, SS / FF / TT                   562.8 / 377.7 / 435.7 ps  518.4 / 346.3 / 401.6 ps  493.0 / 329.5 / 380.7 ps
clk_core skew, SS / FF / TT               64.1 / 34.9 / 37.0 ps     66.3 / 41.3 / 37.0 ps     61.9 / 39.4 / 40.4 ps
clk_core to clk_cfg skew, SS / FF / TT    73.2 / 23.7 / 38.9 ps     66.4 / 33.1 / 39.6 ps     68.8 / 29.2 / 42.4 ps
Worst clock-pin slew at TT                120.5 ps, 246 over 60     54.6 ps, none over 60     not read
Latest clk_core pin, tree stage           598.3 ps                  539.6 ps                  511.0 ps
Setup WNS / TNS, tree stage               -50.7 / -13,716 ps        -14.6 / -625 ps           -12.9 / -536 ps
Setup WNS / TNS, routed                   -152.7 / -60,489 ps       -82.1 / -24,189 ps        -79.7 / -20,934 ps
Setup WNS / TNS, repaired                 -43.8 / -9,313 ps         -45.3 / -1,517 ps         -37.0 / -828 ps
Hold WNS at FF, repaired                  +8.2 ps                   +9.5 ps                   +10.0 ps
Cells added by global-route repair        3,657                     492                       496
Tap and balance delay buffers             268 and 144               84 and 229                67 and 194
Clock buffers, hold buffers (tree)        2,284, 13,706             2,469, 11,354             2,417, 10,089
Overflow                                  0                         0                         0
========================================  ========================  ========================  ========================

Insertion fell by 70 ps at SS, 55 ps at TT and 48 ps at FF from run 024, and meets the limit at FF only. Skew
stays within its limit at every corner on these parasitics. On 9c19ce5 the latest clock pin at SS,
``u_solver.u_column.product[5]``, carried 180 ps of delay buffers (six ahead of its tile's head and one ahead of its
gate tap) and would have arrived at about 338 ps without them, and the mux, loaded by three arm drivers, took
12 ps more than before. The latest pin of 4febc25 was not traced. Setup after repair ends at -37.0 ps with
-828 ps in total, against -9,313 ps in run 024.

The bound of the specification is 352.6 ps at SS on M5's resistance, so the report's SS figure cannot reach the
limit from today's pins with a trunk and local trees of this kind, and 493.0 ps at SS and 380.7 ps at TT are the
best figures reached. The next steps, by expected gain: clock pins at x = 71 um (23 ps on M5, with a new
floorplan and placement), fewer stages behind the solver's nested gates, and a trunk held to M6 and M7, which
the estimate cannot show.

The globally routed database of the tree of 4febc25, coloured by unit, is ``030-clock-tree-budget.png``.

Not checked
===========

Detailed routing, the sign-off extraction and the sign-off ``clocks`` check (TT clock-pin slew) were not run on
this tree, so every clock figure above rests on estimated parasitics, and the slew row is not sign-off's figure.
Run 024's sign-off figures (555.7 ps insertion and 99.2 ps skew at SS) come from the routed extraction and are not
comparable with them. The slew of 4febc25's tree was not read for lack of time. Shift mode was not timed. The
ICGx4 delay at TT and FF in the bound is scaled from SS, because the test harness found no clock arrival at the
gate's output. The double-width wire figures assume half the resistance and a quarter more capacitance and were
not extracted. The clock pin move was not tried, because it needs a new floorplan and placement. The tree ran on
run 024's repaired placement without the scan-chain reordering that follows the tree.