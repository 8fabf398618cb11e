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

``make unit`` builds the ten unit testbenches in Verilator and runs their 19 runs, with vectors written afresh by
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
``+test=dr_cases``                      DR-2, DR-8 and DR-9, after ``reset_a`` traffic and a new setup
                                        written while idle
``+test=long_user``                     A 16-PRB user from idle (SR-1)
``+test=core_reset``                    clk_core reset alone at 16 cycles in four placements against
                                        transfers (SR-3, RV-6, RV-10)
``+test=cfg_reset``                     clk_cfg reset alone in mid-traffic at 8 cycles (SR-5), then a
                                        descriptor at each edge from N - 12 to N + 12 of the reset
``+test=both_reset``, ``+seed=2``       Both resets at their minimum lengths from a random start state
``+test=taps_resets``                   Each reset in each cycle of a taps write (DR-3, DR-5), then
                                        CTRL at each clk_cfg edge from N - 8 to N + 8 of a clk_cfg reset
                                        and TAPS[r] at N and N + 2
======================================= ===============================================================

Every clk_core reset that the bench applies is checked at the four stream ports, as counted in the Interface
document, section Resets at the ports. With n the first edge that samples ``rst_core_n`` low and m the first
that samples it high again, ``re_tready``, ``desc_tready``, ``llr_tvalid`` and ``rpt_tvalid`` must be low in
cycles n + 1 to m + 1, so that no transfer happens at edges n + 2 to m + 2, and ``desc_tready`` must be high in
cycle m + 2. A held LLR word or report may fall without a transfer only at edge n + 1. In every run a report may
rise at the earliest one edge after its user's last LLR word is taken. The RTL offers it two edges after.

``core_reset`` applies four resets of the minimum length. After each, ``reset_b`` is offered from cycle m + 1,
and its first descriptor must be taken at edge m + 3. The bench's model of the UCI decoder keeps the LLR packets
whose reports were transferred by edge n + 1 and drops every other LLR word, complete packet or not. The
placements and their outcomes on the RTL are listed below.

=========== =================================================== ====================================================
Placement   Reset placed                                        Outcome checked
=========== =================================================== ====================================================
1           Inside a user's RE stream with ``re_tready`` high,  Report 0 withdrawn at edge n + 1. No report kept,
            LLR words leaving and report 0 held                 two complete packets and 20 words dropped
2           Edge n takes user 2's ``llr_tlast`` word, and       User 2's report never offered. Two reports kept,
            edge n + 1 a descriptor                             user 2's packet (64 words) dropped, the descriptor
                                                                lost
3           As 2, with the ``llr_tlast`` word taken at edge     Either the report taken at edge n + 1 and kept, or
            n - 1                                               never offered and the packet dropped. The RTL does
                                                                the latter
4           Report 0 offered in cycle n and taken at edge       Report 0 and its packet kept, user 1's complete
            n + 1, user 1's packet complete                     packet (4 words) dropped
=========== =================================================== ====================================================

The port and placement checks were each seen to fail once. In throwaway copies of the RTL, ``report_out`` with
``report_closed`` on ``reset`` alone fails placements 1 and 3 (``rpt_tvalid`` high in cycle n + 1),
``desc_queue`` without ``reset`` in its room terms fails every run (``desc_tready`` high in cycle m + 1), and
``report_out`` with ``report_due`` never cleared fails placement 1 on the report offered after the reset. Bench
copies fail with the first descriptor expected at edge m + 4, with the withdrawal allowed at edge n instead of
n + 1, with the closed window one edge longer, with ``desc_tready`` expected high in cycle m + 1, with no packet
expected to drop in placement 2, and with a report required three edges after its last LLR word.

The clk_cfg reset window is checked at the end of ``cfg_reset`` and ``taps_resets``. N is the clk_core edge at
which a clk_cfg edge first samples ``rst_cfg_n`` low, and the port is low for the minimum 8 clk_cfg cycles, so
the Interface document's n and n + 1 are edges N and N + 2. Both runs use the single 2-PRB, two-symbol IRC user
of the cases ``window_a`` and ``window_b``, whose two setups change every LLR word and the report, and the block
starts on ``window_a`` (PIVOT_FLOOR 100,000, every LLR_SCALE 40, every RES_GAIN 500, all 32 taps rows). After
each reset every register must read its reset value. The bench waits for idle and 1,000 cycles more, writes the
other setup and enables the block, and no RE beat may be taken meanwhile. A user whose first RE beat was taken
before that wait must complete on the setup in force before the reset, and a user that waited is checked against
the setup written after it.

