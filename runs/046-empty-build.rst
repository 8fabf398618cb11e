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

The views equalled those committed, so make went on into sign-off at 09:46:21 without a stop. The sign-off
and the own checks had not ended when this record was first written.

Not run
=======

The sign-off's result and the own checks are still to be read.
