================================
Cassiopeia-Pucch Unit Interfaces
================================

.. sectnum::

Conventions
===========

Every unit runs on ``clk_core`` (port ``clk``) with the synchronous active-high ``reset`` from the clk_core
``reset_pipe``, except ``cfg_regs`` (``clk_cfg`` and the ``reset`` and ``reset_early`` of its own
``reset_pipe``, the first stage clearing CTRL.enable and stopping register writes). The four units at the stream
ports (``desc_queue``, ``ingest``, ``llr_out`` and ``report_out``) also take ``reset_early``, the first stage of
the same pipeline, which is high one cycle before ``reset``. Handshakes named ``*_valid`` and
``*_ready`` transfer on a rising edge with both high. A signal named ``*_valid`` without a ready is a one-cycle
event that the receiver must take. Units that hold SRAM wrappers or clock gates also take ``scan_en``. Multi-
dimensional ports are packed arrays, outer index first (for example ``logic [3:0][7:0] ctx_tag`` holds the tag of
each of the four contexts). A complex 16-bit value is packed as ``{Q, I}``.

Top-level wiring
================

The units connect as listed below, in data-flow order. The owner column names the unit that instantiates the
SRAM wrappers of the group.

================ =========================== ===============================================================
From             To                          Interface
================ =========================== ===============================================================
desc_queue       user_ctrl                   desc_valid, desc_ready, desc_data[63:0]
user_ctrl        ingest                      start_* (user start)
user_ctrl        all                         ctx_* context table, ctx_start_valid, ctx_start_seq
ingest           re_buffer                   re_wr_valid, re_wr_ready, re_wr_bank[1:0], re_wr_row[7:0], re_wr_data[127:0]
re_buffer        ingest                      prb_free[1:0][15:0]; ingest claims with claim_valid, claim_slot, claim_prb[3:0]
ingest           smoother                    est_* (pilot estimates per PRB and symbol)
ingest           report_out                  len_flag_valid, len_flag_seq[1:0]
smoother         cov_accum                   res_* (residuals and channel per PRB and symbol)
cov_accum        cov_store                   cw_* (row write), ar_* (read with ready)
cov_store        cov_accum, solver           rd_data[511:0] with ar_data_valid or sr_data_valid
cov_accum        solver                      pr_valid, pr_ready, pr_* (PRB ready)
solver           cov_store                   sr_valid, sr_row[5:0] (always granted)
solver           combiner                    w_valid, w_* (weights); combiner returns w_credit
combiner         re_buffer                   rr_valid[1:0], rr_slot, rr_row[1:0][7:0]; rr_data[1:0][127:0] two cycles later
combiner         re_buffer                   rel_valid, rel_slot, rel_prb[3:0] (PRB p of the slot read)
combiner         llr_out                     lw_valid, lw_seq[1:0], lw_sym, lw_prb[3:0], lw_half, lw_data[63:0]
combiner         llr_out                     done_valid, done_seq[1:0] (all words of a user written)
combiner         report_out                  met_valid, met_seq[1:0], met_sinr[16:0], met_energy[19:0], met_clamped
report_out       user_ctrl                   ctx_release, ctx_release_seq[1:0]
llr_out          report_out                  out_done_valid, out_done_seq[1:0] (last LLR word accepted, or none)
cfg_shadow       user_ctrl and datapath      cfg_enable, cfg_pivot_floor[17:0], cfg_res_gain[31:0][15:0], cfg_llr_scale[15:0][15:0]
cfg_shadow       smoother                    taps_wr_valid, taps_wr_row[4:0], taps_wr_data[45:0]
user_ctrl        cfg_shadow                  core_idle
================ =========================== ===============================================================

User start
==========

``user_ctrl`` starts one user at a time on ``ingest`` with ``start_valid`` and ``start_ready``. The fields are
the descriptor's, plus the sequence number and slot.

==================== ===== ==========================================================
Signal               Width Meaning
==================== ===== ==========================================================
start_valid          1     A user is offered
start_ready          1     ingest takes it
start_seq            2     Sequence number (context index)
start_slot           1     Slot (RE banks 2 x slot and 2 x slot + 1)
start_reject         1     Drain the RE stream only; no estimates
start_two_sym        1
start_nprb_m1        4
start_first_sym      4
start_slot_num       6
start_scr_id         16
start_prb            9     start_prb of the descriptor
start_irc            1
==================== ===== ==========================================================

The context table holds, for each sequence number: ``ctx_valid``, ``ctx_tag[7:0]``, ``ctx_cell[3:0]``,
``ctx_irc``, ``ctx_two_sym``, ``ctx_nprb_m1[3:0]`` and ``ctx_reject``. An entry is written when its user starts
(``ctx_start_valid`` and ``ctx_start_seq`` pulse in that cycle) and cleared by ``ctx_release``. ``core_idle`` is
high when no entry is valid.

