=====================================================
053 Delay buffers counted by their measured delay
=====================================================

Run 053 is a build of main from empty on a new machine, in a fresh clone with the build under /var/cache. It ran
``make THREADS=14`` of b68c576 from synthesis through placement repair and the first clock tree stage, and then,
after the cause below was read on that tree, the clock tree stage and every later one of 35c6295, which changes
only ``flow/cts.tcl``. Every stage up to placement repair has the same inputs in both commits, so the database is
the one that a build of 35c6295 from empty gives. The flow ran on cores 0 to 13, and only short OpenROAD sessions
and one formal check ran beside it, on the fifteenth core.

Cause
=====

The first tree stage repeated run 052's (balance target 490.4 ps at SS, 262 balance buffers, -9.4 / -87.0 ps).
Every register and SRAM clock pin below the root drivers was grouped by its clock gate and by the number of
balance buffers on its path (an OpenROAD session on the stage's database). The only point with no balance buffer
was the ``clk_cfg`` tree, so it, not the south arm, set the target:

.. code-block:: text

   ZERO /0       n  953 min  481.1 max  499.7 mid  490.4  reg_res_gain\[299\]$_SDFFE_PP0P_/CLK

The tap stage had given the three ``clk_cfg`` taps chains of 12, 13 and 11 BUFx4 delay buffers, counted at the
nominal 20 ps step toward the south head's 475.0 ps. Each buffer took about 22 ps at SS, so the chains ended
about 25 ps after the target, and every other point was padded to that tree's middle. Under the south head, each of
the combiner's entry branches got two balance buffers.

Fix
===

Commit 35c6295 builds each tap chain one buffer short, measures the units again and completes each chain with
the mean measured delay per buffer, which the balance rounds use as their step too:

.. code-block:: text

   delay buffer 21.6 ps at SS, measured over 63
   clkbuf_tap_clk_cfg_corner_0_07993/A     latest sink  234.6 ps, 11 delay buffers,  473.5 ps after the first 11
   clkbuf_tap_clk_cfg_corner_1_07992/A     latest sink  198.2 ps, 12 delay buffers,  458.0 ps after the first 12
   clkbuf_tap_clk_cfg_south_0_07996/A      latest sink  244.6 ps, 10 delay buffers,  463.8 ps after the first 10
   72 tap delay buffers for a target of 475.0 ps
   balance round 1: 90 of 99 points more than 10 ps before the latest middle (468.3 ps)

The balance target fell from 490.4 to 468.3 ps, and the balance buffers from 262 to 173.

Stages
======

The figures up to global routing are the flow's own reports on estimated parasitics.

====================== ======== ======== ==================== ==================== ===============================
Stage                  Minutes  Run 052  Setup WNS / TNS      Run 052              Notes
====================== ======== ======== ==================== ==================== ===============================
Synthesis              2.7      2.8                                                151,324 cells, as run 048
Floorplan to scan      0.7      0.8
Placement              4.5      5.0
Placement repair       100.3    110.6    -2.1 / -5.9 ps       -2.1 / -5.9 ps       159,921 cells, as run 049
Clock tree, b68c576    17.3     16.2     -9.4 / -87.0 ps      -9.4 / -87.0 ps      as run 052
Clock tree, 35c6295    16.8     16.2     -9.4 / -45.2 ps      -9.4 / -87.0 ps      hold 25.9 / 8.3 ps, 5,599 hold
                                                                                   buffers (5,851)
Global route           16.7     16.1     -11.9 / -104.7 ps    -13.0 / -88.9 ps     0 overflow, 299 cells added
Detailed route         31.0     89.2*                                              0 violations, 0 antenna nets
ECO repair             5.5      13.0*    0.6 / 0.0 ps         1.2 / 0.0 ps*        extracted -48.7 ps, 859 cells
ECO route              41.0     38.8*                                              DRT-1231 twice, third attempt
Threshold swap         9.9      14.1*    3.3 / 0.0 ps         3.0 / 0.0 ps*        25 cells, 1.45 fF cap slack
Finish and GDS         3.7      5.7*
Views for sign-off     6.0      10.5*                                              abstract equal, Liberty new
====================== ======== ======== ==================== ==================== ===============================

Figures marked * are run 050's, because run 052 stopped at global routing. Detailed routing had 48,862
violations after its first iteration and 0 after its eighth, in 31.0 minutes against run 050's 89.2. The ECO
route of the changed nets stopped twice on a pin without an access point, each time on a scan pin of a register
that the ECO had not touched, and the third attempt, with both pins' nets destroyed, routed clean:

.. code-block:: text

   [ERROR DRT-1231] Pin est_h\[326\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_ingest.collect_h\[217\]$_DFFE_PP_/SI does not have access point
   9_eco: attempt 3, changed nets and the nets of est_h\[326\]$_DFFE_PP_/SE u_ingest.collect_h\[217\]$_DFFE_PP_/SI
   drc_violations                    0

The swap stage took setup at SS from -48.1 ps on its extraction to +3.3 ps with 25 flavour swaps, made no leaf
later and no capture register faster, and read the worst capacitance slack over both corners as 1.45 fF at
``_230566_/Y``. Make went from the empty build to the views in 4 h 25 min (16:46 to 21:11), of which the first,
discarded tree stage, the reading of its cause and the killed global route took about 26 minutes.

Clock reports
=============

The own clock report (``scripts/clock_report.tcl``) on the tree stage's databases before and after the fix, and
on the global route database, all on estimated parasitics:

============================== ===================== ===================== =====================
Estimates (ps)                 SS                    TT                    FF
============================== ===================== ===================== =====================
Tree stage, before             510.6                 416.0                 367.5
Tree stage, after              487.5                 398.2                 352.8
Global route, run 052          492.8                 380.8                 325.0
Global route, run 053          470.6                 363.8                 310.3
Skew over clk_core, 053        51.6                  33.1                  31.7
Skew clk_core to clk_cfg, 053  58.0                  36.9                  26.8
============================== ===================== ===================== =====================

The rows give the insertion delay unless they name a skew. At global route the mean ``clk_core`` latency at SS is
436.2 ps and the ``clk_cfg`` one 458.4 ps.

The same report on the final database with the views' extraction (``make views``, ``pucch_demod_clock_*.txt``),
against run 050, the last routed layout of main's RTL, and run 046, whose figures the pending list gave:

====== ====================== ====================== ======================= ==================== ==================
Corner clk_core min, mean,    clk_cfg min, mean,     Insertion, 053 / 050 /  clk_core skew,       clk_core to
       max, run 053 (ps)      max, run 053 (ps)      046 (ps)                053 / 050 (ps)       clk_cfg, 053 / 050
====== ====================== ====================== ======================= ==================== ==================
SS     397.4, 425.6, 470.6    443.6, 453.9, 465.7    470.6 / 523.6 / 490.2   73.1 / 67.6          68.2 / 78.3
TT     313.1, 335.2, 380.5    341.7, 351.6, 360.9    380.5 / 405.5 / 387.2   67.4 / 57.2          47.8 / 57.0
FF     267.5, 286.9, 333.9    285.7, 295.6, 303.8    333.9 / 360.6 / 334.0   66.4 / 64.3          48.2 / 46.1
====== ====================== ====================== ======================= ==================== ==================

The insertion delay is 53.0, 25.0 and 26.7 ps earlier than run 050's at SS, TT and FF, and 19.6, 6.7 and 0.1 ps
earlier than run 046's. It meets the 350 ps limit at FF and misses it at SS and TT. The latest pin at every corner
is ``u_combiner.g_entry[9].entry[26]``, at the end of a leaf of eight registers whose buffer stands 48.9 um from
it. The skew over ``clk_core`` at SS rose by 5.5 ps to 73.1 ps, within its 80 ps limit: the earliest registers
(ingest and smoother in the west arm) came 47.9 ps earlier than in run 050 and the latest ``clk_core`` pin 42.3 ps
earlier. Why the west arm gained more was not read.

Sign-off
========

The sign-off ran as ``make signoff-checks THREADS=14 SIGNOFF_FLAGS=--record`` of 62416d0, which commits run
053's two timing models (0d7bbb5) and removes the two capacitance rows from the pending list because the swap
stage read 1.45 fF of slack, on the same build, from 21:12:59 to 22:37:53 (85 minutes), with the own checks beside
it. It ended in SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  bench        17 of 17 items passed, 113 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  rtl          7 of 7 items passed, 1283 s
   PASS  lvs          7 of 7 items passed, 1316 s
   PASS  crossings    2 of 2 items passed, 1614 s
   PASS  grid         7 of 7 items passed, 1825 s
   PASS  electrical   13 of 13 items passed, 2715 s
   PASS  parasitics   3 of 3 items passed, 2718 s
   PASS  slack        36 of 36 items passed, 2724 s
   PASS  corners      11 of 11 items passed, 2726 s
   PASS  power        4 of 4 items passed, 2881 s
   PASS  exceptions   3 of 3 items passed, 4408 s
   PASS  constrained  19 of 19 items passed, 4409 s
   FAIL  clocks       11 of 13 items passed, 4409 s
           fail slew/func/TT: 83.075 ps (at most 60), u_combiner.g_entry[3].entry[7]$_DFF_P_/CLK; 45 of 20671 pins over
           fail slew/shift/TT: 83.075 ps (at most 60), u_combiner.g_entry[3].entry[7]$_DFF_P_/CLK; 45 of 20671 pins over
   PASS  sdc          22 of 22 items passed, 4409 s
   PASS  ir           2 of 2 items passed, 4530 s
   PASS  macros       19 of 19 items passed, 4532 s
   PASS  routing      6 of 6 items passed, 5086 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL pucch_demod (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because the clone had no lock folder beside it, ``antenna`` because the kit has no
antenna rules. The recorded figures (runs/signoff.csv) give setup slack +3.3 ps, hold slack +8.3 ps, 189.9 mW on
the workload and 71.94 cycles per PRB. ``electrical`` passed, so the capacitance pin of run 050 is mended. The
own checks on the final database:

.. code-block:: text

   corner SS:  PASS core_skew 73.1 ps   PASS core_cfg_skew 68.2 ps   FAIL insertion 470.6 ps
   corner FF:  PASS core_skew 66.4 ps   PASS core_cfg_skew 48.2 ps   PASS insertion 333.9 ps
   corner TT:  PASS core_skew 67.4 ps   PASS core_cfg_skew 47.8 ps   FAIL insertion 380.5 ps
   PASS  hold_area_share    1.81 %   limit  10.0 %   (6129 hold buffers, 446.8 of 24,658.9 um2)
   PASS  slvt_cell_share    7.21 %   limit  32.0 %   (12,204 of 169,196 cells)
   SCAN PASS: 8 chains, 2945 shift cycles
   RESET PASS
   solver latency: 63 cycles, limit 72, pass
   FLOORPLAN CHECK PASS

The views check (abstract, GDS macros and both boundary SDCs) passed as well. The clock report fails on the
insertion delay at SS and TT, which stays in the pending list.

Clock-pin slew miss
===================

An OpenROAD session on the final database with the views' SPEF at TT listed the 45 clock pins over 60 ps by
their leaf. All are on seven leaves of the combiner's entry branches below the south arm's head:

.. code-block:: text

   clkbuf_3_1__f_u_combiner.g_entry[3].entry_clk   BUFx12  loads 16, 12 over, span 20.9 x 31.9 um, worst 83.1 ps
   clkbuf_3_1__f_u_combiner.g_entry[6].entry_clk   BUFx12  loads 16, 10 over, span 18.7 x 27.0 um, worst 70.6 ps
   clkbuf_3_3__f_u_combiner.g_entry[5].entry_clk   BUFx12  loads 22,  8 over, span 28.1 x 20.0 um, worst 62.3 ps
   clkbuf_3_3__f_u_combiner.g_entry[8].entry_clk   BUFx12  loads 19,  5 over, span 30.6 x 11.9 um, worst 60.5 ps
   clkbuf_3_1__f_u_combiner.g_entry[2].entry_clk   BUFx12  loads 16,  5 over, span 20.2 x 31.3 um, worst 63.9 ps
   clkbuf_3_1__f_u_combiner.g_entry[13].entry_clk  BUFx12  loads 16,  4 over, span 15.5 x 37.0 um, worst 61.7 ps
   clkbuf_3_1__f_u_combiner.g_entry[5].entry_clk   BUFx12  loads 16,  1 over, span 13.0 x 34.0 um, worst 60.5 ps

The flow splits a leaf only from 20 registers and 55 um of half-perimeter (``clock_leaf_split_registers``,
``clock_leaf_span_um``), and these leaves of 16 to 22 loads span 42.5 to 52.8 um. The tree builder builds these
leaves before any delay buffer is placed, so the fix of 35c6295 does not change them, but whether run 050's
layout had the same miss is not known, because its sign-off did not reach ``clocks``. The two items are in the
pending list. The next layout must split such leaves, which changes the tree from the tree stage on.

Not run
=======

No ECO was tried for the clock-pin slew, and no layout after this one ran. The ``make signoff`` target itself
was not used as one command: the flow, the rebuilt views and ``make signoff-checks`` ran as three make commands
in one build, with the views committed between them. The formal check ``make prove-zero-flag`` part
``lane-register-12`` ran on the fifteenth core beside the run with a limit of 21,000 s and stopped undecided
(``zero flag (lane-register-12): FAIL (undecided after 21000 s)``).
