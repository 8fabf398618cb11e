=============================================
028 Scan chains ordered along the clock tree
=============================================

Run 028 tries the scan reorder of flow/scan_order.tcl on run 024's databases, stage by stage and outside make,
at 4 threads. Trial A reorders run 024's built tree (``7_cts.odb``, leaves of 40 registers within 50 um) and
runs only the global route stage. Trial B runs the clock tree stage with the reorder from run 024's
``6_repair.odb`` and then the global route stage, which is the flow as committed. Run 025 ran the same two
stages from the same database with the same scripts and no reorder (leaves of 30 within 35 um, 3 threads), so it
is trial B's reference. Trial A used flow/scan_order.tcl of commit b4ff922 and trial B that of 6702053, which
differ only in how a chain is traced. Run again with 6702053 on run 024's tree, the reorder wrote a chain list
identical to trial A's, byte for byte.

Cause
=====

Placement stitches every chain by location, before there is a clock tree. Neighbours on a chain then often hang
on different branches of the tree, and where the capture flop's clock arrives later than the launch flop's, the
short hop from QN to SI misses hold. In run 024 the global route stage met 2,849 hold endpoints at up to
-60.0 ps, nearly all SI pins, and the clock tree stage had met 6,293 before it.

Fix
===

Once the tree is built and balanced, ``order_scan_chains_by_leaf`` restitches the chains of each clock root.
The root's flops are split into as many strips of equal count as it has chains, by the x of their leaf's centre,
so that a leaf is cut only where a chain ends. Each strip is walked depth first down the tree, with the branches
below a net taken in order of where their flops' centre falls on a path up the strip's west half and down its
east half, and the flops of one leaf in the leaf's own serpentine. A chain keeps its number, root and ports. A hop
that stays keeps its pin and any hold buffers on it, and buffers that served only an old hop are removed. The
stage then traces every chain from its port and stops if the netlist does not follow the new order, and it
rewrites ``scan_chains.txt``.

The reorder prints one line for each chain and a total. The lengths are Manhattan distances from port to port
through the flop centres, not routed wire. From trial B:

.. code-block:: text

   scan chain 4 on clk_core  2750 flops,   4146.9 to  17994.7 um,   699 to  2489 hops within a leaf
   scan chain 7 on clk_cfg    569 flops,   1679.1 to   2023.3 um,   378 to   539 hops within a leaf
   scan chains by leaf: 19820 flops, 16576 SI pins moved, 39565.0 to 71772.5 um, 11434 to 18772 hops within a leaf, 6 buffers removed

Results
=======

Trial A
-------

On run 024's tree the reorder moved 16,426 SI pins and removed 7,398 buffers, the hold buffers that the tree
stage had put on the old hops. A session with the stage's estimated parasitics measured the clock latency of
every scan flop at SS and compared each pair of neighbours: hops whose capture clock is more than 10 ps later
than the launch clock fell from 1,094 to 68, and more than 30 ps from 79 to 5. That script was not kept. Global
routing then gave the figures below against run 024's own global route stage on the same tree.

.. code-block:: text

                                   run 024        trial A
   hold endpoints (RSZ-0046)          2849           1886
   hold buffers (RSZ-0032)             642            611
   worst hold endpoint at repair    -60.0 ps SI    -49.0 ps D
   hold_wns_fast, routed            -56.9 ps       -49.0 ps
   hold_tns_fast, routed           -21891 ps      -11975 ps
   hold_wns_fast, repaired            8.2 ps         7.6 ps
   setup_wns_slow, routed          -152.7 ps      -156.3 ps
   setup_tns_slow, routed          -60489 ps      -76098 ps
   setup_wns_slow, repaired         -43.8 ps       -55.8 ps
   setup_tns_slow, repaired         -9313 ps      -13105 ps
   cells_added                        3657           2120

The worst hold endpoint at the start of the hold repair is no longer a scan input. Setup is worse. The
reordered tree went into global routing without the tree stage's repair, which may explain part of that. The
worst path after repair (-55.8 ps) is a functional one in solver lane 0 whose launch and capture clocks come
from different arms of the tree (corner and west).

Trial B
-------

