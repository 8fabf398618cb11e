=============================================
043 Full run of main's fixes
=============================================

Run 043 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of 79f4334 from an empty build in a fresh clone,
started at 20:13:13. It is run 039's RTL with the flow changes of session 13: the ECO's fanout limit of 48 and
route retry (d0c5115), the split of wide clock leaves (c076cd3), 10 ps more hold margin on port paths in the
ECO (9208e65) and the swap stage's hold warning (11bcef9). Make was stopped when sign-off began (00:32:14),
the two timing models were committed (c28f4a0, the abstract was unchanged), and make was started again at
00:38. Run 042's placement repair and run 044 ran beside it on two cores at nice 19, and run 045's swap stage and
sign-off from 00:38.

Stages
======

The figures are the flow's own reports, on estimated parasitics up to global routing and on the flow's
extraction after detailed routing.

====================== ======== ============= ============= ===========================================
Stage                  Minutes  Setup WNS     Setup TNS     Notes
====================== ======== ============= ============= ===========================================
Synthesis              3.6                                  151,056 cells
Floorplan to scan      0.7
Placement              5.6
Placement repair       99.3     -5.4 ps       -13.8 ps      as run 039
Clock tree             15.1     -12.9 ps      -152.9 ps     1 wide leaf split, 5,585 hold buffers
Global route           23.7     -15.9 ps      -1,029.2 ps   no overflow, 470 cells added
Detailed route         50.4                                 0 violations, 0 antenna nets
ECO repair             7.0      0.0 ps        0.0 ps        extracted -34.6 ps, 712 cells added
ECO route              33.1                                 DRT-1231, then routed clean on the retry
Threshold swap         9.6      -2.1 ps       -4.0 ps       routed -44.5 / -2,752.5 ps, 95 cells, 1 leaf
Finish and GDS         4.3
Views for sign-off     6.7                                  SS and FF models changed, abstract not
====================== ======== ============= ============= ===========================================

Make ran 4 h 18 min 56 s up to the views, against 4 h 53 min 50 s in run 039. The ECO route's first attempt
stopped on run 039's pin, and the retry with that pin's nets routed clean:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solver.u_column.u_norm.g_part\[3\].distance_q\[4\]$_DFF_P_/SI does not have access point
   9_eco: attempt 2, changed nets and the nets of u_solver.u_column.u_norm.g_part\[3\].distance_q\[4\]$_DFF_P_/SI
   drc_violations                    0

The swap stage left two endpoints, both on the configuration shadow's idle chain, which run 039 had met by
1.0 ps. The path runs from ``u_user_ctrl.ctx_valid[1]`` through an OR4 and 16 buffers to ``cfg_res_gain[228]``.
The later-clock step kept the capture leaf's L flavour (-7.5 to -2.1 ps) and undid the R flavour, which would
have met setup, because the leaf's registers had 16.1 ps of shift-mode hold against 14.7 ps added and the 5 ps
margin.

Sign-off
========

The sign-off run started at 00:38 beside run 045's. Its failures:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3320 s
         fail pending/*: nothing fails under the pending row pucch_demod:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 3330 s
         fail setup/func/SS: -0.002082 ns (at least 0), u_user_ctrl.ctx_valid[1]$_SDFFE_PP0P_/QN to
         cfg_res_gain[228]$_DFFE_PN_/D; 2 of 42872 endpoints miss, by 0.004025 ns in all

Size, structure, bench, design, placement, coverage, equivalence, mutants, crossings, grid, gatesim, DRC, RTL,
LVS, power, parasitics, corners and IR drop passed. Every slew, capacitance and fanout item passed in both modes,
so the ECO's fanout limit removed run 039's data slew miss, and the electrical row was removed from the pending
list (ad2d53c). Every clock item passed as well, and the clocks check failed only on its pending row in the same
way, so that row was removed too (0c2523b). The summary line, and the run's figures in runs/signoff.csv:

.. code-block:: text

   FAIL  clocks       13 of 14 items passed, 5421 s
         fail pending/*: nothing fails under the pending row pucch_demod:clocks: remove the row
   SIGNOFF FAIL pucch_demod (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable:
   lock, frozen, antenna, levels, faults, record

The project's own checks ran beside it. The clock report, on the views' parasitics:

.. code-block:: text

   corner SS:  PASS core_skew 72.4 ps   PASS core_cfg_skew 61.8 ps   FAIL insertion 490.2 ps
   corner FF:  PASS core_skew 48.7 ps   PASS core_cfg_skew 39.1 ps   PASS insertion 334.0 ps
   corner TT:  PASS core_skew 53.9 ps   PASS core_cfg_skew 39.6 ps   FAIL insertion 387.2 ps
   PASS  hold_area_share    1.85 %   limit  10.0 %   (6246 hold buffers, 455.3 of 24,597.6 um2)
   PASS  slvt_cell_share    8.14 %   limit  32.0 %   (13,735 of 168,833 cells)

The views, scan shift (SCAN PASS, 8 chains, 2,945 shift cycles), four-state reset (RESET PASS), solver latency
and final checks passed, so make ended with ``sign-off failed: signoff clock-report``.

Before and after
================

The table compares run 043 with run 039, whose RTL is the same.

=========================== ============================= =============================
Item                        Run 039                       Run 043
=========================== ============================= =============================
Setup at SS, sign-off       +1.0 ps                       -2.1 ps on 2 endpoints
Data slew, sign-off         12 / 21 / 32 pins over        none over
Skew at SS                  76.8 ps                       72.4 ps
Insertion at SS / TT / FF   486.9 / 384.1 / 328.4 ps      490.2 / 387.2 / 334.0 ps
Make up to the views        4 h 53 min 50 s               4 h 18 min 56 s
=========================== ============================= =============================

Run 045 restarts this build at the swap stage with faster capture registers (runs/045-faster-captures.rst).
