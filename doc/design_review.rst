==============================
Cassiopeia-Pucch Design Review
==============================

.. sectnum::

Method
======

The architecture plan was reviewed against the requirements before design work began. The reviewers had no part
in the plan and worked concrete cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. A second review of the
plan followed, with cases worked by hand and nothing run. Each finding below is a case that fails on the plan as
it stood, with the fix now in the specification and the test or run that covers it.

Findings
========

The first review's findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One combiner lane with back-to-back one-PRB, two-symbol users: slot turnaround 171 cycles against 144 for two slots, 79.5 cycles per PRB with early release of one bank
     - serious
     - Slot rows are released as the combiner reads them, PRB by PRB, at any lane count (the stage register of the plan was replaced by SR-1 and SR-2's fixes)
     - Not met for a stream of one-PRB users alone. Bench run ``workload`` checks only the mean of a mixed stream, in which 18 one-PRB users are followed by 16-PRB users (71.87 cycles per PRB at COMB_LANES 1). ``make lanes`` run ``one_prb``, 48 back-to-back one-PRB, two-symbol users, gives 88.49 cycles per PRB at COMB_LANES 1, 2 and 4 and fails, listed in ``signoff/pending`` as ``prb_rate_one_prb``
   * - DR-2
     - A zero-noise MRC user gives a zero diagonal, and a full-scale interferer wraps a 32-bit diagonal: the matrix is not positive definite
     - serious
     - Products shifted and sums saturated in ``cov_accum``; pivots clamped to PIVOT_FLOOR and the PRB flagged
     - Bench run ``dr_cases`` against the model; model tests of both cases
   * - DR-3
     - A taps write caught by a reset hangs AXI4-Lite or writes the wrong row
     - serious
     - Level request with stable address and data, level B acknowledge; SLVERR while clk_core is in reset; a withdrawn request is not written
     - Bench run ``taps_resets``: each reset, alone and together, in every cycle of a taps write, then an access right after
   * - DR-4
     - A rejected descriptor hands its RE stream to the next user; start PRB 270 with 16 PRBs passed every field check
     - serious
     - A rejected user's stream is drained up to ``re_tlast``; start PRB plus PRB count above 275 is rejected
     - Bench run ``reject``
   * - DR-5
     - Taps used before they are loaded, or changed in the middle of a user
     - minor
     - Taps written only while disabled and idle; a loaded mask, and enabling with an unloaded row returns SLVERR
     - Bench run ``taps_resets``
   * - DR-6
     - Two columns of four covariance banks are 112 um tall against a 97.5 um arm
     - serious
     - Four columns of two as two facing pairs with 12 um channels
     - Floorplan run and the CI floorplan check
   * - DR-7
     - Hold buffers at 2,171 SRAM inputs reach about 11% of the cell area
     - minor
     - ``wmask_in`` tied high; SRAM clock pins on the leaf buffers of their driving registers; hold buffers a line of the area budget
     - Hold-buffer share script after the first clock tree
   * - DR-8
     - IRC and MRC scaled differently, so SINR read 8 dB lower in IRC and one LLR scale could not serve both
     - serious
     - The residual sum is normalized by N and the taps' residual gain before loading; MRC uses the same loaded form
     - Model test (white noise, MRC against IRC) and bench run ``dr_cases``
   * - DR-9
     - Three users in flight with two slots of context: a user is reported under a later user's tag and scale
     - serious
     - Context and report sums in a four-entry table by sequence number, freed when the report leaves
     - Bench runs ``dr_cases`` and ``workload``
   * - DR-10
     - ``cov_accum`` first on the covariance read port gives the solver another user's covariance as its channel
     - serious
     - The solver's reads (two, and five from run 012) are granted in consecutive cycles ahead of ``cov_accum``
     - RTL latency assertion; bench run ``workload`` (back-to-back 16-PRB IRC)


The second review's findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A 16-PRB two-symbol user from idle: ingest keeps the symbol-1 bank busy until cycle 384, so PRB 0's stage copy waits while PRB 1's weights replace PRB 0's
     - serious
     - The combiner reads the RE banks directly, ahead of ingest's writes; the solver starts a PRB only with a combiner weight-buffer credit
     - Bench run ``long_user``
   * - SR-2
     - Alternating 16-PRB and 1-PRB users leave the solver idle for 160 cycles in 1,282, or 75.4 cycles per PRB
     - serious
     - RE rows are released PRB by PRB, so the next user of a slot is written behind the combiner's reads
     - Bench run ``workload`` (alternating mix)
   * - SR-3
     - After a clk_core reset in mid-stream the demapper's remaining beats pair every later user with another user's data
     - serious
     - The specification requires the demapper and the scheduler to discard pending transfers when ``rst_core_n`` is asserted
     - Bench run ``core_reset``
   * - SR-4
     - The reported SINR is 3 dB low, because the loaded matrix is twice the noise covariance under white noise
     - minor
     - The SINR is 2 z^H z / 16, which undoes the loading under white noise
     - Model test against a known channel and noise level
   * - SR-5
     - Disable and idle are undefined for queued descriptors, so a clk_cfg reset can hang the block
     - serious
     - Disable stops new users and keeps the queue; idle means no started user remains
     - Bench runs ``cfg_reset`` and ``taps_resets``


The changed specification was reviewed again in the same way, and its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - One-PRB, two-symbol users at one combiner lane: without the stage, a PRB's rows are freed only after 64 cycles of multiply-accumulates, so a slot turns over in 165 cycles for two PRBs (82.5 cycles per PRB)
     - serious
     - A 16-RE stage is copied two REs per cycle and the PRB released when the copy ends; copying overlaps combining
     - Combiner unit bench with ingest's claim wait at COMB_LANES 1, 2 and 4. Bench run ``workload`` meets 72 only as the mean of a mixed stream. ``make lanes`` run ``one_prb`` shows that back-to-back one-PRB, two-symbol users still take 88.49 cycles per PRB at every lane count, because a slot turns over in about 176 cycles against 144, so the fix is not sufficient there (``prb_rate_one_prb`` in ``signoff/pending``)
   * - RV-2
     - CTRL.enable was held with the rest of the configuration while any user is started, so a busy block could not be disabled, and a clk_cfg reset did not stop queued users
     - serious
     - CTRL.enable reaches clk_core through one register every cycle
     - Bench runs ``cfg_reset`` and ``taps_resets``
   * - RV-3
     - Per-PRB metrics overflowed their ports: one PRB's energy reaches 2^19 and the two symbols' SINR sum needs 17 bits
     - serious
     - met_energy is 20 bits and met_sinr 17 bits
     - Combiner and report unit benches at full-scale metrics
   * - RV-4
     - The DMRS generator's rate was unspecified: a bit-serial advance to start PRB 273 takes about 7,600 cycles per user
     - serious
     - Jump-ahead by constant GF(2) matrices, nine conditional steps for start_prb
     - dmrs_gen unit bench at start PRB 259 and 274; bench run ``basic``
   * - RV-5
     - Read literally, a one-symbol user's PRB is never released, since release waited for both symbols
     - minor
     - Release follows every symbol of the user
     - Bench runs ``basic`` and ``workload`` (one-symbol users)
   * - RV-6
     - After a clk_core reset in mid-user, the UCI decoder joins the cut-off partial packet to the next user's words
     - minor
     - The decoder must drop a partial packet cut off by the reset
     - Bench run ``core_reset``
   * - RV-7
     - IRC divided the residual sum by N g, with g the gain of the interior taps of symbol 0's bin, but edge pilots use other taps and the two symbols can fall in bins of other gains. Under white noise the loaded diagonal was 1.50 sigma^2 instead of 2 for one-PRB, two-symbol users at 13.5 dB, and 4.82 sigma^2 for users whose symbols fell in bins with g = 0.100 and 2/3, whose mean \|LLR\| was 2.3 dB below MRC on the same streams
     - serious
     - RES_GAIN holds g for each taps row, and ``cov_accum`` divides the sum by G, the sum of g over the pilots of both symbols, with a divider of two bits per cycle that keeps the PRB rate
     - Model test ``test_irc_loading.py`` (2 sigma^2 within 5 %); ``cov_accum`` and ``cfg_regs`` unit benches; the twelve bench runs on the regenerated cases, which pass only once the bench's register model has RES_GAIN (see the Verification document, Bench runs)
   * - RV-8
     - Read as clearing on ``reset_early`` alone, the ``desc_tready`` register leaves reset in cycle 17 of a minimum-length reset (port low in cycles 0 to 15) while ``desc_queue`` is still in reset, so ``desc_tready`` is high in cycle 18, the first cycle after the reset, and a descriptor is taken at edge 19 instead of 20
     - minor
     - The ready and valid registers of the four stream ports load zero while either reset stage is asserted. The RTL already did so in ``desc_queue``, ingest, ``llr_out`` and ``report_out``, and the Resets section now states it
     - ``control_tb`` phase minimum reset (``desc_tready`` in cycles 0 to 21 through ``reset_pipe``, which fails at cycle 18 with ``reset`` dropped from the ready term); ``backend_tb`` run ``+reset_at=3000 +minimum_reset`` (``llr_tvalid`` and ``rpt_tvalid`` in cycles 0 to 18)
   * - RV-9
     - The reset edges could be counted from the third edge after the port is first sampled low (edge 3 or 4) or two edges after release (edge 18 or 19), so the first cycle after a reset was cycle 18 or 19
     - minor
     - Counted once from n, the first edge that samples the port low, and m, the first that samples it high again (n = 1 and m = 17 at the minimum length): transfers can still happen at edges n and n + 1, a valid output can be withdrawn at edge n + 1, the stream ports are low in cycles n + 1 to m + 1 and cycle m + 1 is the first after the reset
     - The two unit-bench checks of RV-8, at n = 1 and m = 17
   * - RV-10
     - A user's ``llr_tlast`` word is taken at edge n and its report would rise at edge n + 1, but the reset clears it. The decoder, told to drop only packets without ``llr_tlast``, keeps a complete packet without a report and pairs packets and reports off by one after the reset
     - serious
     - A clk_core reset drops every report not transferred by edge n + 1, the decoder discards every LLR packet whose report has not arrived, and the first LLR word after the reset belongs to the first descriptor accepted after it that is not rejected
     - Bench run ``core_reset``, placements 2 and 3: the ``llr_tlast`` word taken at edge n and at edge n - 1, with the bench's decoder model dropping the complete packet whose report did not arrive by edge n + 1
   * - RV-11
     - The residual gain (1 - t1)^2 + t0^2 + t2^2 counted t0 of edge-1 rows and t2 of edge-2 rows, which multiply a missing neighbour. A one-PRB, one-symbol user with (1/3, 1/3, 1/3) in every row got G = 2.667 against a true 2.444, and a loaded diagonal of 1.917 sigma^2 instead of 2
     - minor
     - g is defined per edge class without the missing tap, and the model's RES_GAIN values follow it. The designed taps hold zero there, so their gains and the cases are unchanged
     - Model tests ``test_edge_rows_with_outer_tap`` (noise only, diagonal less loading 1.0 sigma^2 within 3 %, 0.901 on the old formula) and ``test_edge_rows_leave_out_the_missing_tap``

RV-7 comes from the review of the first full pass below. RV-8 to RV-11 come from a review of the specification
with the stream port registers and the normalization by RES_GAIN, by a reviewer who was given only the
requirements and that specification and worked the stream handshakes at full rate and under back-pressure, a
clk_core reset in mid-beat and the normalization at one and two symbols.

Review of the first full pass
-----------------------------

The first full pass (run 024, a clean ``make signoff`` of ac6386c) was read from its reports, run records and
pictures, with no flow run for the review. Its findings, the fixes and what covers them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The normalization by N g used the interior taps of symbol 0's bin for every pilot (RV-7)
     - serious
     - RES_GAIN per taps row, summed over the pilots of both symbols (d4ecd33, b9ef4ae, 1bf8946)
     - As RV-7
   * - FP-2
     - ``re_tvalid``, with a 410 ps input delay, drove the 128 write enables of ingest's input buffer through gates and seven buffers (-44.1 ps routed, run 024)
     - serious
     - Every stream input reaches a register through at most one gate in the RTL, and every stream output leaves a register (2945735)
     - Synthesized port depth (run 027); no stream port is on a worst path at placement, tree or global route (run 031); sign-off ``slack`` of the next full run
   * - FP-3
     - The ECO's hold repair put two buffers into that path, because the nets it created had no parasitics
     - serious
     - Placement estimates for the nets that the ECO changes, under the extracted parasitics of the rest, and a 15 ps setup margin on hold repair (8a65449)
     - Run 029: sign-off ``slack`` on run 024's database after the new ECO, -46.6 ps with no port path among the worst (-57.4 ps before)
   * - FP-4
     - Insertion delay of 555.7 / 442.0 / 387.8 ps at SS / TT / FF against 350, with no limiting cause shown
     - serious
     - The latency of the latest register stage by stage and the lower bound on the outline in the specification (Clock tree); a tree with a driver per trunk, a head buffer per tile with clock gates and fewer delay buffers (29b7002, 9c19ce5, 4febc25)
     - ``make clock-report`` at global route of runs 030 and 031 (493.0 / 380.7 / 329.5 ps at SS / TT / FF on estimated parasitics in run 030); the routed figure of the next full run
   * - FP-5
     - ``make signoff`` took 7 h 15 min
     - serious
     - The ECO routes only the nets it changed and falls back to a full route (6652a2a), the views are built beside the sign-off run (a2a3397); three ways to shorten placement repair gave nothing (runs 029 and 031)
     - Stage times of the next full run's record
   * - FP-6
     - Global routing's hold repair met 2,849 endpoints, nearly all scan inputs
     - minor
     - Chains reordered along the tree's leaves at the end of the tree stage (b4ff922)
     - Run 028 (2,849 to 1,886 endpoints on run 024's tree, 642 to 611 buffers) and run 031 (79 endpoints and 90 buffers at global route); ``make scan-shift`` on the final database
   * - FP-7
     - The planned size of about 50,000 cells was three times too small
     - minor
     - The specification gives about 150,000 cells with its cause, and the sign-off ceiling is 300,000
     - Sign-off ``size``; the ``cells_estimate`` row of the pending list keeps the requirements' figure as a miss

Architecture changes
====================

SR-1 and SR-2 changed the RE buffer's rules. The combiner's reads have priority over ingest's writes, RE rows are
released PRB by PRB, and the solver starts a PRB only with a weight-buffer credit. The plan's stage register first
went away with these changes, and RV-1 brought it back in the form above. Ingest stalls the RE input while its
bank is read, which the input's margin over the PRB rate absorbs.
