=============================================
027 Clock tree to the insertion budget
=============================================

Run 027 traces run 024's insertion delay and skew to their stages, measures the fastest repeated clock wire of the
kit, and tries a tree built to that budget on run 024's repaired placement. The trial ran the tree stage and
global routing of commit 9c19ce5 outside make, from a copy of run 024's ``6_repair.odb``, at 4 threads:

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

Results
=======

The tree stage took 24 minutes and global routing 35 minutes (5.8 GB). Commit 29b7002 alone was run through the
tree stage only, whose latest clock pin fell from 598.3 to 552.5 ps at SS, and its global route was stopped to
make room for 9c19ce5. The tree stage of 9c19ce5 printed:

.. code-block:: text

   clkbuf_head_clk_core_corner_1_17664/A                    latest sink  310.2 ps, 9 delay buffers
   clkbuf_head_clk_core_south_0_07676/A                     latest sink  505.3 ps, 0 delay buffers
   84 tap delay buffers
   balance round 1: 76 of 77 points more than 10 ps before the latest middle (519.0 ps)
   229 balance buffers

``make clock-report`` on the global route's database (placement estimate, clock wires at M5's resistance):

.. code-block:: text

   corner SS:  PASS core_skew 66.3 ps   PASS core_cfg_skew 66.4 ps   FAIL insertion 518.4 ps
   corner FF:  PASS core_skew 41.3 ps   PASS core_cfg_skew 33.1 ps   PASS insertion 346.3 ps
   corner TT:  PASS core_skew 37.0 ps   PASS core_cfg_skew 39.6 ps   FAIL insertion 401.6 ps

The table compares it with run 024's global-route database read the same way. Run 024's tree had leaves of 40
registers within 50 um, and this one has the 30 within 35 um of 744c3e8, which run 025 tried on the same placement
(worst slew 62.1 ps at SS there). The slew row comes from a session that reads the database with its global-route
parasitics at TT, as run 025 did at SS.

========================================  ========================  ========================
Figure                                    Run 024                   Run 027 (9c19ce5)
========================================  ========================  ========================
Insertion, SS / FF / TT                   562.8 / 377.7 / 435.7 ps  518.4 / 346.3 / 401.6 ps
clk_core skew, SS / FF / TT               64.1 / 34.9 / 37.0 ps     66.3 / 41.3 / 37.0 ps
clk_core to clk_cfg skew, SS / FF / TT    73.2 / 23.7 / 38.9 ps     66.4 / 33.1 / 39.6 ps
Worst clock-pin slew at TT                120.5 ps, 246 over 60     54.6 ps, none over 60
Latest clk_core pin, tree stage           598.3 ps                  539.6 ps
Setup WNS / TNS, tree stage               -50.7 / -13,716 ps        -14.6 / -625 ps
Setup WNS / TNS, routed                   -152.7 / -60,489 ps       -82.1 / -24,189 ps
Setup WNS / TNS, repaired                 -43.8 / -9,313 ps         -45.3 / -1,517 ps
Hold WNS at FF, repaired                  +8.2 ps                   +9.5 ps
Cells added by global-route repair        3,657                     492
Tap and balance delay buffers             268 and 144               84 and 229
Clock buffers, hold buffers (tree)        2,284, 13,706             2,469, 11,354
Overflow                                  0                         0
========================================  ========================  ========================

Insertion fell by 31 to 44 ps and now meets the limit at FF only. Skew stays within its limit at every corner on
these parasitics. The latest clock pin at SS, ``u_solver.u_column.product[5]``, still carries 180 ps of delay
buffers (six ahead of its tile's head and one ahead of its gate tap), and its branch would arrive at about 338 ps
without them. The branches are now padded up to the tile of the combiner's entry gates and the solver gate's south
copy, whose head drives 21 loads (35.6 ps, and 28.9 ps of wire to the gate of combiner entry 8, 43 um away, on
these parasitics), and the mux, now loaded by three arm drivers, takes 12 ps more than before. Setup after repair
ends at -45.3 ps on a path from ``u_solver.g_lane[1].u_lane.tail`` launched late (515.9 ps, against a median late
latency of 487.9 ps), with about a sixth of run 024's negative total.

The bound of the specification is 352.6 ps at SS on M5's resistance, so the report's SS figure cannot reach the
limit from today's pins with a trunk and local trees of this kind, and 518.4 ps is the best figure reached. The
next steps, by expected gain: clock pins at x = 71 um (23 ps on M5, with a new floorplan and placement), a second
head for tiles with many gates, and a trunk held to M6 and M7, which the estimate cannot show.

Not checked
===========

Detailed routing, the sign-off extraction and the sign-off ``clocks`` check (TT clock-pin slew) were not run on
this tree, so every clock figure above rests on estimated parasitics, and the slew row is not sign-off's figure.
Run 024's sign-off figures (555.7 ps insertion and 99.2 ps skew at SS) come from the routed extraction and are not
comparable with them. Shift mode was not timed. The ICGx4 delay at TT and FF in the bound is scaled from SS,
because the test harness found no clock arrival at the gate's output. The double-width wire figures assume half
the resistance and a quarter more capacitance and were not extracted. The clock pin move was not tried, because
it needs a new floorplan and placement. The tree ran on run 024's repaired placement without the scan-chain
reordering that follows the tree.
