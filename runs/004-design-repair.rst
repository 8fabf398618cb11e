=============================================
004 Repair of the first placement
=============================================

The repair stage took the placement of run 003 through ``repair_design``,
setup repair over both corners and detailed placement in 30 minutes. Setup
at SS ends at -1,267.5 ps, with ideal clocks and placement parasitics.

.. code-block:: text

   [INFO RSZ-0038] Inserted 12450 buffers in 3030 nets.
   [INFO RSZ-0094] Found 8830 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4919 instances: 568 up, 0 up match, 0 down, 4351 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Startpoint: u_solver.cycle[1]$_SDFFE_PP0P_
   Endpoint: u_solver.u_column.frame[37]$_SDFFCE_PN0P_
                               -1267.5   slack (VIOLATED)

The table gives the figures before and after setup repair.

=====================  ================  ================
Figure                 After design      After setup
                       repair            repair
=====================  ================  ================
setup WNS, SS          -2,631 ps         -1,267.5 ps
setup TNS, SS          -6,201,792 ps     -3,560,904 ps
hold WNS, FF           -15.7 ps          -15.7 ps
hold WNS, SS                             -5.5 ps
cells                                    202,228
cell area                                26,428 um2
SLVT share                               3.0 %
=====================  ================  ================

Cause
=====

After design repair the 40 worst endpoints were ``frame`` registers of the
solver lanes and column. The worst path starts at the solver's schedule
counter (``u_solver.cycle``) and spends 2.0 ns in the buffer tree of its
decode, which reaches the ``frame`` multiplexers of every lane, before 1.4 ns
of logic.

.. code-block:: text

   8 107 107 v u_solver.cycle[0]$_SDFFE_PP0P_/QN
   47 117 866 ^ wire10857/Y
   5 53 2181 ^ _236338_/Y
   1 13 3459 v _236751_/Y

Setup repair halved the miss but cannot close it. The fix belongs in the RTL:
the selects that the counter decodes must be registered, one copy per lane,
so that no path carries both the fan-out and the datapath.

Not checked
===========

Hold is not repaired before the clock tree; the FF miss is at the
descriptor FIFO's write data (50 ps of hold in its view).
