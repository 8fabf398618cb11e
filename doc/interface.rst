==========================
Cassiopeia-Pucch Interface
==========================

.. sectnum::

This document specifies what is seen at the ports and registers of ``pucch_demod``, fully enough to verify the
block from. The arithmetic that produces the LLRs and reports is given in the Cassiopeia-Pucch PUCCH Format 2
Demodulator specification.

Ports
=====

All data ports are AXI4-Stream or AXI4-Lite. A transfer happens on a rising edge of its clock with valid and
ready both high.

Every stream output (``re_tready``, ``desc_tready``, ``llr_tdata``, ``llr_tvalid``, ``llr_tlast``, ``rpt_tdata``,
``rpt_tvalid``) is driven straight from a register. ``re_tready`` and ``desc_tready`` for a cycle are therefore set
at the edge before it, counting the transfer made at that edge. ``re_tready`` is low in the cycle after the beat
with ``re_tlast`` has been taken, and stays low until the next user starts. ``desc_tready`` is low in the first
cycle after a reset ends, and from then on in a cycle exactly when 64 descriptors are queued after the edge before
it. ``llr_tvalid`` and ``rpt_tvalid`` never depend on ``llr_tready`` or ``rpt_tready`` in the same cycle, and the
word offered stays unchanged until it is taken or a clk_core reset withdraws it (Resets at the ports).

=============== ===== ===== ========== =====================================================
Port            Dir   Width Clock      Function
=============== ===== ===== ========== =====================================================
``clk_core``    in    1                Datapath clock, 983.04 MHz
``clk_cfg``     in    1                Configuration clock, 491.52 MHz, phase-aligned
``rst_core_n``  in    1     clk_core   Datapath reset, active low, synchronous
``rst_cfg_n``   in    1     clk_cfg    Configuration reset, active low, synchronous
``re_tdata``    in    128   clk_core   Four antennas of one RE
``re_tvalid``   in    1     clk_core
``re_tlast``    in    1     clk_core   Last RE of a user's stream
``re_tready``   out   1     clk_core
``desc_tdata``  in    64    clk_core   Descriptor
``desc_tvalid`` in    1     clk_core
``desc_tready`` out   1     clk_core
``llr_tdata``   out   64    clk_core   Eight LLRs, lowest byte first
``llr_tvalid``  out   1     clk_core
``llr_tlast``   out   1     clk_core   Last LLR word of a user
``llr_tready``  in    1     clk_core
``rpt_tdata``   out   64    clk_core   Per-user report
``rpt_tvalid``  out   1     clk_core
``rpt_tready``  in    1     clk_core
``cfg_aw*``     in    12    clk_cfg    ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready`` (out)
``cfg_w*``      in    32    clk_cfg    ``cfg_wdata``, ``cfg_wstrb`` (4), ``cfg_wvalid``, ``cfg_wready`` (out)
``cfg_b*``      out   2     clk_cfg    ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready`` (in)
``cfg_ar*``     in    12    clk_cfg    ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready`` (out)
``cfg_r*``      out   32    clk_cfg    ``cfg_rdata``, ``cfg_rresp`` (2), ``cfg_rvalid``, ``cfg_rready`` (in)
``scan_clk``    in    1                Scan shift clock, 100 MHz
``test_mode``   in    1                Selects ``scan_clk`` at both clock roots
``scan_en``     in    1                Scan shift enable
``scan_in``     in    8     scan_clk   Chain inputs
``scan_out``    out   8     scan_clk   Chain outputs, tied low until scan insertion
=============== ===== ===== ========== =====================================================

The port timing budgets are given in the Timing section of the specification.

Data formats
============

RE input
--------

``re_tdata`` holds antennas 0 to 3 from the low end. Each antenna is a 16-bit I sample (low half) and a 16-bit
Q sample (high half), both two's complement. Antenna *a* occupies bits ``32a+15:32a`` (I) and ``32a+31:32a+16``
(Q). The REs of a user arrive in descriptor order: symbol 0 in ascending subcarrier order over all its PRBs,
then symbol 1. ``re_tlast`` marks the last RE of the user's stream.

Descriptor
----------

The descriptor fields are listed below. Reserved bits must be zero.

======= ========== =========================================================
Bits    Field      Range
======= ========== =========================================================
7:0     tag        Returned in the report
11:8    cell       Selects the per-cell LLR scale
20:12   start_prb  0 to 274, counted from common resource block 0
24:21   nprb_m1    PRBs minus one (1 to 16 PRBs)
25      two_sym    1 for two symbols
29:26   first_sym  0 to 13, or 0 to 12 when two_sym is 1
35:30   slot_num   Slot number in the frame, 0 to 39
51:36   scr_id     Scrambling ID, 0 to 65,535
52      irc        1 for IRC, 0 for MRC
63:53   reserved   Must be zero
======= ========== =========================================================