The tree stage with the reorder moved 16,576 SI pins and removed 6 buffers, since hold had not yet been
repaired. Its hold repair then met a third of run 025's endpoints and ended within the margin, where run 025
stopped at -20.0 ps with RSZ-0064. The stage reports compare as follows.

.. code-block:: text

                                   run 025        trial B
   7_cts hold endpoints (RSZ-0046)    6722           2394
   7_cts hold buffers (RSZ-0032)      1692            612
   7_cts setup_wns_slow              -37.2 ps       -37.2 ps
   7_cts setup_tns_slow              -1712 ps       -2276 ps
   7_cts hold_wns_fast               -18.3 ps         6.4 ps
   7_cts hold_buffers                13599           5433
   7_cts cells                      172050         163908
   7_cts cell_area                 24394.5        23805.0 um2
   8_groute hold endpoints            2655           1769
   8_groute hold buffers (RSZ-0032)   1011            309
   8_groute setup_wns_slow, routed  -123.8 ps      -102.4 ps
   8_groute setup_tns_slow, routed  -34580 ps      -40740 ps
   8_groute hold_wns_fast, routed    -50.7 ps       -51.8 ps
   8_groute hold_tns_fast, routed   -17640 ps      -15863 ps
   8_groute setup_wns_slow, repaired -39.6 ps       -44.0 ps
   8_groute setup_tns_slow, repaired -3328 ps       -7486 ps
   8_groute hold_wns_fast, repaired    4.5 ps         7.8 ps
   8_groute cells_added               3433           2291
   route demand after repair       1991179        2020731

The RSZ-0032 count is not the number of cells. Counted by name (``hold`` and a number) in the global route
databases, the hold buffers fall from 17,221 to 8,280 in trial A and from 16,878 to 7,573 in trial B, and the
instances from 183,738 to 174,454 in trial B. Route demand rises by 1.5 %, with no overflow in either run.

Hold is not gone from the scan inputs. The worst hold endpoint at trial B's global route is still an SI pin
(``u_solver.g_lane[1].u_lane.u_norm.base_q[2]``, -51.8 ps), and its launch flop was not traced. Setup after repair is 4.4 ps and 4.2 ns worse than run 025. Its worst path
runs from ``u_solver.g_lane[1].u_lane.tail`` (QN load 20.6 fF) to ``frame[107]``, the same kind of path as run
025's worst in lane 0 (17.7 fF). The longer SI wires now load the QN nets directly where hold buffers
used to stand between them, which may account for part of the loss. That was not traced.

Scan shift
----------

``make scan-shift`` ran on the global route database and chain list of each trial (``SCAN_DB`` set to
``8_groute.odb``, and ``BUILD`` to trial B's folder for trial B), with the earlier stages held by ``make -o``.
In both, the list first traced flop by flop in the database and every chain then shifted. From trial B:

.. code-block:: text

   chain trace: 8 chains in the database as listed
   chain 4 length  2750:   130 bits checked, 0 wrong, pass
   chain 7 length   569:  2311 bits checked, 0 wrong, pass
   SCAN PASS: 8 chains, 2879 shift cycles

With two neighbours of chain 0 swapped in trial A's list, the command failed before the simulation:

.. code-block:: text

   [ERROR FLW-0048] scan chain 0 differs from build/flow/scan_chains.txt at position 10: desc_data\[61\]$_DFFE_PP_ in the database, desc_data\[60\]$_DFFE_PP_ in the list
   SCAN FAIL: chain check or write_verilog failed, see build/flow/scan_shift/netlist.log

Trial B's globally routed database, coloured by unit, is ``028-scan-order.png``.

Not checked
===========

Neither trial was routed in detail, extracted or signed off, and shift-mode timing was not run. The scan wire
figures are Manhattan estimates. Hop lengths were read from run 024's final DEF placement with trial A's order:
chains 4 and 5 grow from 3.9 and 4.5 mm to 17.2 and 13.0 mm, with 162 and 119 hops over 20 um. These strips
had the fewest hops within one leaf before the reorder (699 and 1,013 of 2,750 in trial B), so their leaves
overlap most, but the long hops were not traced to their branches. Which of the remaining hold endpoints are
scan inputs was not counted. ``make check-floorplan`` on ``5_place.odb`` will now report the chain list as
different once the tree stage has run, because the list then describes the tree stage's order.