``cfg_reset`` has the descriptor taken at each edge from N - 12 to N + 12, with the block enabled and idle and
the RE beats offered at full rate. Once one descriptor has waited, no later one may start, and the loop must
reach both outcomes. ``taps_resets`` queues the user with the block disabled, then places a CTRL = 1 write with
AW and W at the same clk_cfg edge, from N - 8 to N + 8, and a TAPS[r] write at N and at N + 2 for a row that the
user reads. The master withdraws AW and W after that edge. Writes taken up to N - 4 must be answered OKAY, the one
at N - 2 may be answered or lost, and those at N and later must get no response and must not start the user.
The handshakes must happen at N and N + 2, and none may happen at N + 4 or later. The outcomes on the RTL of
d85e31d are listed below.

============================= ===================================================================================
Placement                     Outcome
============================= ===================================================================================
Descriptor at N - 12 to N - 2 Started on the setup before the reset, first RE beat at N - 6 to N + 4
Descriptor at N - 1 to N + 12 Waited, and ran on the setup written after the reset
CTRL at N - 8 to N - 2        OKAY, and the user started on the setup before the reset, first RE beat at N - 3 to
                              N + 3
CTRL at N to N + 8            No response, CTRL 0 after the reset, and the user waited
TAPS[20] at N and N + 2       No response, TAPS_LOADED 0 after the reset, and the user waited and ran on the rows
                              written again
============================= ===================================================================================

A copy of the bench that passes COMB_LANES = 4 down, made as ``make lanes`` makes its copies, passes both runs
with the same outcomes and the same edges of the first RE beats.

The bench cannot set COMB_LANES, so ``scripts/lane_rates.sh`` (``make lanes``) builds a copy of it that passes
the parameter down, and runs the workload and ``one_prb`` at one, two and four lanes. ``one_prb`` is not a
sign-off run. It sends 48 back-to-back one-PRB, two-symbol users and takes the rate as the spacing of the first
and the last users' last LLR words over 47 users. The script fails every figure above 72 cycles per PRB. The
results on commit 939f2af are listed below.

===== ============ =========== =====================
Lanes ``workload`` ``one_prb`` Result
===== ============ =========== =====================
1     71.87        88.49       ``one_prb`` fails
2     71.74        88.49       ``one_prb`` fails
4     71.67        88.49       ``one_prb`` fails
===== ============ =========== =====================

A one-PRB, two-symbol user holds its RE buffer slot for about 176 cycles against the 144 that two slots give
(specification, RE buffer port), so such a stream is set by the slot turnover and not by the solver, at every
lane count. The miss stands in ``signoff/pending`` as ``prb_rate_one_prb``.

The bench keeps its own model of the registers of the interface document, including RES_GAIN[0] to RES_GAIN[31]
at 0x180 to 0x1FC with their reset value of 4096, and every register check reads all 32 rows. ``basic`` expects
SLVERR from writes and reads of the former RES_SCALE words at 0x040 to 0x05C, of 0x200 and of sub-word RES_GAIN
addresses. It writes rows with bits above 15 set and reads back bits 15:0 alone, and a RES_GAIN write while the
block is enabled returns SLVERR and leaves the row unchanged. ``taps_resets`` gets SLVERR for a RES_GAIN write
while the block is disabled but busy. After every programming of a case, each RES_GAIN row must read back the
last value that the case's ``cfg.hex`` wrote to it, and the case must write all 32 rows. That check failed on a
copy of the cases with the RES_GAIN[31] line of ``basic`` removed, and on a copy of the bench that inverts bit 0
of ``cfg_rdata`` for 0x1F8. The ``dr_cases`` run first runs the traffic of ``reset_a``, then disables the block,
waits for idle and writes the setup of ``dr_cases``, whose bin 0 rows of RES_GAIN (0) differ from those of
``reset_a``. The run fails if both setups hold the same RES_GAIN values.