A descriptor is rejected when a reserved bit is set, a field is out of range, or start_prb + nprb_m1 + 1
exceeds 275. A rejected user's RE stream (up to and including the beat with ``re_tlast``) is drained and
discarded, produces no LLRs, and produces a report with the reject flag set.

A user's RE stream carries 12 x NPRB x NSYM beats. A stream that ends early (``re_tlast`` before the last
expected beat) is padded with zero REs. A stream that is longer is cut: beats after the expected count are
discarded up to and including the one with ``re_tlast``. Either case sets the length flag in the report, and
the user still produces its full LLR count. A stream whose last expected beat lacks ``re_tlast`` is therefore
treated as long.

LLR output
----------

Each user produces 2 x NPRB x NSYM words of eight LLRs: symbol 0 in ascending subcarrier order over all PRBs,
then symbol 1. Within a PRB and symbol the data subcarriers 0, 2, 3, 5, 6, 8, 9 and 11 give two words, four REs
each. RE *i* of a word gives byte 2i (the LLR of the first QPSK bit, from the real part) and byte 2i+1 (the
second bit, from the imaginary part), lowest byte first. LLRs are signed, and a positive value favours bit 0
(3GPP TS 38.211, section 5.1.3). ``llr_tlast`` marks a user's last word. Users leave in descriptor order.

Report
------

Each user, rejected or not, produces one report word after its last LLR word has been accepted (a rejected
user's report follows the previous user's report). Reports leave in descriptor order.

======= ============ ==========================================================================
Bits    Field        Meaning
======= ============ ==========================================================================
7:0     tag          From the descriptor
11:8    cell         From the descriptor
12      reject       Descriptor rejected, no LLRs
13      length       RE stream padded or cut
14      clamped      A Cholesky pivot was clamped to the floor in at least one PRB
15      reserved     Zero
39:16   sinr_sum     Sum over PRBs and symbols of the per-PRB SINR (Q8.8), saturating at 2^24 - 1
63:40   energy       Sum over all data REs of LLR0^2 + LLR1^2, saturating at 2^24 - 1
======= ============ ==========================================================================

The mean SINR of a user is sinr_sum / (256 x NPRB x NSYM). A PRB whose pivot was clamped reports the SINR its
clamped factor gives, which can reach the Q8.8 ceiling of 65,535. A rejected user reports its tag and cell with
every other field zero except the reject flag, whatever its stream held.

Registers
=========

The AXI4-Lite slave decodes a 12-bit byte address. Accesses must be 32 bits wide and word-aligned, and
``cfg_wstrb`` must be all ones; any other access returns SLVERR and changes nothing. Unmapped addresses return
SLVERR. Except for CTRL, a write is accepted only while the block is disabled and idle, and otherwise returns
SLVERR and changes nothing.

============= ============= ====== ======== ==================================================================
Address       Name          Access Reset    Contents
============= ============= ====== ======== ==================================================================
0x000         CTRL          RW     0        Bit 0: enable. Setting it while any taps row is unloaded returns
                                            SLVERR and leaves the block disabled
0x004         STATUS        RO     1        Bit 0: idle. Bit 1: enabled. Bit 2: clk_core in reset
0x008         TAPS_LOADED   RO     0        Bit r set once taps row r has been written
0x00C         PIVOT_FLOOR   RW     16       Bits 17:0: Cholesky pivot floor in normalized units
0x010         TAPS_LOW      RW     0        Bits 31:0 of the next taps row
0x080 + 4c    LLR_SCALE[c]  RW     256      Bits 15:0, c = 0 to 15: LLR scale of cell c (256 = 1.0)
0x100 + 4r    TAPS[r]       WO     none     Bits 13:0 are taps bits 45:32 of row r (r = 0 to 31), and TAPS_LOW
                                            gives bits 31:0. The write completes when clk_core has written the row
0x180 + 4r    RES_GAIN[r]   RW     4096     Bits 15:0, r = 0 to 31: residual noise gain of taps row r, unsigned
                                            (4096 = 1.0)
============= ============= ====== ======== ==================================================================

RES_GAIN[r] is a plain register beside the taps. It is written like every register but CTRL, only while the
block is disabled and idle, and a read returns its 16 bits with zeros above. Software writes each row's gain
with its taps, because the covariance normalization of the specification reads both. Reads of TAPS[r] return
SLVERR. A TAPS[r] write that meets a clk_core reset returns OKAY exactly when the row was written, and SLVERR
otherwise. With ``rst_core_n`` first sampled low at clk_core edge n and high again at edge m, one whose address
and data are taken from edge n - 1 to edge m - 2 is refused, and one taken before or after is written, even when
its response comes during the reset. A write or read channel handshake that ``rst_cfg_n``
cuts off is lost, and a taps write it withdraws is not written.

