=============================================
003 First floorplan and placement
=============================================

The netlist of run 001 was taken through floorplan, power grid, taps and
placement. The outline came out at 290.52 um square with the northeast
quarter cut away, and every floorplan check passed.

.. code-block:: text

   outline: side 290.52 um, core 60810 um2, cells 23765 um2, macros 8355 um2, utilization 52.8 %
   16 macros are legal
   check_setup is clean
   supplies are connected
   worst slack max -22544.12

   PASS  utilization          52.8 % of 60810 um2 (target 53.0 +- 1.0)
   PASS  notch                0 objects inside []
   N/A   scan_chains          no scan flops yet: scan is inserted in a later stage, so the 8 chains are not checked
   SIGNOFF PARTIAL pucch_demod (not signed off): 5 passed

.. image:: 003-first-placement.png

The slack is that of a netlist without buffers, because ABC no longer
buffers (run 001) and placement does not repair; run 004 repairs it.

The stage times were as follows.

=====================  ========
Stage                  Time
=====================  ========
floorplan              32 s
pdn                    6 s
taps                   2 s
place                  288 s
early sign-off         194 s
=====================  ========

Tool behaviour met
==================

- ``place_pins`` stops on the L-shaped die as soon as a pin has a region
  constraint: ``vector::_M_range_check: __n (which is 12010) >= this->size()
  (which is 12010)``. The floorplan script places every pin itself, spread
  evenly on the tracks of its edge stretch.
- ``global_placement`` left 10 cells inside the notch in an earlier run,
  despite the placement blockage there, so the place stage legalizes before
  any check reads the database.
- ``check_power_grid`` takes 32 s a net here, so only the place and repair
  stages run it; the earlier stages count supply pins.

Gate checks seen to fail
========================

Each gate was shown to fail once on a copy of this design's inputs or
databases (under ``build/flow/faults``).

==============================  ==============================================  ====================================
Gate                            Bad input                                       Result
==============================  ==============================================  ====================================
name that matches nothing       ``re_tvalidx`` in a copy of func.sdc            FLW-0002, STA-0366 port not found
unconstrained endpoint          LLR output delays removed                       FLW-0003, 66 unconstrained endpoints
illegal macro                   two covariance columns turned R90               FLW-0011, orientation and overlaps
unconnected supply              one cell's VDD pin disconnected                 FLW-0004, 1 VDD pins are unconnected
grid not reaching the SRAMs     power grid without the macro grid               PSM-0039 on all 16 macros, PSM-0069
floorplan check                 ``re_tdata[0]`` moved south, bank 2 mirrored    FAIL pin_sides, FAIL macros
==============================  ==============================================  ====================================

Not checked
===========

The scan chain check waits for scan insertion. The RE banks hang from the
notch edge as planned for a 195 um outline; at 290 um a 50 um strip stays
below them, and their place should be revisited once the netlist size settles.
