============================
Cassiopeia-Pucch Integration
============================

.. sectnum::

``pucch_demod`` is delivered as one hard ASAP7 block with an L-shaped outline, 16 SRAM macros and two
synchronous clocks (``clk_core`` at 983.04 MHz and ``clk_cfg`` at 491.52 MHz). It sits beside the PUSCH channel
estimator, whose SRAM column fills the notch of the L.

The clock and scan figures come from run 053, the layout of the current RTL and flow from an empty build, and
from the views that it built from its final database. The other figures come from run 039 (1fdce53) or from the
run that a section names, with the same outline, grid and abstract. ``views/`` holds run 039's abstract, which
runs 043, 046, 050 and 053 rebuilt unchanged, and run 053's timing models. Release 1.2 carries run 043's models.
The clock report misses the insertion-delay limit at SS and TT, and the open items are listed at the end. Every
SRAM view of the kit is typical-only, so every timing, clock and power figure that rests on the macros is an
estimate.

Outline
=======

The outline is the square bounding box with its northeast quarter removed. The notch is left for the PUSCH
channel estimator's SRAM column, and its two edges carry no pins. The origin is the southwest corner.

The outline was frozen with the RTL at a side of 280.26 um. Run 039's final database has that side (its die area
and die polygon), and so has its abstract (``SIZE 280.26 BY 280.26``). The figures of the L are listed below.

==================== ==============================
Figure               Run 039
==================== ==============================
Bounding box         280.26 x 280.26 um
Corners of the L     (0, 0), (280.26, 0),
                     (280.26, 140.13),
                     (140.13, 140.13),
                     (140.13, 280.26), (0, 280.26)
Notch                (140.13, 140.13) to
                     (280.26, 280.26)
Area of the L        58,909 um2
Core inset           2.16 um
==================== ==============================

The abstract (``pucch_demod.lef``) is drawn below from run 035's views, and runs 038 and 039 built the same file.
Obstructions (grey) cover the L on every layer and nothing in the notch. The supply pins are the M9 straps
(yellow), the signal pins are on M4 at the west and east edges (red) and on M5 at the south edge (blue).

.. image:: abstract.png
   :width: 320

LEF cannot give a macro a rectilinear outline that this kit reads. ``SIZE`` is always the bounding box, and the
OVERLAP layer that LEF uses for rectilinear blocks is commented out in the kit's technology LEF. An ``OBS`` on
OVERLAP then makes OpenROAD's LEF reader warn ``ODB-0176 undefined layer (OVERLAP)`` and drop the obstructions with
it (in a test, the macro came back with none). The abstract therefore gives the L by its obstructions alone.

Run 038's ``make views`` read the abstract back into OpenROAD and KLayout (``build/flow/abstract_check.txt``, both
checks passed). In OpenROAD the macro is a 280.26 um square whose obstructions cover exactly the L (58,909.3 um2)
on M1 to M9 and stay out of the notch on all 20 obstructed layers. It has 459 signal pins (131 on M4 at the west
edge, 133 on M4 at the east edge and 195 on M5 at the south edge) and 51 supply shapes on M9, the same as the final
database. KLayout reads the same outline, 510 of 510 pin shapes and 461 labels, and draws the square as the
outline. A parent that places a macro in the notch must therefore place it by script as fixed, because a placer
that sees only the box will not use the notch. In a parent of run 024's abstract and one ``fakeram_256x128`` placed
as FIRM at (160, 160) um in the notch, OpenROAD's ``check_placement`` reported nothing, and
``initialize_floorplan`` counted the block at its full box (79,648 um2 of instance area for the two). Global and
detailed routing of such a parent were not tried.

Pins
====

Every signal pin lies on the outer edges of the L, on the layer that the floorplan gave its edge, and the
abstract holds exactly the pins and shapes of the final database. The RE input is on the west edge of the north
arm, the LLR and report streams on the east edge below the notch, and the clocks, resets, descriptors, test ports
and AXI4-Lite on the south edge, in that order from the west.

.. include:: integration_pins.rst

The functions of the ports are given in the Cassiopeia-Pucch Interface document, section Ports.

Clocks
======

Clock entry
-----------

``clk_core`` and ``clk_cfg`` enter on M5 at the west end of the south edge. A root multiplexer behind each pin
selects ``scan_clk`` when ``test_mode`` is high. From the entry the trees reach every flop and SRAM clock pin of
both arms, so the parent's tree must end at the two pins and nowhere else.

