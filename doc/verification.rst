=============================
Cassiopeia-Pucch Verification
=============================

.. sectnum::

Approach
========

The Python reference model (``model/pucch_model``) follows the specification's arithmetic bit for bit and writes
the bench cases in ``tests/cases/``. The top-level testbench (``tb/pucch_demod_tb.sv``) was written from the
specification and the interface document, not from the RTL, and compares every LLR word and every report with
the cases, in order. Each RTL unit also has a unit testbench in ``tb/unit/`` that compares it with the model's
functions for that stage. Sign-off runs the top-level bench on the RTL with coverage and mutants.

``make unit`` builds the ten unit testbenches in Verilator and runs their 18 runs, with vectors written afresh by
the model, and CI runs it. A run passes only with exit status 0, ``BENCH PASS`` as its last line and no error or
warning line. The solver's testbench prints the measured latency, which ``make solver-latency`` holds to 72
cycles. The negative run of the DMRS generator (``+early_load``), which trips an RTL assertion on purpose, is
not in the list.

The project's own checks on the netlist are listed below.

=========================== ==========================================================================
Target                      Check
=========================== ==========================================================================
``make reset-four-state``   Icarus with four-state cell models on the synthesized netlist: both resets
                            at their minimum lengths, then the ten control outputs known in every
                            sampled cycle (``re_tready``, ``desc_tready``, ``llr_tvalid``,
                            ``llr_tlast``, ``rpt_tvalid`` and the AXI4-Lite handshakes)
``make scan-shift``         Icarus on the final netlist (``10_final.odb``): a pattern through each
                            of the eight chains, out after exactly the chain's length in the list
                            that the clock tree stage wrote, with the inversion of every SDFH
``make solver-latency``     The solver unit testbench's measured latency against 72 cycles
=========================== ==========================================================================

Bench runs
==========

The bench has the twelve runs listed below. Each ends in ``BENCH PASS``, and all of them together take under
one second of simulation in Verilator.

======================================= ===============================================================
Run                                     Covers
======================================= ===============================================================
``+test=basic``                         MRC and IRC, one and two symbols, 1 to 16 PRBs, start PRB 0 and
                                        the last legal ones, register access rules
``+test=workload``                      Back-to-back users: one-PRB users (DR-1), alternating 16 and 1
                                        PRBs (SR-2), 16-PRB IRC users (DR-10); prints the PRB rate
``+test=backpressure``, ``+seed=2``     Random output back-pressure and input gaps
``+test=reject``                        Rejected descriptors and length errors (DR-4); queue depth of 64
``+test=dr_cases``                      DR-2, DR-8 and DR-9
``+test=long_user``                     A 16-PRB user from idle (SR-1)
``+test=core_reset``                    clk_core reset alone in mid-traffic at 16 cycles (SR-3, RV-6)
``+test=cfg_reset``                     clk_cfg reset alone in mid-traffic at 8 cycles (SR-5)
``+test=both_reset``, ``+seed=2``       Both resets at their minimum lengths from a random start state
``+test=taps_resets``                   Each reset in each cycle of a taps write (DR-3, DR-5)
======================================= ===============================================================

The bench cannot set COMB_LANES, so ``scripts/lane_rates.sh`` builds a copy of it that passes the parameter
down and runs the workload at one, two and four lanes.

Model tests
===========

``model/tests`` checks what a bit-exact comparison cannot show. Under white noise, IRC and MRC agree within
0.3 dB in SINR and mean LLR magnitude with two symbols (DR-8). A flat channel at 13 dB reports an SINR within
0.8 dB of the truth (SR-4). Singular and saturated matrices clamp (DR-2). The solver's weights stay within the
accuracy stated in the specification against a floating-point solve. Each of these tests was seen to fail on a
deliberately wrong constant.

Mutants
=======

The mutant draw of the sign-off run on commit e04573d (``make ci-function``) caught 28 of 30 mutants over all
modules and 19 of 20 in control logic, with one and two more proved equivalent. Its three survivors are the first
three rows below. The fourth and fifth survived earlier draws (commit 1bc2353, and the solver RTL before its sums
were rewritten) and are kept, the fifth with the runs that tried to catch it. The same run covered 2,358 of 2,362
lines (99.8 %) and 982 of 1,010 branches (97.2 %). The sign-off run of run 017 caught 28 of 30 and 18 of 20, and
its four survivors are the first four rows. So did the draw of ``make ci-function`` on commit ac6386c, with the same
four survivors, covering 2,367 of 2,371 lines and 981 of 1,009 branches. The reasons below are arguments from the
RTL, not proofs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no output changes
   * - Descriptor FIFO write enable stuck at 1
     - The FIFO never holds 64 unread words in the RAM (three sit in its read stages), so the stray write only
       hits the free entry at the write pointer, which the real write overwrites before it is read. The mutant
       in that instance alone passed all twelve runs, including a full 64-entry fill.
   * - Taps memory clock inverted
     - Every input of the memory is held for the whole cycle, so the falling edge reads what the next rising edge
       would, and the result is used only in a pilot's first cycle, which a fetch never precedes by one cycle.
       Only timing analysis shows the half-cycle path.
   * - Combiner ``mac_1_valid`` reset to 1
     - The stray pulse carries the token issued during reset, whose group is not the last, so no result, LLR or
       report follows; the only other effect is that the datapath clock runs for about three cycles after
       reset, and every register on it is loaded only under a valid or overwritten before its next use.
   * - Smoother ``operands_known`` select for pilot 0 stuck at 0
     - Pilot 0 starts only after its taps row was fetched, which needs ``est_valid``, and ingest drops
       ``est_valid`` only on the handshake in pilot 2, so the dropped term is always 1 where it is read.
   * - Zero flag of lane 0's normalization unit stuck at 1
     - The flag is low only for an all-zero frame, where it gives the exponent -512 and the clamped weight
       shift. The weight frame is all zero only when the channel vector is, and then q is clamped to 63 by
       either select, so the flag output alone changes nothing at the solver's ports. With the flag register
       stuck, a zero list instead takes the exponent of a value below its frame's least significant bit.
       That exponent reaches the outputs only through the maxima that align the SINR terms and the weight
       frame, where it competes with a nonzero element's exponent and has not been seen to win. Lane 0 gets
       zero lists from the zero-padded one-beat stream of ``reject``, and in ``dr_cases`` from the zero y_3 of
       the noiseless IRC user and two users whose symbol 0 is all zero, pilots included. Both the flag register and
       the flag output alone were stuck at 1 in a copy of the RTL. Each passed all twelve runs and 4,000 PRBs
       of the solver unit testbench (vector seeds 1 and 7), which compares the weights, shift and SINR
       exactly.

Weaknesses
==========

- Equivalence of the final netlist to the RTL (the sign-off ``rtl`` check of run 017) proves every register,
  but 1,037 of 61,361 compare points, in combiner products, rest on 20,000 random cycles instead of a proof.
- The four-state reset simulation (``make reset-four-state``) runs on the synthesized netlist with zero-delay
  cells, so a flop behind a clock gate can race its gate. That can move the cycle in which a value is captured,
  not whether a reset value is known.
- The taps write interrupted by a clk_cfg reset is checked for its response only, because every row must be
  written again before the block can be enabled.