CTRL.enable reaches clk_core through one register stage in every cycle, so disabling stops new users at once.
The rest of the configuration is copied to clk_core in every cycle in which the block is idle, and the copy is held while any
user is started. A register write or a clk_cfg reset therefore never changes a user in flight.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is fixed as listed below. Where the order is
free, the table says so, and a testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Resource
     - Requests
     - Outcome
   * - RE bank port
     - ingest's write and the combiner's stage copy in one cycle
     - The copy is served and the write waits; ``re_tready`` falls within one cycle and no beat is lost
   * - RE rows of a slot
     - ingest's first write of PRB p for a new user, and the previous user's copy of PRB p
     - ingest waits until the copy of PRB p has ended (``re_tready`` low meanwhile)
   * - Covariance read port
     - the solver's five reads and a ``cov_accum`` read
     - The solver's reads are served in five consecutive cycles; ``cov_accum`` waits, so the solver's latency is fixed
   * - Covariance row
     - a write and a read of one row in one cycle
     - The read returns the old word; a PRB is handed to the solver only after its last write, so this never
       meets in operation
   * - Weight buffers
     - a new PRB's weights and a buffer still in use
     - The solver waits for a credit, so weights are never replaced before they are used
   * - Taps memory
     - a smoother read and a TAPS[r] write
     - Cannot meet: TAPS[r] is accepted only while disabled and idle, and otherwise returns SLVERR
   * - Descriptor FIFO
     - a descriptor while 64 are queued
     - ``desc_tready`` is low until an entry leaves
   * - Contexts
     - a descriptor while four users are in flight
     - The descriptor waits in the FIFO until a report has left
   * - Output streams
     - ``llr_tready`` or ``rpt_tready`` held low
     - Users in flight finish into the LLR buffer, then new users wait, then the FIFO fills, then
       ``desc_tready`` falls; no data is lost
   * - AXI4-Lite
     - a complete write (address and data) and a read pending in one cycle
     - The write is served first, one transaction at a time; a write still missing its data does not hold a read
   * - AXI4-Lite
     - address and data channels of one write
     - Either order, or together; the write completes when both have been taken
   * - CTRL and TAPS[r]
     - enabling while a taps row is unloaded
     - SLVERR, and the block stays disabled
   * - TAPS[r] and resets
     - a TAPS[r] write and a clk_core reset
     - OKAY exactly when the row was written, SLVERR otherwise, by the edges that section Registers gives
   * - TAPS[r] and resets
     - a TAPS[r] write and a clk_cfg reset
     - The response is lost with the reset; a request withdrawn by it is never written

Resets at the ports
===================

Each reset port is sampled at the rising edges of its own clock, and cycle k is the cycle that follows edge k.
If the port is first sampled low at edge n and first sampled high again at edge m, the reset is in effect in
cycles n + 1 to m, and cycle m + 1 is the first cycle after the reset. At the minimum length of ``rst_core_n``
(low in cycles 0 to 15), n = 1 and m = 17, so the reset is in effect in cycles 2 to 17 and cycle 18 is the first
cycle after it.

Transfers can still happen at edges n and n + 1. Descriptors and RE beats taken there are lost with the rest of
the state, and so are register writes at a clk_cfg reset, while an LLR word, report or register response
transferred there is delivered. An output that offers a transfer in cycle n can withdraw it at edge n + 1 without
a transfer, which is the only case in which a valid output falls before it is taken. The ports held by each reset
are listed below.

================ ==================================================== ============== ===========================
Reset            Ports held low                                       Low in cycles  First transfer after reset
================ ==================================================== ============== ===========================
``rst_core_n``   ``re_tready``, ``desc_tready``, ``llr_tvalid``,      n + 1 to m + 1 edge m + 3 or later
                 ``rpt_tvalid``
``rst_cfg_n``    ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,    n + 1 to m     edge m + 2 or later
                 ``cfg_bvalid``, ``cfg_rvalid``
================ ==================================================== ============== ===========================

A transfer can be offered in the first cycle after the reset and is then held until it is taken. At the minimum
length of ``rst_core_n``, ``desc_tready`` is high from cycle 19, so a descriptor offered from cycle 18 on is taken
at edge 20. ``re_tready`` rises only after a user has started. While clk_core is in reset, STATUS bit 2 is set, and a
TAPS[r] write is refused or written as section Registers gives.

A clk_core reset drops every user whose report has not been transferred by edge n + 1, including a user whose LLR
packet is complete. Because a report follows the last LLR word of its user, every report transferred before the
reset belongs to a complete packet. When ``rst_core_n`` is asserted, the RE demapper must abandon every stream in
progress, the UCI decoder must discard every LLR packet whose report it has not received, complete or not, and the
scheduler must treat every descriptor without a report as lost. The first RE beat taken and the first report
offered after the reset belong to the first descriptor accepted after it, and the first LLR word offered to the
first such descriptor that is not rejected.

Register bits outside a register's width read as zero and are ignored on write. Writes to STATUS and TAPS_LOADED
return SLVERR.