``clk_cfg`` must be ``clk_core`` divided by two at the parent, from the same source and with its rising edges
aligned to every other rising edge of ``clk_core`` at the block's pins. Every transfer between the two clocks is
a timed synchronous path and there are no synchronizers. The parent's SDC should therefore define ``clk_cfg`` as a
generated clock of ``clk_core``'s source (``-divide_by 2``), so that the paths between the clocks stay timed.
The skew that the parent allows between the two pins adds to the block's own ``clk_core`` to ``clk_cfg`` skew
below.

Insertion delay
---------------

The latencies from each clock pin to the clock pins of the registers and SRAMs are listed below at the three
corners, read from run 053's final database with its extracted parasitics (``make views``, per-pin reports
``pucch_demod_clock_ss.txt``, ``_ff`` and ``_tt``). The SRAM macros model no internal clock delay, so their figures are the delay to the macro's pin.

====== ====================== ====================== =========== ===========
Corner clk_core min, mean,    clk_cfg min, mean,     clk_core    clk_core to
       max (ps)               max (ps)               skew (ps)   clk_cfg (ps)
====== ====================== ====================== =========== ===========
SS     397.4, 425.6, 470.6    443.6, 453.9, 465.7    73.1        68.2
FF     267.5, 286.9, 333.9    285.7, 295.6, 303.8    66.4        48.2
TT     313.1, 335.2, 380.5    341.7, 351.6, 360.9    67.4        47.8
====== ====================== ====================== =========== ===========

The ``clk_core`` figures cover 19,745 clock pins of flops and SRAMs, and the ``clk_cfg`` figures 953 flops. The
specification's limits are 80 ps of skew and 350 ps of insertion delay. Run 053 meets the skew limit at the three
corners and the insertion limit at FF, and misses the insertion limit at SS and TT. The latest pin at every corner
is a register of the combiner's RE stage (``u_combiner.g_entry[9].entry[26]``), and the earliest an ingest
register.

The port budgets count from the mean arrival at the block's registers. The parent's registers that exchange
data with the block must therefore be balanced to the mean ``clk_core`` latency of the corner at which the path is
timed, and the parent's ``clk_cfg`` registers to the mean ``clk_cfg`` latency.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low and synchronous to their own clocks. Each passes two register
stages before use. The cycles in which the ports are held, the transfers that can still happen and the first
transfer after a reset are specified in the Interface document, section Resets at the ports. With ``rst_core_n``
low in cycles 0 to 15, the stream ports are held low in cycles 2 to 18 and the first descriptor is taken at edge 20.
Either reset may be asserted alone.

The minimum lengths below are those of the specification, section Clocks, resets and modes.

================ ================ ==================================================================
Reset            Minimum length   Ports held while it is in effect
================ ================ ==================================================================
``rst_core_n``   16 ``clk_core``  ``re_tready``, ``desc_tready``, ``llr_tvalid`` and ``rpt_tvalid`` low;
                 cycles           STATUS bit 2 set; TAPS[r] writes refused as below
``rst_cfg_n``    8 ``clk_cfg``    ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
                 cycles           ``cfg_rvalid`` low
================ ================ ==================================================================

Transfers accepted at the first two edges that sample a reset port low are lost with the rest of the state, so
the senders must treat them as not delivered. For a ``clk_core`` reset the parent must act in this order:

1. The RE demapper and the uplink scheduler drop every transfer that has not completed, including the beats and
   descriptors accepted at the first two edges that sample ``rst_core_n`` low. Every descriptor whose report has
   not arrived is lost.
2. The UCI decoder discards every LLR packet whose report has not arrived, complete or not, since the reset can
   drop the report of a complete packet.
3. After the reset ends, the scheduler sends the descriptors again. The first RE beat after the reset belongs to
   the first descriptor accepted after it, so the RE demapper starts with that user's stream.

A ``clk_core`` reset keeps the registers. A TAPS[r] write that meets it returns OKAY exactly when its row was
written and SLVERR when it was refused, by the edges that the Interface document gives in section Registers. The
configuration master must repeat a refused write after the reset.

For a ``clk_cfg`` reset the AXI4-Lite master drops every channel handshake that the reset cuts off, since a
cut-off handshake is lost and a withdrawn taps write is not written. The registers return to their reset values
(the block disabled, no taps rows loaded), so the master must write the configuration and the taps again and then
enable the block. Users in flight complete with the configuration they started with, and queued descriptors wait
until the block is enabled again.

Port budgets and registers
==========================

Each port is timed against the external delay below, counted from the mean clock arrival at the block's
registers, with 30 ps of setup and 8 ps of hold uncertainty. The block was timed with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, so the parent's drivers must be no weaker and its loads
no heavier.

