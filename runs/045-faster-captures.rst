=============================================
045 Faster capture registers, from the swap stage
=============================================

Run 045 restarts run 043's build at the swap stage with 9d22425, in a fresh clone holding a copy of run 043's
build/flow and build/views, by ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from 00:38. Make was stopped
when sign-off began (01:04:28) and started again at 01:08, since the views equalled those committed in
c28f4a0.

Cause and fix
=============

Run 043's swap stage left -2.1 ps at SS on ``cfg_res_gain[228]`` and -1.9 ps on ``cfg_res_gain[212]``. The
stage's flavour swaps (``repair_timing -sequence vt_swap``) change the cells of a failing path but never its
capture register, and both registers were of L flavour. A probe on run 043's swapped database swapped each to
SL and read +1.7 and +1.8 ps with hold unchanged. The swap stage now does this for every failing endpoint
register of L or R flavour, on the terms of the later clocks, and also asks that each register input whose hold
it shortens, its own and those its outputs reach through buffers and inverters, keep its shift-mode hold beyond
the loss by 5 ps.

.. code-block:: text

   faster capture cfg_res_gain\[228\]$_DFFE_PN_ SDFHx1_ASAP7_75t_SL: end -2.1 to 1.7, worst -2.1 to -1.9,
     total -4.0 to -1.9, hold 25.3/7.7 to 25.3/7.7, least shift hold left 12.0 on 3 inputs: kept
   faster capture cfg_res_gain\[212\]$_DFFE_PN_ SDFHx1_ASAP7_75t_SL: end -1.9 to 1.8, worst -1.9 to 1.7,
     total -1.9 to 0.0, hold 25.3/7.7 to 25.3/7.7, least shift hold left 12.5 on 3 inputs: kept

The swap stage took 12 min beside run 043's sign-off. Its report:

.. code-block:: text

                               routed      swapped
   setup_wns_slow                  -44.5          1.7
   setup_tns_slow                -2752.5          0.0
   hold_wns_slow                    25.3         25.3
   hold_wns_fast                     7.7          7.7
   later_clock_leaves                  1
   faster_captures                     2

Sign-off
========

The sign-off run started at 01:08 beside run 043's. The sign-off read the pending list of 9d22425, which still
held the electrical and clocks rows. The clone was moved to ad2d53c, which removes the electrical row, at about
01:55, before the electrical check reported, but the check still named the row, so the list is read when the run
starts:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3269 s
         fail pending/*: nothing fails under the pending row pucch_demod:electrical: remove the row
   PASS  slack        36 of 36 items passed, 3292 s

Setup at SS is met by 1.7 ps in the functional mode, and hold by 25.3 ps at SS and 7.7 ps at FF (read from the
run's setup and hold reports). Size, structure, design, bench, coverage, equivalence, placement, mutants,
gatesim, grid, RTL, power, crossings, IR drop, LVS, parasitics, corners and DRC passed. The clocks check, the
summary line and the own checks had not reported when this record was written. The run's verdict must be FAIL,
because the electrical row and, by run 043's result, the clocks row name nothing that fails. Both rows are
removed on main (ad2d53c, 0c2523b), and the next step is a sign-off of this database with that pending list.

The final database, cells coloured by unit (``make picture``):

.. image:: 045-units.png

Sign-off with the corrected pending list
========================================

That sign-off was stopped at 02:12, the clone was moved to 17b6bfc (pending list without the clocks and
electrical rows, no flow change), and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` started again at 02:13
on the same database. Its checks as they reported:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2827 s
   PASS  slack        36 of 36 items passed, 2835 s
   PASS  clocks       13 of 13 items passed, 4649 s
   PASS  sdc          22 of 22 items passed, 4649 s

Every other check passed as well, and the summary line is:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5196 s
   SIGNOFF PASS pucch_demod: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks passed (views, cell shares, SCAN PASS, RESET PASS, solver latency 63 cycles, final check) except
the clock report, whose insertion delay misses at SS and TT (490.2 and 387.2 ps), so make ended with
``sign-off failed:  clock-report``. The run's figures are in runs/signoff.csv.

Release run
===========

``signoff run signoff/pucch_demod.toml --release`` read the same database from 04:09 on 27 December, in the same
clone moved to 4caced1 (run records and README only since 17b6bfc), on eleven cores beside run 046. A release run
takes every check and also compares the run's figures with runs/signoff.csv, which holds this run's --record:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7544 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pucch_demod: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone holds no copy of the lock, so ``lock`` had nothing to compare, as in CI. The project's own checks were
not run again for the release. Their results above stand, with the insertion-delay miss.

Not run
=======

No ``make signoff`` from an empty build has run on 9d22425 or later, so this pass rests on a restart at the swap
stage. The faster-capture rule has acted on two endpoints only.