The RES_GAIN values of the committed cases are 4096 g, with g = (1 - t1)^2 + t0^2 + t2^2 from each row's taps,
except the four bin 0 rows of ``dr_cases``, which are 0 on purpose. ``model/gen_cases.py --check`` finds no
difference from the committed files.

Model tests
===========

``model/tests`` checks what a bit-exact comparison cannot show. Under white noise, IRC and MRC agree within
0.3 dB in SINR and mean LLR magnitude with two symbols (DR-8). A flat channel at 13 dB reports an SINR within
0.8 dB of the truth (SR-4). The loaded IRC diagonal is 2 sigma^2 within 5 % for one-PRB users, whose pilots all
use edge taps, and for users whose symbols fall in bins of different residual gain (RV-7,
``test_irc_loading.py``, which failed at 1.50 and 4.82 sigma^2 on the model before RV-7). Singular and saturated
matrices clamp (DR-2). The solver's weights stay within the
accuracy stated in the specification against a floating-point solve. Each of these tests was seen to fail on a
deliberately wrong constant.

Mutants
=======

The mutant draw of ``make ci-function`` on commit 939f2af caught 28 of 30 mutants over all modules and 18 of 20
in control logic, with one and two more proved equivalent and two set aside by rule. Its four survivors are the
first four rows below. The same run covered 2,413 of 2,418 lines (99.8 %) and 1,036 of 1,067 branches (97.1 %),
and all twelve bench runs passed, taking 46 s in the sign-off bench check, with 71.87 cycles per PRB. Before the
reset placements of ``core_reset`` the same draw left a fifth survivor, ``report_out``'s ``reset_early`` stuck at 0
(mutant 19), which ``core_reset`` now catches (see the end of this section). The fifth row below survived the
solver RTL before its sums were rewritten and is kept with the runs that tried to catch it. The reasons below are
arguments from the RTL, not proofs.

The draws of ``make ci-function`` and of sign-off on earlier commits are listed below, newest first.

==================== ======== ======== ================ ================ ========================================
Commit or run        All      Control  Lines            Branches         Survivors
==================== ======== ======== ================ ================ ========================================
939f2af              28 of 30 18 of 20 2,413 of 2,418   1,036 of 1,067   Rows 1 to 4
3fcb9d4, c473d25     28 of 30 18 of 20 2,416 of 2,421   1,015 of 1,046   Rows 1 to 4
22351a1              27 of 30 18 of 20 2,361 of 2,365   1,002 of 1,030   Rows 1 to 4 and ``report_out``'s
                                                                         ``reset_early`` stuck at 0
ac6386c              28 of 30 18 of 20 2,367 of 2,371   981 of 1,009     Rows 1 to 4
Run 017 (sign-off)   28 of 30 18 of 20                                   Rows 1 to 4
e04573d              28 of 30 19 of 20 2,358 of 2,362   982 of 1,010     Rows 1 to 3
==================== ======== ======== ================ ================ ========================================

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
     - The flag is low only after an all-zero frame, where it gives the exponent -512 and the clamped weight
       shift. With the flag register stuck, a zero frame instead takes the exponent of a leading one at bit -1,
       which reaches the outputs only through the maxima that align the SINR terms and the weight frame. With
       the flag output alone stuck, only the shift of an all-zero weight frame can change. Lane 0 gets zero
       frames from the zero-padded one-beat stream of ``reject``, and in ``dr_cases`` from the zero y_3 of the
       noiseless IRC user and two users whose symbol 0 is all zero, pilots included. Both forms were stuck at 1
       in a copy of the RTL, and each passed all twelve runs and 4,000 PRBs of the solver unit testbench
       (vector seeds 1 and 7), which compares the weights, shift and SINR exactly. The formal check below
       proves both forms equivalent for an all-zero channel vector, and the rest only in part.

Zero-flag formal check
----------------------

