=============================================
009 Solver registers kept apart
=============================================

Run 007 showed that flat synthesis merged the equal select registers of the solver's units, so one lane's
``tail`` reached the other lane's frame through 1,100 ps of buffers. Synthesis now sets ``keep`` on every
register of the solver before flattening, so each unit keeps its own selects, and the solver's few state
registers are left out of FSM recoding (FSM extraction crashed on the kept registers). The flow ran from
synthesis to the repair stage at 8 threads in a separate build folder. Setup at SS improved from -496.9 ps to
-439.4 ps.

.. code-block:: text

   cells              175208
   flops               19465
   [INFO RSZ-0038] Inserted 8740 buffers in 2292 nets.
   worst slack max -1202.98                   (after repair_design, run 007: -1250.14)
       final |      11 |    6066 |      873 |     61 |   525 |    +0.3% | -437.599 | ... | u_cov_accum.g_lane\[1\].product\[32\]$_DFF_P_/D
   setup_wns_slow               -439.4 ps

.. image:: 009-solver-registers-kept.png

The table compares the figures with run 007.

=====================  ================  ================
Figure                 Run 007           Run 009
=====================  ================  ================
synthesized cells      174,530           175,208
flops                  19,270            19,465
setup WNS, SS          -496.9 ps         -439.4 ps
setup TNS, SS          -1,327,721 ps     -1,024,067 ps
hold WNS, FF           -9.7 ps           -9.8 ps
cells after repair     185,691           185,484
cell area              26,003 um2        25,936 um2
SLVT share             2.9 %             3.2 %
=====================  ================  ================

Cause of what remains
=====================

The solver is no longer the worst. After ``repair_design`` the worst path starts at ``cov_accum``'s
``head_busy``, decodes the operand selects, buffers them through eight repeaters and then multiplies in the same
cycle, because ``cov_accum`` (and the smoother) select a multiplier's operands and multiply without a register
between. After setup repair the worst endpoints are ``cov_accum`` and smoother products. The next RTL change
registers their operands a cycle ahead, as the solver does.

.. code-block:: text

   Startpoint: u_cov_accum.head_busy$_SDFFE_PP0P_
    13    9.4   24.7   34.0  630.7 ^ load_slew3973/Y (BUFx6f_ASAP7_75t_L)
     6    4.2   32.5   51.5 1864.2 ^ _252736_/Y (XOR2x2_ASAP7_75t_L)
   Endpoint: u_cov_accum.g_lane[5].product[32]$_DFF_P_
                            -1203.0   slack (VIOLATED)      (after repair_design)

A first try that also asked ``repair_design`` for gain-based buffering stopped at once:

.. code-block:: text

   [WARNING RSZ-0149] -buffer_gain is deprecated
   [ERROR EST-0104] inconsistent parasitics state

Not checked
===========

Ideal clocks and placement parasitics. The bench was not run on this netlist, which changes only register
merging. Gain-based buffering of the wide select nets was not tried further.