Estimates
=========

``ingest`` sends one transfer per PRB and symbol to ``smoother`` once the PRB's twelve REs are written. It carries
``est_seq[1:0]``, ``est_slot``, ``est_prb[3:0]``, ``est_sym``, ``est_last_prb``, ``est_two_sym``, ``est_irc``,
``est_h[3:0][3:0][31:0]`` (pilot k, antenna a, ``{Q, I}``), ``est_nf[30:0]`` and ``est_bin[2:0]``.

Residuals
=========

``smoother`` sends one transfer per PRB and symbol to ``cov_accum``. It carries ``res_seq``, ``res_slot``,
``res_prb``, ``res_sym``, ``res_last_prb``, ``res_two_sym``, ``res_irc``, ``res_r[3:0][3:0][33:0]`` (pilot k,
antenna a, 17-bit ``{Q, I}``), ``res_hbar[3:0][31:0]``, ``res_nf[30:0]`` and ``res_bin[2:0]``.
``res_ready`` is driven straight from a register of ``cov_accum``.

Covariance store
================

``cw_valid`` writes ``cw_data[511:0]`` to row ``cw_row[5:0]`` of each bank whose bit of ``cw_bank_mask[7:0]`` is
set (bank b takes ``cw_data[64b+63:64b]``). The write port is always free.

The read port serves two requesters. ``sr_valid`` with ``sr_row`` is always granted. The solver reads five rows
of a PRB in consecutive cycles: the covariance row, the channel row, then the covariance row three more times.
The solver keeps no copy of the covariance row and normalizes it straight from ``rd_data`` in the four cycles
that return it. ``ar_valid`` with ``ar_row`` is granted when ``ar_ready`` is high, which is in every cycle without
``sr_valid``. A granted read returns ``rd_data`` two cycles later with ``sr_data_valid`` or ``ar_data_valid``.

PRB ready
=========

``cov_accum`` hands each PRB to the solver, in order, after its final covariance row and its last channel row
are written. The transfer carries ``pr_seq[1:0]``, ``pr_slot``, ``pr_prb[3:0]``, ``pr_two_sym`` and ``pr_last``
(last PRB of the user). ``cov_accum`` buffers up to 32 of them.

Multiplier pipelines
====================

Every multiplier of ``smoother`` and ``cov_accum`` takes its operands from registers. An operand is selected into
its register in the issue cycle, multiplied in the next cycle and added to its sum in the cycle after. The
selects of the issue cycle are decoded one cycle earlier from the next state of the unit's counters. Each lane
registers its own one-hot copy of the selects, marked ``keep`` so that synthesis does not merge the equal copies,
so one select bit drives the 15 to 17 bits of one operand. The controls of each sum are registered per lane in
the same way.

``smoother`` issues one tap per cycle and writes a half pilot's residuals back three cycles after its last tap.
By then the estimate of pilot 2 may have left the ``est_*`` port, so the write-back of pilot 2 reads the copy
saved when the estimate was taken. The three stages stop together while the output register waits for
``res_ready``, which can only happen in the last cycle of pilot 0.

``cov_accum`` issues c0 to c15 of a head in consecutive cycles, and lane L sums terms L and L + 8. The head's
last sum is complete at the end of tail step 1. The steps of the two kinds of tail are listed in the table below.

====== ================================ ===============================================================
Step   Symbol 0 tail of two symbols     Final tail
====== ================================ ===============================================================
0                                       Waits for the channel row of symbol 0 and for C, loads loading
1      Last sum complete                Issues S_hi x C of term L
2      Writes S_0                       Issues S_lo x C of term L
3                                       Issues S_hi x C of term L + 8
4                                       Issues S_lo x C of term L + 8; a head without a read may start
5                                       The read of S_0 for a symbol 1 head may be granted
7                                       Writes the final row and queues the PRB
====== ================================ ===============================================================

A head's first product is added in the third cycle after the head starts, so after a final tail it lands no
earlier than the row write at step 7, which reads the sums before they change. The read of S_0 lands two cycles
after its grant and is loaded into the sums at once, in the cycle before the head's first product is added. A
read is granted only after the symbol 0 tail has written S_0, and after a final tail no earlier than step 5.