The mutant is checked in four parts, each a proof of its own, and it counts as decided only when every part
passes. ``scripts/prove_zero_flag.sh`` takes one part by name, and ``make prove-zero-flag`` runs the parts listed
in ``ZERO_FLAG_CHECKS``. The script mutates the copy named ``u_mutant`` in the Yosys netlist, and
``scripts/ungate_clocks.py`` turns every flop behind a clock gate into a load-enable flop on the root clock. That
is exact, because the gate's latch passes a rising edge only when the enable was high in the low phase before it.
A part passes only on a proof. A counterexample fails it, and so does a proof that is stopped after
``ZERO_FLAG_SECONDS`` (1,800 s unless set).

1. The normalization unit (``tb/formal/zero_flag_norm.sv``) is compared with its mutant in every cycle by ABC's
   ``pdr``. With the flag stuck at 1 the result and the amount never change. After an all-zero frame the unit
   as built gives the exponent -512 with the flag low, and the mutant raises the flag. In the register form it
   also gives the exponent base + amount, which is base - 17 (base - 15 with ``top_14``), the exponent of a
   leading one at bit -1. After any other frame both outputs agree.
2. The column (``tb/formal/zero_flag_column.sv``) is shown to write the bounds that part 3 assumes. The
   block exponent E is at least -16 from step 3, each s_k is at most 8 from steps 12, 23, 34 and 45, and each
   C_k is at least 2^15 from steps 13, 24, 35 and 46. Each holds its value to the end of the PRB, and the
   border exponent on ``border_exponent_next`` is at most 31 in step 49.
3. Lane 0 (``tb/formal/zero_flag_lane.sv``) is compared with a mutated copy on the same inputs. The column
   outputs are free in every cycle within the bounds of part 2. A PRB with an all-zero channel vector is one
   proof of the outputs. A PRB with a nonzero channel vector is proved in the 15 steps listed below, each of
   which assumes the relations of the steps before it and two residual conditions on the lane as built.
4. The residual conditions (``tb/formal/zero_flag_residual.sv``) are checked on the solver as built, with lane
   0 in its place:

   - W: the weight frame of step 57 is all zero only if the channel vector was all zero.
   - Y: if the y_3 frame of step 40 is all zero, then in step 49 the alpha term e_alpha + w - 18 is at least
     the mutant's w_3 term, e_v + s_2 + 2 s_3 - 81 + max(e_beta + w, -18).

Part 1 is a proof for every cycle. Parts 2 to 4 unroll one PRB in ABC (68 frames, 54 for the column), with
reset in cycle 0 and the start in cycle 1, and prove the unrolled network with ``iprove``. Steps 11 to 15 use
``dsat``, one SAT call without the sweep, because the sweep stalled on step 11. One PRB stands for every PRB
because each register without a reset starts from a free value, chosen independently in the two lane copies,
and ``lane-none`` (no mutation, channel free) proves that no lane register carries a value from one PRB into
the outputs of the next. The inputs are constrained as listed below, and every other input is free in every
cycle.

- Functional mode: scan_en is low.
- The channel row is valid in step 3, where the solver's read of cycle 1 returns it, and lane 0 is active.
- In part 3 the column outputs are free in every cycle, apart from the bounds of part 2 in the steps given
  there, so ``border_exponent`` is not tied to ``border_exponent_next``. That can only add counterexamples.
- The RTL's own assertions in solver.sv, which check its environment and latency, are left out.

An assumption of an unrolled proof constrains only the cycles up to the one that is checked, so W (cycle 57)
can serve steps 14 and 15 only, and Y (cycle 49) only the steps checked in cycle 49 or later. The relations name only exponents up to
step 10, because no exponent reaches a mantissa register before step 47, so the two copies compute the same
mantissas up to there. The steps of part 3 are listed below, with the cycle in which each is checked.

==== ===== ==========================================================================================
Step Cycle Relation between the copies
==== ===== ==========================================================================================
1    32    Equal vector exponent e_v, and -100 <= e_v <= 100
2    40    Equal exponent of x, or x all zero
3    45    Equal exponent after the first back step, or that vector all zero
4    49    Equal exponent of alpha, or alpha all zero
5    42    Equal exponent of y_3, or y_3 all zero
6    49    The frame of w_3 (y_3 C_3) is all zero only if y_3 is
7    51    Equal exponent of w_3, or w_3 all zero
8    51    Equal weight frame exponent, or alpha and w_3 all zero (case: alpha all zero)
9    51    As step 8 (case: alpha not all zero, y_3 frame all zero)
10   51    As step 8 (case: alpha and the y_3 frame not all zero)
11   50    Equal SINR common exponent and scale, and equal term shifts wherever a term is nonzero
12   63    Equal SINR
13   53    Equal output base, and equal lifts and drops wherever their operand is nonzero
14   57    Equal weight frame
15   63    Equal weights, shift and SINR
==== ===== ==========================================================================================