========================= =========== =============== ============ ===========================
Interface                 Clock       External delay  Edge         Remaining in the block
========================= =========== =============== ============ ===========================
RE input (``re_*``)       clk_core    410 ps          west         577 ps
Descriptors (``desc_*``)  clk_core    550 ps          south        437 ps
LLR output (``llr_*``)    clk_core    410 ps          east         577 ps
Reports (``rpt_*``)       clk_core    510 ps          east         477 ps
AXI4-Lite (``cfg_*``)     clk_cfg     1,020 ps        south        984.5 ps
``rst_core_n``            clk_core    510 ps          south        477 ps
``rst_cfg_n``             clk_cfg     1,020 ps        south        984.5 ps
Other ports, ``func``     clk_core    510 ps          south        477 ps
Every port, ``shift``     scan_clk    3.0 ns          south        6.97 ns
========================= =========== =============== ============ ===========================

The remaining time is the period less the external delay and the setup uncertainty. The same figure applies
to inputs and outputs, and the minimum external delay is zero.

The specification fixes these budgets but does not yet name the registers behind each port or give their
depth.

**Port register depths: open.** The table of the registers behind each port and their depths is added here
with the port registers.

Scan
====

The block has eight scan chains, seven over the ``clk_core`` flops and one over the ``clk_cfg`` flops. They are
stitched after global placement and stitched again along the clock tree's leaves at the end of the tree build, so
that neighbours in a chain share a leaf or the nearest branch. Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1
at 100 MHz on ``scan_clk``. In shift the root multiplexers pass ``scan_clk`` to both trees, the clock gates are open
and the SRAM enables are held off. Every scan port is timed against ``scan_clk`` with the 3.0 ns budget above.

The chains below are traced in run 053's final database, from each ``scan_in`` through the scan flops and any
buffers to its ``scan_out`` (``pucch_demod_scan_chains.txt`` of ``make views``, which also lists the order of every
chain). The order is the one that the tree stage wrote. The scan flops (SDFH) have only an inverted output, so a
chain with an odd number of flops and inverters returns the complement of the bit shifted in.

======= ================ ================= ========== ======== ===========
Chain   Input            Output            Clock      Length   Inverting
======= ================ ================= ========== ======== ===========
0       ``scan_in[0]``   ``scan_out[0]``   clk_core      2,816 no
1       ``scan_in[1]``   ``scan_out[1]``   clk_core      2,817 yes
2       ``scan_in[2]``   ``scan_out[2]``   clk_core      2,817 yes
3       ``scan_in[3]``   ``scan_out[3]``   clk_core      2,817 yes
4       ``scan_in[4]``   ``scan_out[4]``   clk_core      2,817 yes
5       ``scan_in[5]``   ``scan_out[5]``   clk_core      2,817 yes
6       ``scan_in[6]``   ``scan_out[6]``   clk_core      2,817 yes
7       ``scan_in[7]``   ``scan_out[7]``   clk_cfg         953 yes
======= ================ ================= ========== ======== ===========

The chains hold all 20,671 flops of run 053's netlist. Runs 039, 045, 046 and 050 had chains of the same lengths.

Every chain was shifted in simulation on the netlist of run 053's final database (``make scan-shift`` beside
its sign-off, 2,945 shift cycles). Every bit that reached a ``scan_out`` was as expected, 129 or 130 bits on
each ``clk_core`` chain and 1,993 on the ``clk_cfg`` chain.

Power
=====

VDD and VSS are supplied through the M9 straps listed in section Pins, 1.6 um wide at a 10.8 um pitch and
alternating, over both arms. The grid below them uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7,
M8 and M9 straps at 10.8 um. Each SRAM has its own M5 straps over its M4 supply pins. M8 and M9 carry power only.

The static drop below is that of run 038's sign-off run, computed with ideal supplies at every M9 pin shape and
the power of the ``workload`` bench at TT (189 mW in total, with the SRAMs modeled at 8 mW per 256x128, 3 mW per
64x64 and 128x64 and 1 mW per 32x46 macro). The activity comes from a run without cell delays, so glitch power is
left out, and the figures are estimates because the SRAM power is assumed.

====== ======= ======= ============================================ ======================
Rail   Drop    Drop    Worst point                                  Share of the 3% limit
====== ======= ======= ============================================ ======================
VDD    1.26%   8.80 mV ``u_cov_store.g_bank[3].u_ram.u_macro``      42%
                       at (101.06, 195.36)
VSS    1.31%   9.14 mV ``u_cov_store.g_bank[5].u_ram.u_macro``      44%
                       at (113.42, 195.36)
====== ======= ======= ============================================ ======================

The drops of the parent's grid and of the block add. With the 3% limit of the specification taken as the limit of
the whole path, the parent's grid may drop at most 1.74% on VDD and 1.69% on VSS up to the block's M9 pins (run
038). The block draws about 270 mA at 0.7 V on the ``workload`` bench (run 038).

