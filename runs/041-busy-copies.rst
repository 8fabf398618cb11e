=============================================
041 Busy copies, to global route
=============================================

Run 041 is ``make groute THREADS=12`` of 0e42d8c from an empty build in a fresh clone, started at 16:41:48. It
judges two changes at global route before a full run: the configuration shadow's thirteen registered copies
of the busy flag (d96520a), which replace the NOR of the context flags on the shadow's load enables, and the
split of wide clock leaves (0e42d8c). Synthesis, floorplan and scan had run once from 16:33 on d96520a, whose
RTL is the same, before make was stopped to take in 0e42d8c, and the restart reused them.

Beside it ran the ECO restart's probes of run 040 (runs/040-eco-restart.rst), two placement repair probes
at two and four threads (below), `make ci-function`, a local CI run and, on two cores, RTL work on another
branch. The stage minutes are therefore longer than on a quiet machine.

Stages
======

The figures are the flow's own reports on estimated parasitics. Run 039 ran the same stages on the RTL before
d96520a.

====================== ============ ====================== ======================
Stage                  Minutes      Run 041 WNS / TNS      Run 039 WNS / TNS
====================== ============ ====================== ======================
Synthesis              2.8          151,521 cells          151,056 cells
Placement              4.6
Placement repair       95.2         -35.8 / -532.3 ps      -5.4 / -13.8 ps
Clock tree             18.3         -82.0 / -5,683.1 ps    -12.9 / -152.9 ps
Global route           28.5         -33.8 / -2,413.6 ps    -24.8 / -1,463.4 ps
====================== ============ ====================== ======================

Placement repair started from -492.8 ps on 3,862 endpoints (run 039: -670.3 ps on 4,836). Its worst endpoints
at the end were two of the new copies:

.. code-block:: text

       final |      27 |    5980 |      928 |     97 |   405 |    +0.4% |  -31.193 |    -7554.7 |    -7903.2 |    596 | core_busy_copy\[4\]$_DFF_P_/D
       final |       1 |    1798 |        9 |      0 |    52 |    +0.0% |  -22.954 |    -1058.0 |     -195.6 |      9 | core_busy_copy\[7\]$_DFF_P_/D

The copies are loaded with the OR of the context flags' next value, so their D input carries the start
decision: ``u_desc_queue.skid_valid[0]`` through the descriptor handshake, the start condition and the
context table's next value, 1,172 ps on the estimated wires before repair. The placer put each copy
beside the group of shadow registers that it loads, so that decision then had to cross the die to thirteen
places (three wire buffers, 200 ps, on the way to ``core_busy_copy[4]`` before repair). With the NOR, the
same decision ended at the four context flags beside it, and the long wires came a cycle later. After the tree
the worst path was elsewhere (``u_report_out.sinr_sum[81]``, -81.9 ps), because the new RTL placed differently
from run 039's. Global routing had no overflow and ended at -33.8 ps on the same endpoint, again from
``u_desc_queue.skid_valid[0]``, where run 039 ended at -24.8 ps.

The copies made the stages worse than run 039's at placement repair and at the tree, so main reverted them
(21a1608). They stay on branch idle-copies. Copies loaded from the NOR a cycle late would keep the start
decision local; the shadow would then load one cycle longer after a user starts and resume one cycle later
after the last report, which is harmless only while the configuration cannot change in those cycles. Branch
late-copies (7ec99fd) holds such copies, with assertions for those cycles; it has not been through a flow.

Wide leaves
===========

On this placement the tree stage split 20 leaves, where run 039's placement gave two. Only one of them had
more than 17 registers (31 registers over 69.3 um); the others were gated combiner and solver branches of 4 to
17 registers over 55.6 to 87.4 um. Run 039 met the clock-pin slew limit on such small leaves (a leaf of 7
registers over 58.7 um), so the split now also needs 20 registers or more (settings, clock tree). The tree
stage with that rule, run on its own on run 039's placement, split only the 30-register leaf and gave run 039's
figures: -12.9 / -152.9 ps and 5,585 hold buffers.

Placement repair time
=====================

Placement repair is the longest stage, and the closure asks that it repair the worst endpoints and leave the
rest to the later stages. Two probes measured its parts by timestamps in a copy of flow/repair.tcl:

- On run 039's placement at two threads, the design repair took 13.7 minutes, the pass over all violating
  endpoints 73.7 minutes (-670.3 to -51.4 ps, 4,836 to 809 endpoints) and the pass on the worst endpoint 17.1
  minutes (to -0.25 ps). The stage ended at -5.4 / -13.8 ps, the figures of run 039 at fourteen threads.
- On run 041's placement at four threads, the pass on the worst endpoint alone, with 100 passes as in the
  ECO, took 21.9 minutes and left -240.5 ps on 2,823 endpoints (from -492.8 ps on 3,862). The probe was
  stopped there.

The pass over all endpoints fixes the bulk of the violations, which the later stages' 20-pass repairs could
not take over, so it stays. The stage remains the main part of the run-time miss.

Next steps
==========

- The full run of main (0e42d8c's tree, the ECO changes of d0c5115 and 9208e65, the swap stage's hold check
  of 11bcef9, and run 039's RTL) from an empty build.
- Judge branch late-copies at placement repair against run 039's -5.4 ps. Run 042, ``make repair THREADS=12``
  of 7ec99fd from an empty build, started at 19:11 and was stopped in placement repair before the session
  ended; after the design repair it stood at -540.3 ps on 3,985 endpoints (worst ``u_desc_queue.ram_count[6]``),
  against -670.3 ps on 4,836 for run 039 and -492.8 ps on 3,862 for run 041.