The results below are from commit c04c0d0, and from 51cdfdc for ``lane-none`` and ``lane-register-1`` (the
same miters). Each part was stopped after 300 s (``--seconds 300``) on one core of a shared machine.

========================== ========================================= ==========
Check                      Result                                    Time
========================== ========================================= ==========
``norm-register``          PASS, proved                              1 s
``norm-output``            PASS, proved                              0 s
``column``                 PASS, proved                              59 s
``lane-zero-register``     PASS, proved                              3 s
``lane-zero-output``       PASS, proved                              3 s
``lane-none``              PASS, proved                              4 s
``lane-register-1``        PASS, proved                              7 s
``lane-register-2`` to 11  PASS, proved                              8 to 100 s
``lane-register-12`` to 15 FAIL, undecided when stopped              300 s each
``lane-output``            FAIL, undecided when stopped              300 s
``residual-weight``        FAIL, undecided when stopped              300 s
``residual-last``          FAIL, undecided when stopped              300 s
========================== ========================================= ==========

Longer limits were tried on commit 8d8a472, whose solver RTL is that of cc42186, one part to a core at the lowest
priority beside a flow run (``--seconds`` as given). ``lane-register-13`` was proved in 5,067 s.
``lane-register-12``, ``lane-output`` and ``residual-weight`` stopped undecided after 7,200 s each, and
``lane-register-14`` and ``lane-register-15`` after 10,800 s each. A second run of ``lane-register-12`` with a
limit of 14,400 s was stopped undecided after 10,824 s. ``make
prove-zero-flag`` keeps its limit of 1,800 s a part, under which step 13 does not finish either.

Steps 2 to 11 took 8, 25, 29, 7, 83, 49, 56, 61, 100 and 26 s. The mutant is therefore proved equivalent for
an all-zero channel vector in both forms. For a nonzero channel vector the register form is proved up to the
aligned SINR terms and the weight frame exponent (steps 1 to 11), under W and Y, and the outputs themselves
(steps 12 to 15), the output form and both residual conditions are undecided. The flag register stuck at 0 is not
equivalent and shows that the checks can fail: ``norm-low`` and ``lane-low`` end in counterexamples in under a
minute each. A first version of the lane miter, whose output check was not held off during reset, failed in
frame 0. ``scripts/ungate_clocks.py`` was seen to fail on a netlist that still held memories, and on the unit's
netlist, which has no clock gate. The column part fails with a counterexample when its shift bound is lowered
to 7 (tried on a copy).

The single miter used before, of the solver as built and a copy of lane 0 over one PRB, stopped undecided after
5,400 s on the register form and 2,400 s on the output form (commit 51ff171).

The mutant with ``report_out``'s ``reset_early`` stuck at 0 keeps ``rpt_tvalid`` high in cycle n + 1 when a
report is held at edge n + 1 or loaded there. ``core_reset`` fails on it in placement 1, where report 0 is held
through the reset, and in placement 3, where user 2's report is loaded at edge n + 1 and taken at edge n + 2. The
backend unit testbench run ``+reset_at=3000`` raises ``reset_early`` one cycle ahead of ``reset`` in a cycle in
which an LLR word and a report are both held, and fails on this mutant and on the same mutant in ``llr_out``. The control testbench fails on ``desc_queue``'s ``reset_early`` removed from either term of
``desc_tready``.