Views
=====

``make views`` builds the views below into ``build/views`` from the final database of the flow
(``build/flow/10_final.odb``, with its DEF, netlist and GDS). Each text view names its generator and source in its
first lines, and ``build/views/MANIFEST`` lists every view with its generator, source, size and checksum, the
commit and the checksum of the database, and the checks that passed.

=============================== =================================================================================
View                            Contents
=============================== =================================================================================
``pucch_demod.gds``             Routed GDS, merged with the kit's standard cells
``pucch_demod.v``               Scan-inserted netlist of the final database, without fill and tap cells
``pucch_demod_scan_chains.txt`` Scan ports, clock, length and order of each chain, traced in the final database
``pucch_demod.lef``             Abstract of the L with its pins, supply pins and obstructions
``pucch_demod_abstract.png``    Picture of the abstract, as drawn in section Outline
``pucch_demod.spef``            Parasitics extracted from the routed database
``pucch_demod_func.sdc``        Functional mode at the boundary
``pucch_demod_shift.sdc``       Shift mode at the boundary
``pucch_demod_slow.lib``        Timing model, functional mode at SS
``pucch_demod_fast.lib``        Timing model, functional mode at FF
``pucch_demod_clock_*.txt``     Clock latency at every flop and SRAM clock pin at SS, FF and TT, figures first
=============================== =================================================================================

``make views`` reads the abstract back into OpenROAD against the database (pins, layers, shapes, supply pins and
obstructions) and into KLayout (outline, obstructions, pin shapes and labels). It reads each boundary SDC back
on the routed database and requires the worst setup and hold slacks of its source at SS and FF. It fails when
any of these checks fails.

The limits of the views are these.

* The boundary SDC files are those of the block's sign-off, with the register nearest the mean clock arrival
  written in as the reference pin of each port budget. They apply to the block's netlist with its SPEF. With the
  Liberty models the reference pins do not exist, and the parent times the ports from its own SDC.
* The Liberty models cover the functional mode only, at SS and FF. They are written from the routed database
  with its extracted parasitics, one corner a session, and without the input driving cell, which the parent's
  netlist supplies. They include the block's clock insertion delay in their clock arcs. There is no TT model and
  no shift-mode model.
* Every SRAM view is typical-only and the sign-off adds 10% of OCV on the macros, so figures that rest on the
  SRAMs (the timing models, clock latencies at SRAM pins and the power and IR figures) are estimates.
* The netlist has no supply pins.

SRAMs in the GDS
================

The kit has no layout for its SRAM macros. The GDS holds, for each of the four macro masters, an empty cell of the
macro's name (no shapes and no child cells), placed at every instance of the DEF: 4 ``fakeram_256x128``, 9
``fakeregfile_64x64`` (8 covariance banks and the descriptor FIFO), 2 ``fakeregfile_128x64`` and 1
``fakeram_32x46``. The macros' LEF obstructions and pins are not in the GDS. Over each macro's area the GDS holds
only the block's own wiring and grid on M4 to M9 with their vias. Over the first RE bank, for example, run 038's
GDS holds 3,662 M4, 4,075 M5 and 1,229 M6 shapes and 6,790 V4 vias (``build/flow/gds_macros.txt`` of ``make
views``). The SRAM layout must be supplied by cell name at the chip level. ``make views`` checks this on every
build (``scripts/gds_macros.py``), and the check fails when a macro cell holds anything or is placed a different
number of times than in the DEF.

Open items
==========

The items below are open in run 053 (commit 62416d0, SIGNOFF FAIL on ``clocks``) or since. Each gives its figure and the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Figure
   * - Insertion delay
     - 470.6 and 380.5 ps at SS and TT against 350 ps, and 333.9 ps at FF (run 053, routed, estimate). Every tree so
       far has missed the limit at SS and TT
   * - Clock-pin slew
     - 45 register clock pins on seven leaves of the combiner's entry branches over 60 ps at TT, 83.1 ps at worst
       (run 053, sign-off ``clocks``)
   * - PRB rate
     - 48 back-to-back one-PRB, two-symbol users take 88.98 cycles per PRB at COMB_LANES 1, 2 and 4 against 72,
       because each user holds its RE buffer slot for about 176 cycles (``make lanes``, 1bf8946). Repeating users
       of 1, 1, 1 and 16 PRBs take 95.11, 94.11 and 94.11 cycles per PRB at COMB_LANES 1, 2 and 4 (``make lanes``
       with the two cases added, in a copy not kept). The mixed workload run gives 71.94
   * - Size
     - 151,324 cells after synthesis (runs 048 and 053) against the requirements'
       estimate of about 50,000. The
       specification corrects it to about 150,000