A final head also forms C for its tail. From the cycle after the head starts, ``cov_accum`` adds the RES_GAIN
of one pilot per cycle, the four pilots of its own symbol first and then, for two symbols, the four of symbol 0
with bin[0] from the channel row. A restoring divider then forms two bits of C per cycle over eight cycles, by
comparing four times the remainder with G, 2G and 3G, or gives 65535 at once when G is 1024 or less. C is ready
17 cycles after a symbol 1 head starts and 13 after a one-symbol head, so the final tail finds it at step 0
unless the solver has held off the channel row read. A divider of one bit per cycle made every two-symbol PRB
wait eight cycles, which raised the bench's ``+test=workload`` run from 71.87 to 72.45 cycles per PRB, above the
limit of 72 (both figures with the bench's register checks moved to RES_GAIN in a copy of the bench).

Weights
=======

``w_valid`` is a one-cycle event. It carries ``w_seq``, ``w_slot``, ``w_prb``, ``w_two_sym``, ``w_last``,
``w_clamped``, ``w_weight[1:0][3:0][31:0]`` (symbol, antenna, ``{Q, I}``), ``w_shift[1:0][5:0]`` and
``w_sinr[1:0][15:0]``. Symbol 1's fields are zero for a one-symbol user. The solver holds two credits after
reset, spends one when it starts a PRB, and gets one back with each ``w_credit`` pulse, which the combiner sends
when it has finished with a weight buffer.

RE buffer
=========

The combiner has two read ports, one for each symbol bank of a slot. ``rr_valid[s]`` reads row ``rr_row[s]`` of
bank 2 x ``rr_slot`` + s and is always granted, and ``rr_data[s]`` holds the row two cycles later. Both ports can
read in the same cycle. ``re_wr_valid`` writes when ``re_wr_ready`` is high, which is in every cycle in which no
port of the combiner reads the bank being written. ``prb_free`` holds one bit per slot and PRB, set after reset and
by ``rel_valid``, and cleared by ``claim_valid``. ingest claims PRB p of its slot before writing its first RE of
symbol 0, and only while the bit is set.

ingest keeps up to two issued REs in a write queue in front of the port. A write that is not taken stays at the
head of the queue, with ``re_wr_bank``, ``re_wr_row`` and ``re_wr_data`` unchanged, and is offered again in the
next cycle. ingest issues an RE only while a registered flag shows room in the queue, so a read request stalls the
queue in its own cycle and reaches ingest's pipeline enables one cycle later at the earliest. Two entries let
ingest issue one RE per cycle while the port is free. The first write of a PRB still comes two cycles after its
``rel_valid`` at the earliest.

Stream ports
============

Each stream port has its registers inside the unit that serves it, as listed below. An input reaches its first
register through at most one gate, and an output comes straight from a register.

============== ==================================================================================================
Unit           Port registers
============== ==================================================================================================
ingest         Port register (``port_data``, ``port_last``, ``port_valid``) and one skid entry. The port
               register takes the port in every cycle in which ``re_tready`` is high. When it holds a beat that
               ingest does not take, the beat moves to the skid entry, which ingest reads first. ``re_tready``
               is set when at most one entry will be held after the edge, so the beat taken at that edge
               always finds room. At full rate the port register alone carries the stream. Four copies of
               the skid flag, one per antenna, select the head's data, and the flag itself its control bits.
desc_queue     Port register loaded in every cycle, and ``input_valid``, which marks the word taken and writes
               it to the register file one cycle later. ``desc_tready`` counts the queued words, the word in
               the port register and, through one gate on ``desc_tvalid``, the word taken at the edge.
llr_out        Three-entry circular queue written by every read that returns, and the output register. The
               output register takes the oldest queued word, or the read data when the queue is empty.
               ``llr_tready`` selects the next value of the output register, the read pointer and the count.
               The queue's write side never depends on it.
report_out     Output register loaded from the context sums when its word is due and the register is empty.
               ``rpt_tready`` selects the next value of the valid and sequence registers only.
============== ==================================================================================================

``re_tready`` and ``desc_tready`` are computed for the next cycle as an AND-OR of registered terms with the
inverted ``re_tvalid`` and ``re_tlast`` (or ``desc_tvalid``), so each input passes one gate. While ``re_tready``
is high the user's stream is open and no user can start, so a beat with ``re_tlast`` closes the port. The stream
state seen from the port register, the beat with ``re_tlast`` taken in the previous cycle, closes it for later
cycles.

Metrics
=======

``met_valid`` adds, for one PRB, the sum of the SINRs of its symbols (``met_sinr``), the sum of LLR0^2 + LLR1^2
over its data REs (``met_energy``) and the clamped flag to the context ``met_seq`` in ``report_out``.
``len_flag_valid`` sets the length flag of context ``len_flag_seq``. The sums and flags of a context are cleared
by ``ctx_start_valid``.
