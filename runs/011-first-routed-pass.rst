=============================================
011 First routed pass and full sign-off run
=============================================

Run 011 is ``make signoff THREADS=8`` from a clean checkout of commit 2170269 (the RTL of run 009), in a folder
of its own. Its global-route stage was stopped after 12 minutes of setup repair without one finished pass, and the
run went on from that stage at commit 12e7f6d, which repairs only the worst setup paths there, as the clock-tree
stage does. The stages before it were not run again, since their inputs were unchanged. Every later stage ran
from that commit: detailed route, fill, GDS, views, ``signoff run`` in full and the project's own checks.

.. code-block:: text

   7_cts.txt     setup_wns_slow -466.8 ps   hold_wns_slow 10.3 ps   hold_wns_fast 7.0 ps   cells 199297
   8_groute.txt  Total  9402561  2313343  24.60%  0 / 0 / 0          (usage, no overflow)
                 setup_wns_slow  -516.3 ps routed   -492.1 ps repaired
                 hold_wns_fast    -62.7 ps routed     -1.1 ps repaired
   9_route.log   [INFO DRT-0199]   Number of violations = 52723.   (iteration 0)
                 [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
                 [INFO DRT-0267] cpu time = 05:07:14, elapsed time = 00:41:59, peak = 25415.38 (MB)
   9_route.txt   drc_violations 0, antenna_nets 0, unrouted_nets 0
   10_final.log  [INFO DPL-0001] Placed 778894 filler instances.
   10_gds.log    gds_merge: build/flow/10_final.gds, 228 cells, 3258097 instances in pucch_demod

.. image:: 011-first-routed-pass.png

Sign-off
========

The sign-off run on the extracted layout gave the results below (``build/signoff/full``).

.. code-block:: text

   PASS  design, bench, coverage, equiv, mutants, gatesim, placement, parasitics, corners, lvs
   OPEN  size         1.7521e+05 cells (at most 1.5e+05)
   FAIL  structure    3 constant outputs not listed: cfg_bresp[0], cfg_rresp[0], rpt_tdata[15]
   FAIL  rtl          32 of 19599 registers' next states differ from the RTL: u_solver.g_lane[0].u_lane.mantissa[1][0] ...
   FAIL  crossings    936 crossings with no [[crossing]] entry: core_idle_status (clk_core) to ... (clk_cfg)
   FAIL  electrical   slew/func/SS: 16196 pins over; worst scan_enable_buffer_3_800/A 10.91 ns (at most 0.32)
   FAIL  ir           drop/VDD: 5.7443 % (at most 3), 40.2 mV at u_cov_store.g_bank[3].u_ram.u_macro (106.456, 199.68)
                      drop/VSS: 4.9769 % (at most 3), 34.8 mV at u_cov_store.g_bank[7].u_ram.u_macro (139.18, 199.68)
                      note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 14
   FAIL  clocks       slew/func/TT: 242.01 ps (at most 60), 570 of 19465 pins over; port_skew/func/SS/clk_core:
                      0.070404 ns (at most 0.050863) at u_cov_accum.queue[59]
   PASS  grid, power, macros, drc, sdc, constrained, exceptions
   OPEN  slack        setup/func/SS: -0.49777 ns, u_solver.g_lane[0].u_lane.reset$_DFF_P_/QN to
                      u_solver.u_clock_gate.u_cell/ENA; 7438 of 40416 endpoints miss
                      hold/func/FF: -0.012603 ns, re_wr_data[55]$_DFFE_PP_/QN to
                      u_re_buffer.g_bank[2].u_ram.u_macro/wd_in[55]; 258 of 40416 endpoints miss

Causes and fixes
================

- Setup is the known miss of this RTL. Its worst path starts at the single reset flop, which the later RTL
  replaces by a copy for each unit (run 012).
- Constant outputs: the AXI4-Lite slave answers only OKAY and SLVERR, and report bit 15 is reserved. They are now
  listed under ``[[allow]]`` with that reason.
- Crossings: clk_core and clk_cfg are synchronous and phase-aligned, which the configuration now declares with
  ``related_clocks``. A run of ``--only crossings,structure`` on this layout with both changes passed both checks.
- Electrical: the 606 scan-enable buffers hang on the ``scan_en`` port's net without a tree, because the SDC's
  case analysis holds ``scan_en`` at 0 and design repair leaves a constant net alone. At TT and FF the count is
  about 712 pins, nearly all on that net; at SS the flops' SE pins behind those buffers add to it.
- rtl: the differing registers are the lane's ``mantissa``, which the RTL of run 012 no longer has. The cause was
  not analysed on this RTL.
- IR drop peaks at covariance banks 3 and 7 in the north arm (y = 199.7 um). Why the grid is short there was
  not analysed.
- Clock slew at TT exceeds 60 ps on 570 clock pins of the tree before the per-arm trunk; runs 012 and 014 did
  not measure clock slew.
- Hold at FF misses by 12.6 ps at SRAM data inputs after extraction, where global-route parasitics had shown
  -1.1 ps. The ECO stage (``flow/eco.tcl``) repairs on the extracted layout; it was first run on a copy of this
  run's routed database (run 013).

Not checked
===========

The sign-off run's routing check and the project's own checks (clock report, cell shares, scan shift, four-state
reset, solver latency, final check) had not finished when this record was written. The SRAM views are typical-only, so the timing figures
that involve them are estimates.
