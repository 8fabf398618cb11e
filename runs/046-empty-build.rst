=============================================
046 Full run of release 1.2's design from an empty build
=============================================

Run 046 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` of 4caced1 from an empty build in a fresh clone,
started at 04:06:51. Its design, flow and constraints are those of release 1.2, whose pass came from run 043's
build restarted at the swap stage (run 045). The run shows whether that pass reproduces without the restart.
Beside it ran the release run of run 045's database on eleven cores until 06:14, run 047's placement repair on
two cores at nice 19 until 07:43, and two short OpenSTA sessions on run 045's database, so the stage times up to
global routing are longer than they would be alone.

Stages
======

The figures are the flow's own reports, on estimated parasitics up to global routing and on the flow's
extraction after detailed routing.

====================== ======== ======== ============= ============= ===========================================
Stage                  Minutes  Run 043  Setup WNS     Setup TNS     Notes
====================== ======== ======== ============= ============= ===========================================
Synthesis              4.5      3.6                                  151,056 cells
Floorplan to scan      1.0      0.7
Placement              9.2      5.6
Placement repair       140.7    99.3     -5.4 ps       -13.8 ps      as run 043
Clock tree             22.7     15.1     -12.9 ps      -152.9 ps     as run 043
Global route           32.8     23.7     -15.9 ps      -1,029.2 ps   as run 043, 470 cells added
Detailed route         56.3     50.4                                 0 violations, 0 antenna nets
ECO repair             10.2     7.0      0.0 ps        0.0 ps        extracted -34.6 ps, 712 cells, as run 043
ECO route              39.9     33.1                                 DRT-1231 on run 043's pin, retry clean
Threshold swap         10.9     9.6      1.7 ps        0.0 ps        as run 045, 2 faster captures
Finish and GDS         4.3      4.3
Views for sign-off     7.0      6.7                                  equal to the committed views
====================== ======== ======== ============= ============= ===========================================

Make ran 5 h 39 min 28 s up to the views, against 4 h 18 min 56 s in run 043. Every stage's report equals run
043's, and the swap stage's equals run 045's, so the flow repeats exactly at 14 threads.

Sign-off
========

The views equalled those committed, so make went on into sign-off at 09:46:21 without a stop. The sign-off took
87.5 minutes, with the own checks beside it, and make ended at 11:14:10, 7 h 7 min 19 s after its start:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3038 s
   PASS  ir           2 of 2 items passed, 4918 s
   PASS  routing      6 of 6 items passed, 5249 s
   SIGNOFF PASS pucch_demod: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup at SS is met by 1.7 ps and hold by 25.3 ps at SS and 7.7 ps at FF. Lines 99.80% and branches 97.13% are
covered, 28 of 30 and 18 of 20 mutants are caught, and the IR drop is 1.26% on VDD and 1.31% on VSS. The run's
--record wrote runs/signoff.csv exactly as run 045's had written it. The own checks, on the final database:

.. code-block:: text

   corner SS:  PASS core_skew 72.4 ps   PASS core_cfg_skew 61.8 ps   FAIL insertion 490.2 ps
   corner FF:  PASS core_skew 48.7 ps   PASS core_cfg_skew 39.1 ps   PASS insertion 334.0 ps
   corner TT:  PASS core_skew 53.9 ps   PASS core_cfg_skew 39.6 ps   FAIL insertion 387.2 ps
   PASS  hold_area_share    1.85 %   limit  10.0 %   (6246 hold buffers, 455.3 of 24,597.6 um2)
   PASS  slvt_cell_share    8.14 %   limit  32.0 %   (13,737 of 168,833 cells)
   SCAN PASS: 8 chains, 2945 shift cycles
   RESET PASS
   solver latency: 63 cycles, limit 72, pass
   FLOORPLAN CHECK PASS
   sign-off failed:  clock-report

The three clock reports equal run 045's byte for byte. The views check passed as well. So one ``make signoff``
from an empty build of one commit gives SIGNOFF PASS, and every own check passes except the insertion delay,
which stays in the pending list after four tree designs (specification, Clock tree).

Not run
=======

The run is not a measurement of run time alone: the release run and run 047 ran beside it up to 07:43, and its
stages from placement to global routing took 38 to 64 % longer than run 043's. Make from an empty build took 7 h 7 min here,
and about 5 h 55 min alone by runs 043 and 045, so the five hours of the closure are missed. No release run
(``--release``) read this database; release 1.2's release run read run 045's, whose views and clock reports are
the same.
