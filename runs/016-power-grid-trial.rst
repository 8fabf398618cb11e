=============================================
016 Power grid trial
=============================================

Run 011 failed static IR drop with 5.74 % on VDD and 4.98 % on VSS against 3 %. Its sign-off IR log puts the
lowest voltages at the covariance banks, at the macro nodes, and the lowest cell at a clock buffer between them.

.. code-block:: text

   Worstcase IR drop: 4.02e-02 V
   Percentage drop  : 5.74 %
   u_cov_store.g_bank\[3\].u_ram.u_macro,VDD,M1,106.4560,199.6800,0.659790
   clkbuf_leaf_31_u_solver.clk_regs,VDD,M1,92.8260,169.8300,0.674870

Two causes were read from the grid. A register file is 8.36 um wide and its supply pins are M4 stripes across
it, so the core's M5 straps at a 5.4 um pitch fed each bank through one or two straps 0.12 um wide. Above M6,
the M7, M8 and M9 straps stood at 21.6 um, so current ran up to 10.8 um along M6 and M7 to the nearest strap.

The trial rebuilt the grid on run 012's placement (``5_place.odb``) in four versions and ran
``analyze_power_grid`` on VDD at SS, with the sign-off run's layer resistances, the specification's SRAM power
per macro and 126 mW of cell power (run 011's figure) spread over the cells by area. The spread power has no
activity hot spots, so the figures compare the grids and are lower than a sign-off run's.

The table gives the worst VDD drop of each version.

==============================================================  ==========  ================
Grid                                                            Worst drop  Average drop
==============================================================  ==========  ================
Run 011 grid                                                    2.78 %      6.56 mV
M5 straps at 1.08 um over each macro                            2.33 %      6.47 mV
and M7, M8, M9 at 10.8 um                                       1.03 %      1.98 mV
and M5, M6 at 2.7 um                                            0.52 %      1.07 mV
==============================================================  ==========  ================

The third version went into ``flow/pdn.tcl`` (7591b71). With the old grid the banks were the worst nodes; with
their own straps they are not. The fourth version halves the drop again but takes twice the M5 and M6 tracks,
which carry signals and the clock, so it was not taken.

Not checked
===========

The trial grid was not routed or checked for DRC here. Run 017, the full run on it, routed with 0 violations,
passed DRC and the grid check, and dropped 1.26 % on VDD and 1.31 % on VSS at sign-off. VSS was not analysed in
the trial. The trial script was a scratch file and is not in the repository.