Two unit testbench checks drive the stream units from ``reset_pipe`` with the port low for the minimum 16 cycles
(n = 1, m = 17 in the Interface document's terms). The control testbench offers a descriptor in every cycle and
checks ``desc_tready`` in cycles 0 to 21 (high in 0 and 1, low in 2 to 18, high from 19). It fails at cycle 18
when ``reset`` is dropped from ``desc_queue``'s ready term (RV-8). The backend run ``+reset_at=3000
+minimum_reset`` starts the reset with an LLR word and a report held and checks ``llr_tvalid`` and ``rpt_tvalid``
in cycles 0 to 18, and fails at cycle 2 when ``reset_early`` is dropped from ``llr_out``.

Weaknesses
==========

- Equivalence of the final netlist to the RTL (the sign-off ``rtl`` check of run 017) proves every register,
  but 1,037 of 61,361 compare points, in combiner products, rest on 20,000 random cycles instead of a proof.
- The four-state reset simulation (``make reset-four-state``) runs on the synthesized netlist with zero-delay
  cells, so a flop behind a clock gate can race its gate. That can move the cycle in which a value is captured,
  not whether a reset value is known.
- The ingest testbench ties ``reset_early`` to ``reset`` and checks the ports from the third reset cycle, so the
  early clear of ``re_tready`` is checked only by the top-level ``core_reset`` run, whose first placement resets
  while ``re_tready`` is high. No placement makes sure that an LLR word is held at edge n + 1. In placement 2
  ``llr_tready`` is low in cycle n, so a word offered then must be withdrawn, but the run does not check that
  one is offered.
- With ``reset`` dropped from the closing term of ``llr_out`` or ``report_out``, leaving ``reset_early`` alone,
  every backend run still passes, because the unit's own reset clears the words behind the valid register, so
  nothing is offered in cycle m + 1 either way. ``re_tready`` is checked cycle by cycle at the minimum reset
  length only by the top-level bench's port check, not by a unit testbench.
- The ``workload`` run checks the PRB rate over the whole case only. Its back-to-back one-PRB, two-symbol users
  take about 89 cycles each, and the 16-PRB users bring the mean to 71.87. ``make lanes`` measures such users
  alone (``one_prb``, 88.49 cycles per PRB at every lane count), outside sign-off.
- The RTL offers a report two edges after its user's last LLR word is taken, one edge later than the
  specification's earliest, so no run sees a report rise at edge n + 1 after a last word taken at edge n.
- The synthesized netlist keeps up to three cells between a stream input and its registers, against one gate in
  the RTL (run 027).
- The zero-flag formal check decides neither stuck-at-1 form for a nonzero channel vector. Steps 12, 14 and 15
  of the lane, the output form and the residual conditions W and Y stopped undecided (after 300 s each, steps
  12, 14 and 15, the output form and W again after 7,200 to 10,824 s), and only step 13 was proved with a longer
  limit, so the claims
  that the weight frame is all zero only for an all-zero channel vector, and that alpha outweighs the mutant's
  w_3 term when y_3 is zero, still rest on the argument and the bench. The lane part takes the column outputs as
  free within proved bounds, and the check covers functional mode only.
- The assertions that kept copies equal their originals (ingest's ``skid_select``, the solver lanes' ``tail_q``
  and ``tail_first_q``) are held off only while ``reset`` is high. With a random initial state they can fire in
  the cycles before the first reset, because each copy starts from a value of its own, and this was seen for the
  skid copies.
- The taps write interrupted by a clk_cfg reset is checked for its response only, because every row must be
  written again before the block can be enabled. This holds for the TAPS[r] writes at edges N and N + 2 of
  ``taps_resets`` too. The bench cannot see the taps memory, and the user that follows reads the row written
  again, so a write that reached the memory at N would pass. The ``cfg_regs`` unit
  testbench sees the taps write port. There a CTRL = 1, PIVOT_FLOOR or TAPS[r] write whose handshakes complete
  at the first or the second clk_cfg edge of a reset must get no response, must not enable the block, must not
  reach the configuration copy and must not request or write a taps row.
- The clk_cfg window runs accept either outcome at every edge, started before the reset or waiting, because the
  documents give no latency from a descriptor or a CTRL write to the start of a user. A user counts as started
  when an RE beat is taken before the block is enabled again.
- Every case programs the same RES_GAIN values, except the four bin 0 rows of ``dr_cases``. So only those rows
  are seen to change between users, in the ``dr_cases`` run, whose traffic after ``reset_a`` fails when rows 0 to
  2 keep the values of ``reset_a`` (tried on a copy of the cases). Every other row is seen to change only from the
  reset value to the programmed one.
