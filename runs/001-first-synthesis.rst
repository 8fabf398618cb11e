=============================================
001 First synthesis of the full RTL
=============================================

The first synthesis of ``pucch_demod`` with every unit in place mapped to
189,131 cells, more than three times the planned 50,000.

.. code-block:: text

   cells              189131
   logic_cells        189129
   flops               18351
   slvt_share            0.9 %
   Chip area for module '\pucch_demod': 31944.901500
   Time spent: 55% 1x abc (670 sec), 31% 1x share (383 sec), ...

The standard cells take 23,590 um2 against about 7,000 um2 in the plan, so
the outline grows from a side of 195 um to 290.5 um at 53% (run 003). The
locked ceiling is 100,000 cells, and the size check allows 1.5 times that in
the synthesized netlist, so this netlist fails it by 39,000 logic cells.
Flops alone are 18,351 (5,350 um2).

Cause and fix
=============

Two findings changed the synthesis script before this run:

- In a synthesis of the RTL before the solver was merged, ABC's ``buffer``
  pass drove the ``op_second_term`` select of ``cov_accum`` (about 250 loads)
  through a chain of 25 buffers, and that path missed setup by 1,485 ps after
  placement. The ABC script of the flow (``flow/abc.script``) drops that pass,
  and ``repair_design`` builds buffer trees instead.
- ``share`` and the five ABC rounds took 18 minutes together, which leaves
  no room in the 20 minutes of CI. Run 002 measures the cost of leaving out
  ``share`` and three ABC rounds.

Not checked
===========

Setup after repair of this netlist against run 002's (run 004 repairs this
one only).
