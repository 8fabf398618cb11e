===========================================
Cassiopeia-Pucch PUCCH Format 2 Demodulator
===========================================

.. sectnum::

Design
======

``pucch_demod`` demodulates PUCCH format 2 for four receive antennas. It is one flat ASAP7 block of about 150,000
cells and 16 SRAMs, clocked at 983.04 MHz (``clk_core``) with a 491.52 MHz configuration clock (``clk_cfg``).
The scheduler sends one descriptor per user, the RE demapper streams the user's resource elements (REs), and
the block returns 8-bit QPSK LLRs and one report per user to the UCI decoder.

The requirements estimate about 50,000 cells. At COMB_LANES = 1, the setting nearest that figure, the full RTL
synthesizes to 147,590 cells (run 024, commit ac6386c), so the estimate is corrected to about 150,000 and the
sign-off ceiling is 300,000. The difference lies mostly in the solver's arithmetic, which the 72-cycle bound on
one PRB at a time does not let it spread over more cycles: the elaborated RTL of commit 7b92735 holds 34
multipliers, 14 of them in the solver (9 in its shared multiply unit), and run 012 found the solver and the
covariance accumulator to hold most of the cells. The requirements' figure stays listed as a miss.

A user occupies 1 to 16 PRBs in one or two OFDM symbols. Each PRB and symbol carries 12 REs. Subcarriers 1, 4, 7
and 10 hold DMRS pilots and the other eight hold data. The block sustains one PRB (both symbols) every 72
``clk_core`` cycles, or 13.6 M PRBs/s.

Data flows through the units below in this order.

========================= ==========================================================================
Unit                      Function
========================= ==========================================================================
``desc_queue``            Descriptor FIFO (64 entries in ``desc_ram``)
``user_ctrl``             Checks each descriptor, assigns a sequence number and a slot, starts users
``dmrs_gen``              Gold sequence of 3GPP TS 38.211, section 5.2.1, for the DMRS of each symbol
``ingest``                Writes the RE buffer, forms least-squares pilot estimates and a noise figure
``smoother``              Three real taps across frequency, forms residuals and channel vectors
``cov_accum``             Residual covariance per PRB over both symbols, normalized and loaded
``solver``                Cholesky factorization and two solves per PRB, weights and SINR
``combiner``              Applies the weights to the data REs, forms LLRs, accumulates per-user metrics
``llr_out``               LLR output stream from the LLR buffer, users in descriptor order
``report_out``            Report stream, one word per user after its last LLR word
``cfg_regs``              AXI4-Lite slave and registers (``clk_cfg``)
``cfg_shadow``            ``clk_core`` copy of the configuration and the taps write port
``re_buffer``             Four RE banks, port priority and PRB release
``cov_store``             Eight covariance banks and their read-port priority
========================= ==========================================================================

Interface
=========

The ports, data formats and registers are specified in the Cassiopeia-Pucch Interface document, together
with the outcome wherever two requests meet on one address or resource.

Arithmetic
==========

Every operation below is exact integer arithmetic on two's-complement values unless stated. ``>>>`` is an
arithmetic right shift (rounding toward minus infinity). ``sat_n(x)`` clamps x to the signed n-bit range
[-2^(n-1), 2^(n-1) - 1]; ``usat_n(x)`` clamps to [0, 2^n - 1]. ``msb(x)`` is the position of the highest set bit
of a positive integer, and -1 for zero. The reference model (``model/``) implements exactly these steps, and the
RTL must match it bit for bit.

Indexing: antenna *a* = 0 to 3, user PRB *p* = 0 to NPRB - 1, symbol *s* = 0 or 1, pilot *k* = 0 to 3 of a PRB
at subcarrier 3k + 1. The pilot index across the user's symbol is *i* = 4p + k, from 0 to L - 1 with L = 4 NPRB.

DMRS
----

For symbol *s* the OFDM symbol number is l = first_sym + s, and::

    c_init = (2^17 x (14 x slot_num + l + 1) x (2 x scr_id + 1) + 2 x scr_id) mod 2^31

as in 3GPP TS 38.211, section 6.4.1.3.2.1. The Gold sequence c(n) is that of section 5.2.1 (Nc = 1600,
x1 seeded with 1). The pilot of absolute PRB P = start_prb + p and pilot *k* uses m = 4P + k, and its
bits b0 = c(2m) and b1 = c(2m + 1) give cI = 1 - 2 b0 and cQ = 1 - 2 b1 (the pilot is (cI + j cQ)/sqrt(2)).

A user may last only 24 cycles and its first pilot can lie 1600 + 8 x 274 = 3792 bits into the sequence, so
``dmrs_gen`` never steps the registers bit by bit from the seed. Both registers are linear over GF(2): the state
after Nc bits is a constant matrix times the seed (x1's seed is fixed), and the advance by 8 x start_prb is made
by up to nine conditional constant-matrix steps of 8 x 2^j bits, one per bit of start_prb, in three pipeline
stages. Each symbol's sequence then advances 8 bits (one PRB) per step. Both symbols' sequences are prepared at
user start, and the first PRB's bits are ready 6 cycles after it.

Least-squares estimate
----------------------

With y the received pilot RE of antenna *a*::

    H_I = sat_16((yI x cI + yQ x cQ) >>> 1)
    H_Q = sat_16((yQ x cI - yI x cQ) >>> 1)

This is y x conj(c) / 2, so H = h / sqrt(2) + noise for a channel h and unit-power pilots, with noise of
variance sigma_n^2 / 2 per complex estimate.

Noise figure
------------

For each PRB and symbol, over the four antennas and the three pilot pairs, with d = H[k+1] - H[k] (17 bits)::

    e  = sum over a and k = 0..2 of (d_I^2 + d_Q^2)
    nf = min(2^31 - 1, (e x 683) >> 18)

683 / 2^18 is 1/383.8, so nf estimates sigma_H^2 / 16 for a channel that is flat over the PRB
(E[e] = 24 sigma_H^2). For the PRB as a whole, nf_prb = (nf[0] + nf[1]) >> 1 with two symbols, else nf[0].

SNR bin
-------

For each PRB and symbol, with Ps = sum over a and k of (H_I^2 + H_Q^2)::

    bin = 7                                    if nf = 0
    bin = 0                                    if Ps = 0 and nf > 0
    bin = min(7, max(0, msb(Ps) - msb(nf) - 8)) otherwise

Each bin is about 3 dB of estimated SNR per antenna, since the bin is close to log2(1 + SNR): bin 0 holds SNRs
below about 0 dB and bin 7 those above about 21 dB. Ps = 0 implies nf = 0, so the second rule never acts in
practice, and nf never reaches its clamp because e stays below 2^37.

Smoother
--------

Each pilot *i* of a symbol is filtered with three real taps (t0, t1, t2) read from the taps memory at row
``{bin, edge}``, where bin is that of the pilot's own PRB and edge is:

===== ==============================================
edge  Pilot position
===== ==============================================
1     i = 0 (lowest pilot of the user)
2     i = L - 1 (highest pilot)
3     i = 1 or i = L - 2, when not 1 or 2
0     all others
===== ==============================================

Taps are 15-bit signed values with 13 fractional bits. A missing neighbour (i - 1 < 0 or i + 1 >= L) counts as
zero. For each antenna and component (I and Q alike)::

    Hs[i] = sat_16((t0 x H[i-1] + t1 x H[i] + t2 x H[i+1] + 4096) >>> 13)
    r[i]  = H[i] - Hs[i]                                   (17 bits)

The channel vector of a PRB and symbol is the mean of its four smoothed estimates::

    hbar[a] = (Hs[4p] + Hs[4p+1] + Hs[4p+2] + Hs[4p+3]) >>> 2    (I and Q alike, 16 bits)

Covariance
----------

For each pilot, the outer product of the residual vector r (over antennas) gives, for a <= b::

    P_ab = r_a x conj(r_b):  Re = rI_a rI_b + rQ_a rQ_b,   Im = rQ_a rI_b - rI_a rQ_b
    Q_ab = P_ab >>> 4                                      (each part, 31 bits)

The 16 real terms are stored in this order: t0 to t3 = R00, R11, R22, R33; then Re and Im of R01, R02, R03,
R12, R13, R23 (t4 to t15). For each PRB and symbol, S_s = sat_32(sum over its four pilots of Q) per term. With
two symbols, S = sat_32(S_0 + S_1), else S = S_0.

The sum is then normalized by the residual noise gain of the taps that formed it, and loaded. A pilot filtered
with taps row r = {bin, edge} has the residual noise gain g of that row given below. A missing neighbour adds no
noise, so the tap that multiplies it is left out of g for the edge rows, whatever value it holds.

===== ==========================
edge  g
===== ==========================
0, 3  (1 - t1)^2 + t0^2 + t2^2
1     (1 - t1)^2 + t2^2
2     (1 - t1)^2 + t0^2
===== ==========================

The register RES_GAIN[r] holds g as an unsigned 16-bit value with 12 fractional bits (4096 = 1.0). G is the sum of
RES_GAIN over the pilots that S holds, that is the four pilots of each symbol of the PRB, each with its own
symbol's bin and its own edge class (19 bits, unsigned). C is the reciprocal of G with 14 fractional bits,
limited to 16 bits, and the matrix is::

    C  = 65535                      if G <= 1024
    C  = floor(2^26 / G)            otherwise
    IRC:  R = sat_32((S x C) >>> 14) for every term (S x C exact, 48 bits),
          then R_aa = sat_32(R_aa + nf_prb) for the four diagonal terms
    MRC:  R_aa = sat_32(2 x nf_prb), every other term 0

Under white noise of variance sigma_H^2 per estimate, pilot i adds g_i x sigma_H^2 / 16 to the expected diagonal
of S, so R is about (sigma_H^2 / 16) I before loading and (sigma_H^2 / 8) I after it, for every allocation and
every mix of bins. MRC gives the same, so one LLR scale serves both modes. The diagonal terms are never negative.
C reaches its limit only for G of 0.25 or less, and the smallest G of the designed taps is 0.40 (one symbol of a
one-PRB user in bin 7). A full-scale interferer saturates terms, and the solver's pivot floor covers the matrix
that results.

Solver
------

The solver reads R (16 terms, 32 bits) and the channel vectors hbar[s] of one PRB. It forms the weight vector
w_c[s] = R^-1 hbar[s] for each symbol by Cholesky factorization R = L L^H, forward substitution z = L^-1 hbar and
back substitution w_c = L^-H z, in block floating point. Its exact fixed-point steps, the reciprocal square-root
table and the schedule are specified under Solver arithmetic below.

Its outputs per PRB and symbol are:

* weight mantissas w[a] (16-bit I and Q) and a shift q (0 to 63), with w_c = w x 2^(8 - q) to within the
  rounding of the mantissas,
* the SINR, ``usat_16(round(256 x 2 x (z^H z) / 16))`` in Q8.8, where the factor 2 undoes the diagonal loading
  under white noise and 16 is the covariance scale of the Covariance section,
* a clamped flag, set when any pivot of the PRB was clamped to PIVOT_FLOOR.

Combiner
--------

For each data RE y of the PRB and symbol, with the weights of that symbol::

    acc_I = sum over a of (w_I y_I + w_Q y_Q)
    acc_Q = sum over a of (w_I y_Q - w_Q y_I)              (acc = w^H y, 35 bits)
    LLR0  = sat_8((acc_I x LLR_SCALE[cell] + rnd) >>> q)
    LLR1  = sat_8((acc_Q x LLR_SCALE[cell] + rnd) >>> q)

where rnd = 2^(q-1) for q > 0 and 0 for q = 0, and LLR_SCALE is the 16-bit unsigned register of the user's cell.
With LLR_SCALE = 256 the LLR is about four times the true LLR, so the 8-bit range covers about +-32.

The report's energy adds LLR0^2 + LLR1^2 for every data RE, and sinr_sum adds the SINR of every PRB and symbol.

Solver arithmetic
-----------------

The solver works in block floating point with 18-bit signed mantissas. The covariance matrix is factored as
R = L L^H column by column, and the two channel vectors are solved in the unit-triangular form of the same
factor, A = U D U^H with U = L D^-1/2 and D the pivots. Forward substitution y = U^-1 v runs beside the
factorization, and the last element is folded in by its Schur complement, so that only one multiply and one
addition follow the last reciprocal square root. ``model/pucch_model/solver.py`` holds the exact steps, and the
RTL matches it bit for bit. In what follows, ``norm(x, e, t)`` scales a list of values by a power of two so that
the largest magnitude of a part has its leading bit at position t (16 unless stated), with floor rounding, and adds the shift
to the exponent e. For negative parts the leading bit is that of -x - 1. A list that is exactly zero keeps zero
mantissas and gets the exponent -512.

Matrix normalization
~~~~~~~~~~~~~~~~~~~~

Negative diagonal terms are read as zero. With E = max(msb(t0 | t1 | t2 | t3), 0) - 16, every term is shifted
right by E (left by -E when E is negative), so that the largest diagonal term A_aa lies in [2^16, 2^17) and
R = A x 2^E. Off-diagonal terms saturate to 18 bits. The lower triangle is conjugated before the shift and the
saturation, so Im A_10 = sat_18((-Im R_01) >>> E), and so on.

Factorization
~~~~~~~~~~~~~

For each column j = 0 to 3, the pivot P is the current A_jj. With F = max(1, min(PIVOT_FLOOR, 2^17 - 1)), a
pivot P <= F is replaced by F and sets the clamped flag. The reciprocal square root 1/sqrt(P) = Rm x 2^(s - 24) is
formed as follows.

============= ==========================================================================================
Step          Operation
============= ==========================================================================================
Normalize     s = (16 - msb(P)) >> 1, N = P << 2s, so N lies in [2^15, 2^17)
Table         i = (N >> 10) - 32 (0 to 95), f = N mod 1024, seed g_i and step d_i from the table
Interpolate   Rm = g_i - ((d_i x f) >> 10)
============= ==========================================================================================

The table entries are computed from the chord of 2^24 / sqrt(x) over [x0, x0 + 1024], x0 = (i + 32) x 1024,
lowered by half of the largest amount by which the chord exceeds the curve in the segment. The seed is the
lowered chord at x0 rounded to an integer, and the step is the seed less the lowered chord at x0 + 1024 rounded to
an integer. ``RSQRT_TABLE`` in the
model lists them. Over every pivot the relative error of Rm x 2^(s - 24) is below 2^-14.

The column then forms, for i > j and with all products exact before the shift::

    L_ij = sat_18((sat_18(A_ij << s) x Rm) >> 16)            (each part; Lambda_ij = L_ij x 2^-8)
    A_kk = sat_18(A_kk - ((L_kj,I^2 + L_kj,Q^2) >> 16))       for k > j
    A_ik = sat_18(A_ik - ((L_ij x conj(L_kj)) >> 16))        for i > k > j (each part)
    F_ij = sat_18((L_ij x Rm) >> 17)                          (U_ij = F_ij x 2^(s_j - 15))
    C_j  = (Rm x Rm) >> 16                                    (1/P_j = C_j x 2^(2 s_j - 32))

Vector steps
~~~~~~~~~~~~

A vector x with exponent e is updated against its element k, with coefficients c_i (18-bit complex) for a set
of indices i, by one step::

    frame_i = (x_i << (15 - s_k)) - c_i x_k     for the listed i
    frame_i = x_i << (15 - s_k)                 for the others
    x, e = norm(frame, e + s_k - 15)

The frame is 37 bits wide and never overflows.

Forward substitution
~~~~~~~~~~~~~~~~~~~~

The channel vector of a symbol starts as x, e = norm(hbar, 0). Two steps on k = 0 and 1 with c_i = F_ik for
i > k give y_0 to y_2 in x. The last element is y_3 = norm((x_3 << (15 - s_2)) - F_32 x_2, e + s_2 - 15) with
its own exponent e_3.

SINR
~~~~

For each element j, with y_j and its exponent (e for j < 3, e_3 for j = 3), the term is
T_j = ((y_j,I^2 + y_j,Q^2) >> 18) x C_j with exponent t_j = 2 e + 2 s_j - 14. With t = max t_j, the sum
S = sum of T_j >> min(t - t_j, 40) gives z^H z = S x 2^t, and the SINR is::

    SINR = usat_16(S << min(g, 20))                             for g = t + 5 - E >= 0
    SINR = usat_16((S + 2^(n - 1)) >> n),  n = min(-g, 63)        otherwise

Back substitution
~~~~~~~~~~~~~~~~~

The back-substitution vectors hold x_i with the value x_i x 2^(e + s_i), which keeps every step in the form above.
With s_m = max(s_0, s_1, s_2), the data vector becomes x_i = (y_i x C_i) >> (s_m - s_i) for i = 0 to 2 (element 3
zero), exponent e + s_m - 32, and is normalized. Steps on k = 2 and 1 with c_i = conj(F_ki) for i < k give
alpha = A3^-1 v(0..2), with A3 the leading 3 x 3 block. The coupling vector beta = A3^-1 a3, with a3 the upper
part of column 3, starts as norm(conj(F_30), conj(F_31), conj(F_32), 0; -15) and takes the same two steps.
Both are independent of the last pivot.

Weights
~~~~~~~

The last weight w_3 = y_3 / P_3 is norm(y_3 x C_3, e_3 + 2 s_3 - 32), a mantissa m with exponent e_w. With
alpha (exponent e_a), beta (exponent e_b) and::

    f = max(e_a + s_m - 18, e_b + e_w + s_m, e_w - 18)

the frame is::

    frame_i = shift(alpha_i, max(e_a + s_i - f, -20)) - ((beta_i x m) >> min(f - e_b - e_w - s_i, 40))   for i < 3
    frame_3 = shift(m, max(e_w - f, -20))

where shift is a left shift for a positive amount and a floor right shift otherwise. Then
w, e_o = norm(frame, f, 14), q_raw = 8 - e_o + E and q = min(63, max(0, q_raw)), and each output part is
sat_16(shift(w_i, q - q_raw)). A one-symbol user gets zero weights, shift and SINR for symbol 1.

Accuracy
~~~~~~~~

The weights are compared with a floating-point solve of R' w = hbar, where R' is R with each clamped pivot's
raise (F - P) x 2^E added to its diagonal term, and kappa is the condition number of R'. For a PRB with no clamped
pivot and kappa below 2^15 the weights meet::

    |w x 2^(8 - q) - R'^-1 hbar| <= (2^-12 + kappa x 2^-13) |R'^-1 hbar|

whenever the reference lies inside the output range (the magnitude of R'^-1 hbar times 2^8 below 2^23). The SINR
is then within 1/256 + (2^-11 + kappa x 2^-14) x S of the reference S = hbar^H R'^-1 hbar x 2 / 16, and reads
254 or more where S is 255 or more. Above kappa = 2^15 the weight bound exceeds 4, so the weights carry no
accuracy there. A PRB with a clamped pivot gets the weights and SINR of its clamped factor, with no bound, because
R' is built from the quantized pivot, whose error is comparable to the floor. ``model/tests/test_solver.py``
checks the bounds on white-noise and interferer cases, and the clamp flag on rank-one, saturated, floor and zero
cases.

Schedule
~~~~~~~~

The solver issues five reads in cycles 0 to 4 (the covariance row, the channel row, then the covariance row
three more times) and asserts ``w_valid`` in cycle 63. One unit of four 18 x 18
multipliers serves the factorization and beta, and each symbol has its own unit of four multipliers and its own
normalization. The operands of a multiplier are selected and registered in the cycle before the multiply, and an
operand that is written in that same cycle is taken from the value being written. A multiplier registers its
product one cycle after its operand registers, and the sum, shift or saturation that follows is registered in the
next cycle. The shift amounts, the lifted minuend and the target of every substitution step are registered one
cycle ahead in the same way. A normalization finds the leading one in one cycle and shifts in the next, and the
final shift and saturation of the weights serves one antenna per cycle. Each of the three units decodes the
schedule from its own one-hot cycle register, started by the accepted PRB. Note that flat synthesis merges the
registers that the two symbol units compute alike, so in the netlist some selects of one symbol unit drive both
(fanouts up to about 850 before buffering). The table below gives the cycle in which each result is first held in a register.

=================================================== ======================
Result                                              Cycle
=================================================== ======================
Covariance row (on the read bus, not held)          2, 4 to 6
Channel vectors                                     4
Exponent E                                          3
Normalized diagonal, off-diagonal terms             5, 6 to 8
Normalized channel vectors                          6
Rm and s of columns 0, 1, 2, 3                      11, 22, 33, 44
C_0 to C_3                                          13, 24, 35, 46
Pivots of columns 1, 2, 3                           16, 27, 38
F_10, F_20, F_30, F_21, F_31, F_32                  16, 17, 18, 27, 28, 38
y_0 to y_2, y_3                                     32, 42
alpha, beta                                         49, 50
w_3 mantissa and exponent                           51
SINR                                                54
Weight shift, weights of antennas 0 to 3            60, 60 to 63
``w_valid``                                         63
=================================================== ======================

No step waits on the data, so the latency is the same for every PRB and mode. A new PRB can be accepted in the
cycle after ``w_valid``, so the solver takes 65 cycles per PRB when PRBs are waiting.

Memories
========

All 16 SRAMs are ASAP7 fakeram views behind wrappers whose read data is registered, so a read issued in cycle t
returns data in cycle t + 2. A register file read of a row that is written in the same cycle returns the old
word; a read in any later cycle returns the new one.

================ ==================== ============== =====================================================
Instance         Macro                Use            Row
================ ==================== ============== =====================================================
RE bank 0 to 3   fakeram_256x128      RE buffer      bank 2 x slot + s, row 12 x p + subcarrier
cov bank 0 to 7  fakeregfile_64x64    covariance     row {0, slot, p}: terms t(2b) (bits 31:0), t(2b+1)
                                                     (bits 63:32) in bank b; row {1, slot, p}: channel
LLR bank 0, 1    fakeregfile_128x64   LLR buffer     bank seq[1], row {seq[0], s, p, half}
taps             fakeram_32x46        smoother taps  row {bin, edge}: t0 bits 14:0, t1 29:15, t2 44:30
desc             fakeregfile_64x64    descriptors    64-entry FIFO of descriptor words
================ ==================== ============== =====================================================

A channel row holds symbol s in banks 4s to 4s + 3. Bank 4s + a holds hbar_I[a] in bits 15:0 and hbar_Q[a] in
bits 31:16. Bits 63:32 hold nf[s] in bank 4s, bin[s] (bits 34:32) in bank 4s + 1, and zero elsewhere. Every
register file is written in whole 64-bit words.

Scheduling and shared resources
===============================

Users and slots
---------------

Each accepted descriptor receives the next 2-bit sequence number, and its context (tag, cell, mode, sizes,
flags and report sums) stays in a four-entry table until its report leaves. A non-rejected user also takes the
next of two slots, alternately. A user starts only while the block is enabled and a context entry is free.
Disabling the block stops new users from starting and keeps queued descriptors. The block is idle when no
started user remains, whatever the descriptor queue holds.

RE buffer port
--------------

Each RE bank has one port. The combiner's reads have priority over ingest's writes, and ingest stalls
(``re_tready`` low) while its bank is taken. Rows are released PRB by PRB: ingest writes PRB p of a slot only
after the combiner has read PRB p (every symbol) of the slot's previous user. So a new user's symbol 0 is written
behind the combiner's reads of the previous user of its slot.

The combiner copies each PRB's data REs into a 16-RE stage, two per cycle (one from each symbol's bank, or one
per cycle for a one-symbol user), and releases the PRB's rows when the copy ends, so the release does not wait
for the multiply-accumulates. A stage entry is refilled with the next PRB's RE as soon as its RE has been
combined, so copying overlaps combining.

A slot turns over from ingest's claim of a user's first PRB to the release of its rows. With back-to-back
one-PRB, two-symbol users at one lane this takes 176 cycles, made up as listed below. C is ready at the final
tail's step 0, so the divider adds no cycles. The 176 cycles exceed the 144 that two slots allow, and ingest's
next claim of the slot follows the release by two cycles, so these users take 89 cycles each. Their rate is set
by the slot turnover, and the solver waits between them. The workload as a whole, most of whose PRBs belong to
16-PRB users, measures 71.87 cycles per PRB.

============================================================= ======
Step                                                          Cycles
============================================================= ======
Ingest, claim to the estimates of symbol 1                    64
Smoother                                                      11
``cov_accum``, symbol 1 head and final tail to the queued PRB 26
Solver, PRB taken to weights (first read to weights 63)       64
Combiner, weights to the release after the stage copy         11
Total                                                         176
============================================================= ======

The cycles were taken from the one-PRB users at the start of the bench's ``+test=workload`` run on commit bc3d092,
with an event probe bound to ``pucch_demod`` and the bench's register model moved to RES_GAIN as in the
Verification document (Bench runs). Commit d438272, before the divider, gives the same 176 cycles with the bench
unchanged.

Covariance read port
--------------------

The solver's five reads (the covariance row, the channel row, then the covariance row three more times) are
granted in consecutive cycles, ahead of ``cov_accum``. The solver keeps no copy of the covariance row and takes it
from the bus each time it needs it. A ``cov_accum`` read waits while the solver reads. ``cov_accum`` reads the covariance
row of symbol 0 and the channel row (for nf[0] and bin[0]) before writing the final row of a two-symbol PRB. A
PRB is handed to the solver only after its last row write, so every read of the solver returns the final row.

Solver and combiner
-------------------

The combiner holds two weight buffers. The solver starts a PRB only when it holds a buffer credit, so weights are
never replaced before the combiner has used them. The solver's schedule is fixed once started. Its latency from
the first covariance read to the weights written is the same for every PRB and mode, and at most 72 cycles.

Output back-pressure
--------------------

LLR words wait in the LLR buffer, which holds four users (one per sequence number). While ``llr_tready`` or
``rpt_tready`` is low, the combiner finishes the users in flight, then new users wait for a free context, then
descriptors queue, and finally ``desc_tready`` falls when the 64-entry queue is full. No data is lost.

Clocks, resets and modes
========================

Clocks
------

``clk_cfg`` is ``clk_core`` divided by two outside the block, phase-aligned from the same source. Every transfer
between them is a timed synchronous path, and there are no synchronizers. A clk_core pulse into clk_cfg logic is
held for two clk_core cycles, and clk_cfg events are edge-detected in clk_core, so no event is lost or doubled.
The taps write uses a level request, with address and data stable until a level acknowledge.

Clock tree
----------

Each clock enters at its pin on the south edge and passes its root mux (``clock_mux``, an AO21x2 SLVT cell that
selects ``scan_clk`` in shift), which stands beside the pin. The mux drives one BUFx16f per arm of the L, and each
of these starts a trunk of BUFx16f repeaters, spaced evenly and at most 120 um apart, to a hub at the centre of
the arm's clock pins. Each arm is cut into tiles of at most 75 um. The ungated registers of a tile hang on a tap
buffer, and a tile that holds clock gates has a head buffer that drives its tap and its gates. Four or more gates
of a tile that stand within 10 um of each other, such as the combiner's sixteen entry gates, share a BUFx16f
beside them, so that the head drives one short wire to the group and the gates see a sharp edge. A clock gate is
copied into every tile that holds at least 150 of its registers, or a group more than 100 um from the rest, and a
gate that clocks other gates is an ICGx8DC and drives them from beside it. The tree builder adds the levels below each tap and
gate, with leaves of at most 30 registers within 35 um. The builder can exceed that diameter, so a leaf of 20
registers or more whose registers span more than 55 um of half-perimeter is cut in two, each half on a BUFx12
fed from the same net (one leaf of 31 registers over 63.6 um had 65.3 ps of clock-pin slew at TT in run 039).
Each SRAM clock pin has a buffer of its own beside the
macro, fed from the input of a leaf buffer that clocks registers driving it. Delay buffers (BUFx4) ahead of the
heads and taps bring every tile to within one buffer of the tile whose latest clock pin is the latest. Their
count is set by the delay of one buffer as measured on the tree's own chains, about 22 ps at SS on the estimated
parasitics against a nominal 20 ps, so that no chain ends after that tile. Further delay buffers ahead of the
gated branches and the subtrees then bring the middle of every balance point to within 10 ps of the latest
middle.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the latest arrival at any clock pin with the late derate of 5 %, so a nominal latency of
333 ps is the most that meets the 350 ps limit at any corner.

The table below follows the latest and the earliest ``clk_core`` register of run 024 at SS, on the sign-off
extraction of its routed database, stage by stage. Each entry gives the delay of the cells and of the wires they
drive, in ps with the late derate.

=============================== ============================== ===============================
Stage                           ``u_solver.u_column``          ``u_solver.g_lane[1].u_lane``
                                ``.product[11]``, cell / wire  ``.last_exponent[2]``, cell / wire
=============================== ============================== ===============================
Port and root mux (AO21x2)      27.5 / 0.1                     27.5 / 0.1
Root driver (BUFx16f)           20.6 / 15.7                    20.6 / 15.1
Trunk repeaters (BUFx16f)       25.3 / 7.3 (one)               70.7 / 22.9 (three)
Hub (BUFx16f)                   26.2 / 13.4 (8 loads)          28.5 / 24.9 (28 loads)
Tap delay buffers (BUFx4)       255.2 / 0.3 (twelve)           38.3 / 0.2 (one)
Clock gate copy (ICGx4)         16.7 / 0.1                     26.6 / 5.3
Tree levels to the inner gate                                  52.1 / 2.2 (two)
Inner clock gate (ICGx4)                                       17.7 / 0.0
Branch delay buffers (BUFx4)    22.6 / 0.3 (one)               44.2 / 0.3 (two)
Tree levels (BUFx12)            49.8 / 5.2 (two)               25.1 / 2.7 (one)
Leaf (BUFx12)                   35.1 / 30.6 (78 pins)          26.8 / 1.1
Latency                         552.0                          452.9
=============================== ============================== ===============================

Delay buffers make up 278 ps of the latest register's latency and 83 ps of the earliest's. Without them the two
branches would arrive at 274 ps and 370 ps. The insertion delay was therefore set by the latest branch at the
tree stage, the solver's gate copy in the south arm, whose inner gates started their trees two levels below it
(552.8 ps at SS on the stage's estimated parasitics), and every other branch was padded up to it. The skew comes
from the difference between those estimated parasitics and the routed ones. A branch made of delay buffers keeps
its latency after routing, while a branch made of long wires gets faster: from the root driver to the south
hub's output the estimate gave 178.4 ps and the routed extraction 137.2 ps.

The lower bound on this outline is the sum of four parts. The clock must cross the rectilinear distance from its
pin to the farthest clock pin on a repeated wire, and 19,847 clock pins (19,820 flops and 27 SRAM pins) need
several buffer stages below it. The root mux and one clock gate add a stage each. The repeated-wire figures
below were measured in OpenSTA on a chain of BUFx16f SLVT repeaters with the platform's resistance and capacitance
per micron (run 030), and the best spacing is given for each.

================ ================= ================= =================
Layer            SS                TT                FF
================ ================= ================= =================
M5               0.426 at 120 um   0.365 at 100 um   0.331 at 100 um
M6               0.345 at 150 um   0.293 at 120 um   0.263 at 120 um
M7               0.320 at 150 um   0.273 at 150 um   0.248 at 120 um
================ ================= ================= =================

The figures are in ps/um. BUFx12 is 5 to 15 % slower per micron on each layer. A double-width wire, estimated
as half the resistance and a quarter more capacitance, gains about 0.05 ps/um on M6 and M7 at 150 to 200 um
spacing.

The clock-pin slew limit of 60 ps at TT allows a BUFx12 about 85 fF of lumped load. With leaves of 30 registers
(14 fF of clock pins and the cluster's wire) and up to 40 buffers per stage above them, three stages are the
fewest that reach 19,847 pins, but at that load each takes about 53 ps at SS. Four stages of about 30 fF each
(31.8 ps at SS, 23.7 ps at TT, 19.0 ps at FF) are faster and give the bound. The table below adds up the parts,
without derate, and gives the bound with the late derate on the last row. The clock gate is run 024's routed
ICGx4 at SS, scaled to TT and FF by the root mux's ratio.

==================================== =========== =========== ===========
Part                                 SS          TT          FF
==================================== =========== =========== ===========
Port and root mux (AO21x2)           23.8        17.6        14.1
Repeated wire on M7, 396.5 um        126.9       108.2       98.3
Four buffer stages (BUFx12, 30 fF)   127.2       94.8        76.0
Clock gate (ICGx4)                   15.9        11.8        9.5
Sum                                  293.8       232.4       197.9
Bound with the late derate           308.5       244.0       207.8
==================================== =========== =========== ===========

The bound counts the trunk's repeaters and the tree's stages apart, as in a trunk that feeds a local tree. It is
under the limit at every corner when the trunk runs on M7. The flow's estimated parasitics charge clock wires at
M5's resistance, and there the same sum is 352.6 ps at SS, over the limit, so on those parasitics the limit cannot
be met from today's pins.

The farthest clock pin is 396.5 um from the clock pins at x = 16 um on the south edge (run 024's placement). On the
outer edges, away from the notch, the distance is smallest at x = 71 um on the south edge (a quarter of the
side) or at y = 70.5 um on the west edge, where it is 341.8 um. That position saves 54.7 um, or 17.5 ps at SS on
M7 and 23.3 ps on M5, and brings the bound to 290.1 ps at SS (328.1 ps on M5's resistance).

The tree described above reaches 493.0 ps at SS, 380.7 ps at TT and 329.5 ps at FF on run 024's placement after
global routing, on estimated parasitics (run 030), so the limit is met at FF only. Delay buffers still pad most
branches up to the latest one of the tree stage, the branch behind the solver's nested gates.

On run 045's routed database (the tree of run 043) the balance target is set at the tree stage by the south arm's
tile head ``south_0_0``, whose latest sink was 470.4 ps on the stage's estimated parasitics with no delay buffer.
That head drives the combiner's two 288-register buffer gates, its sixteen 128-register entry gates and the
solver's weight gates. Every other branch was padded to within 10 ps of 477.6 ps, among them the corner arm's
solver branch with seven tap delay buffers. After routing the order is reversed. The table below follows both
registers at SS on the views' extraction, with early arrivals in ps as ``report_checks -format
full_clock_expanded`` to each register's data pin gives them for the capture clock (an OpenROAD session on the
final database, not a make target). The clock report gives them 490.2 ps and 417.8 ps of late latency, the latest
and earliest of ``clk_core``.

=============================== ============================== ===============================
Stage                           ``u_solver.u_column``          ``u_combiner.g_entry[6]``
                                ``.scale_shift[0]`` (corner)   ``.entry[56]`` (south)
=============================== ============================== ===============================
Port and root mux (AO21x2)      32.4                           32.4
Root driver (BUFx16f)           21.4                           21.6
Trunk repeaters (BUFx16f)                                      77.0 (two)
Hub (BUFx16f)                   56.1                           40.1
Tap delay buffers (BUFx4)       159.7 (seven)
Head (BUFx16f)                  16.6 (2 loads)                 41.5 (21 loads, 57 fF)
Clock gate (ICGx4)              14.5                           46.9
Branch delay buffer (BUFx4)     20.1                           21.4
Tree levels (BUFx12)            99.4 (three)                   73.2 (three)
Pin wire                        7.5                            0.4
Latency                         427.6                          354.1
=============================== ============================== ===============================

The south register's early arrival of 354.1 ps lies far below the 470.4 ps estimated at the tree stage for the
latest sink of its head, so the trunk and the loaded head routed faster than estimated, while the seven delay
buffers of the corner branch kept their delay. Without them the corner register would arrive near 268 ps. The
insertion delay is therefore set by the estimate of the south arm's slowest branch, and a tree that meets the limit
must shorten that branch (fewer loads on its head and a stronger gate ahead of the 288 registers) and balance on
parasitics closer to the routed ones.

On the placement of runs 049 to 053 the same head drives its tap, the solver's weight gates and a buffer beside
the combiner's sixteen entry gates. With the chain lengths set from the measured buffer delay, the latest tile
stays that head's at 475.0 ps at SS on the tree stage's estimates, and the latest balance middle is 468.3 ps
(run 053). After routing the insertion delay of that tree is 470.6, 380.5 and 333.9 ps at SS, TT and FF, and its
latest pin at every corner is an entry register at the end of a leaf whose buffer stands 48.9 um from it.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and synchronous to their own clocks. Each passes a two-stage
pipeline (``reset_pipe``) before use. Cycles are counted in the reset's own clock, cycle k following edge k. If the
port is first sampled low at edge n and first sampled high again at edge m, the first stage (``reset_early``) is
asserted in cycles n to m - 1 and the second, which resets the units, in cycles n + 1 to m. The reset is in effect
in cycles n + 1 to m, and cycle m + 1 is the first cycle after it. At the minimum length of ``rst_core_n`` (low in
cycles 0 to 15), n = 1 and m = 17.

The ready and valid registers that drive ``re_tready``, ``desc_tready``, ``llr_tvalid`` and ``rpt_tvalid`` load
zero at every edge that follows a cycle in which either stage is asserted, so they are low in cycles n + 1 to
m + 1. Both stages are internal registers, and the outputs come straight from their registers with no gate at
the port. Every other register of the stream ports (port registers, skid entries, queue pointers and counts)
clears under the second stage. The AXI4-Lite ready and valid outputs are gated by the second stage of the clk_cfg
reset and are low in cycles n + 1 to m. Transfers can still happen at edges n and n + 1.

CTRL.enable clears, and no register write starts, while the first stage of the clk_cfg reset is asserted. The
enable that clk_core sees therefore falls one clk_core cycle before the registers take their reset values, so no
user starts on a copy of the reset values, and a register or TAPS[r] write whose handshakes complete at edge n or
n + 1 changes nothing.

A clk_core reset alone clears the descriptor queue, the contexts and slots, every pipeline and the output streams.
Register contents survive. A TAPS[r] write that meets the reset is refused or written as the Cassiopeia-Pucch
Interface document, section Registers, gives. Every user whose report has not been transferred by
edge n + 1 is dropped. A report is offered one cycle after its user's last LLR word is taken at the earliest, so
this includes users whose LLR packet is complete. The cycles seen at the ports, and what the RE demapper, the
scheduler and the UCI decoder must discard, are specified in the Cassiopeia-Pucch Interface document, section
Resets at the ports.

A clk_cfg reset alone returns the registers to their reset values (the block disabled, no taps rows loaded).
Users in flight complete with the configuration they started with, and queued descriptors wait until the block is
enabled again.

SRAM contents are never cleared. Every valid bit lives in flip-flops.

The minimum lengths below cover the two pipeline stages, at least one cycle of internal reset for every register,
and the handshakes between the clocks.

================ ============== ===================================================================
Reset            Minimum length Reason
================ ============== ===================================================================
``rst_core_n``   16 clk_core    Two pipeline stages, one cycle of internal reset, and margin for
                                the taps handshake and the clk_cfg status sample
``rst_cfg_n``    8 clk_cfg      Two pipeline stages, one cycle of internal reset, and the
                                clk_core side of the taps handshake, which needs two clk_cfg cycles
================ ============== ===================================================================

Modes
-----

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1).
In shift, a clock mux at each root selects ``scan_clk``, SRAM enables are held off, and clock gates are open.
Eight scan chains (seven of clk_core flops, one of clk_cfg flops) start and end at the south edge.
Each chain is ordered along its clock tree once the tree is built, so that neighbouring flops share a leaf
buffer or the nearest branch.

Timing
======

Timing is signed off in both modes at the slow corner (SS, 0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% OCV on cells and nets, 10% on the SRAM macros (typical-only views), 30 ps of setup and 8 ps of hold
uncertainty. Port budgets count from the mean clock arrival at the registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loaded with 5 fF.

========================= =========== ============ ==========================
Interface                 Clock       Delay        Edge
========================= =========== ============ ==========================
RE input (``re_*``)       clk_core    410 ps       west
Descriptors (``desc_*``)  clk_core    550 ps       south
LLR output (``llr_*``)    clk_core    410 ps       east, below the notch
Reports (``rpt_*``)       clk_core    510 ps       east, below the notch
AXI4-Lite (``cfg_*``)     clk_cfg     1,020 ps     south
``rst_core_n``            clk_core    510 ps       south
``rst_cfg_n``             clk_cfg     1,020 ps     south
Other ports, ``func``     clk_core    510 ps       south
Every port, ``shift``     scan_clk    3.0 ns       south
========================= =========== ============ ==========================

The stream ports are registered at the block edge, so each port delay covers little more than wire and
buffers. The table below gives, for each stream port, the logic between the port and its first registers
(inputs) or between its last register and the port (outputs), in the RTL and in the synthesized netlist of run
027, with the number of registers that the port reaches. The time left is what remains of the 1,017.25 ps
clk_core period after the port delay and 30 ps of setup uncertainty. For an input it covers the net with its
buffers, the gates and the register's setup, and for an output the clock-to-output delay and the net.

=============================== ===== ====================== ============================ ========= =========
Port                            Dir   RTL gates              Netlist cells                Registers Time left
=============================== ===== ====================== ============================ ========= =========
``re_tdata``                    in    1 (load select)        1                            1 each    577 ps
``re_tvalid``, ``re_tlast``     in    1 to each register     1 to the port register,      2 each    577 ps
                                                             3 to ``re_tready``
``re_tready``                   out   0                      1 (inverter)                           577 ps
``desc_tdata``                  in    0                      0                            1 each    437 ps
``desc_tvalid``                 in    1 to each register     1 to ``input_valid``,        2         437 ps
                                                             2 to ``desc_tready``
``desc_tready``                 out   0                      1 (inverter)                           437 ps
``llr_tdata``, ``llr_tvalid``,  out   0                      1 (inverter)                           577 ps
``llr_tlast``
``llr_tready``                  in    1 select per register  2 to 3                       77        577 ps
``rpt_tdata``, ``rpt_tvalid``   out   0                      1 (inverter)                           477 ps
``rpt_tready``                  in    1 select per register  1 to 3                       4         477 ps
=============================== ===== ====================== ============================ ========= =========

The inverter at each output restores the QN output of the kit's flip-flop. Synthesis maps a port's single RTL
gate into up to three small cells, because its delay mapping does not know the input delays, but no port drives
more than its own few cones. An output-ready input cannot end in one register, because the source must offer
its next word in the cycle after a transfer. ``llr_tready`` therefore selects the next value of the LLR output
register (68 bits), its queue read pointer and count (4 bits) and the user-done event (3 bits), 75 register bits
that the netlist holds in 77 flops, and placement buffers its net to those loads.

The clock targets are 80 ps of skew or less over the clk_core flops and SRAM clock pins (with each macro's
modeled internal clock delay, zero in the shipped views) and between clk_core and clk_cfg endpoints, and 350 ps
of insertion delay or less. Hold buffers may take at most 10% of the standard-cell area and SLVT cells at most
32% of the cells. Signals route on M1 to M7, and M8 and M9 carry power only.

Floorplan
=========

The outline is an L: the bounding box with its northeast quarter removed, which leaves a notch for another
block's SRAM column. The core area is (cell area + macro area) / 0.53 and is three quarters of the square box,
against the plan's first estimate of a 195 um side.

The RTL is frozen at commit 8601f4d, and the outline with it. The netlist of that RTL (run 017, 21,530 um2 of
synthesized cells with scan flops, and 8,355 um2 of macros) gives the figures below at 52.9 % utilization.

========================== ==========================================
Figure                     Value
========================== ==========================================
Bounding box               280.26 x 280.26 um, origin at (0, 0)
Notch                      140.13 x 140.13 um, from (140.13, 140.13)
Die area                   58,909 um2
Core area                  56,506 um2, 2.16 um inside the die edge
========================== ==========================================

After the freeze an RTL change needs a reason from a report, a review or a failing test, and the outline stays
as it is.

The RTL changes made after the freeze are listed below with their reasons.

=========== ===================================================================================================
Commit      Change and reason
=========== ===================================================================================================
ac6386c     ``solver_norm`` keeps a copy of its shift distance register in each of its eight parts. In the sign-off
            of run 023 all 66 setup misses at SS (worst -34.3 ps) started at the single amount register, which
            reached the eight shifters of lane 0 through a tree of buffers.
2945735     Registers at the stream ports: every input of the RE, descriptor and output-ready interfaces reaches
            its first register through at most one gate, and every stream output comes straight from a register.
            In run 024 the worst setup path at SS started at ``re_tvalid`` and ran through AND gates and a tree
            of seven buffers to the 128 write enables of ingest's input buffer (Stream port registers below).
5da49b6     ``solver_column`` keeps a copy of the block exponent's shift (E + 16) in each of its four scaling units.
            In the sign-off parasitics of run 024 the worst path into ``off_i`` (-29.8 ps at SS) started at the
            single exponent register and spent 330 ps in the buffers that carried it to the four shifters.
d4ecd33     The IRC residual sum is divided by the summed residual gain of the pilots' own taps rows (RES_GAIN per
            row in ``cfg_regs`` and ``cfg_shadow``, the sum and a serial divider in ``cov_accum``, two bits per
            cycle from b9ef4ae), in place of RES_SCALE of symbol 0's bin. Under white noise the loaded diagonal
            was 1.50 sigma^2 for one-PRB users and 4.82 sigma^2 for a mix of bins with g = 0.100 and 2/3
            (review finding RV-7), and is 2 sigma^2 for every allocation now. Synthesis of b9ef4ae gives
            151,057 cells and 20,618 flops against 147,590 and 19,820 of run 024, or 507 um2 more cell area.
1bf8946     ``cov_accum`` registers the taps row's gain before adding it to G, and starts the division one cycle
            later. At global route of run 031 the selection and the addition in one cycle set the worst setup
            path (-47.9 ps at SS). The bench's workload then measures 71.94 cycles per PRB (71.87 before).
2123063     ``ingest`` keeps four copies of its skid flag (``skid_valid``), loaded with the flag's next value, and
            copy a selects antenna a's 32 bits of the input buffer's head. The flag itself drives only the head's
            last bit, the pops and the buffer level, and the flag and its copies are kept in synthesis. In the
            sign-off of run 034, 21 of the setup endpoints that missed at SS ran from ``skid_valid``, which drove
            about 140 selects through four buffer levels, into the pilot estimate registers
            (``g_diff[*].current_q``). With every cell on that path swapped to SLVT (run 036) it still missed by
            13.3 ps. The twelve top-level bench runs print the same lines as on b8123ab, and the workload still
            measures 71.94 cycles per PRB.
cc42186     Each solver lane's quadrature adder takes its own copies of the tail selects (``tail_q``,
            ``tail_first_q``), and ``tail`` and ``tail_first`` drive the in-phase adder only. In the sign-off of
            run 035 the worst setup path at SS (-13.6 ps) ran from lane 0's ``tail``, which drove about 230
            operand selects of both adders through nine buffers, into ``frame[293]``. Every solver register is
            kept in synthesis, so the copies stay apart. ``make ci-function`` on cc42186 passed bench, coverage
            and mutants (17 of 17, 3 of 3 and 2 of 2 items, workload 71.94 cycles per PRB); synthesis gives
            151,084 cells and 20,669 flops.
87faa18     The quadrature adder also takes its own copy of the conjugate select (``use_conjugate_q``). After the
            swap stage of run 038 the worst setup path at SS (-16.6 ps) ran from lane 1's ``use_conjugate``,
            which set the sign of both 38-bit products of the two adders through four buffers and an inverter,
            into ``frame[188]``. ``make ci-function`` on 87faa18 passed design, bench, coverage and mutants (14 of
            14, 17 of 17, 3 of 3 and 2 of 2 items, workload 71.94 cycles per PRB). In the sign-off of run 039
            (1fdce53) setup at SS is met with +1.0 ps.
=========== ===================================================================================================

Stream port registers
---------------------

In run 024 the worst setup path at SS, read after the ECO repair on routed parasitics, missed by 44.1 ps (57.4 ps
in that run's sign-off). It started at ``re_tvalid`` with its 410 ps input delay, passed an AND3, two hold buffers
and an AND2 that formed the buffer's write enable, and fanned out through seven buffers to the 128 enables of
``u_ingest.buffer_data``. An input with that budget cannot drive a 128-bit enable tree.

The change keeps every existing buffer and moves the port side of each into registers. Ingest's two-entry input
buffer becomes a port register, which takes the port in every cycle in which ``re_tready`` is high, and one skid
entry. ``desc_queue`` loads its port register in every cycle and marks the word taken one cycle later.
``llr_out`` replaces its three-entry shifting skid with a three-entry circular queue, so that ``llr_tready``
selects only the output register, the queue's read pointer and count, and not the queue entries.
``report_out`` already drove ``rpt_tdata`` from its own register, which is kept, and ``rpt_tready`` now selects
the next value of its valid and sequence registers. The ready and valid outputs lose the AND gate with the unit
reset, and their registers clear while either stage of the reset pipeline is asserted instead (see Resets).

The transfers seen at the pins are unchanged. The unit testbench runs of ingest, ``desc_queue``, ``llr_out`` and
``report_out`` on commit 2945735 took the same number of cycles as on the frozen RTL, and the top-level bench's
workload still measures 71.87 cycles per PRB. The synthesized netlist of run 027 has 147,049 cells and 19,825
flip-flops, against 147,590 and 19,820 in run 024.

Regions and power grid
----------------------

The regions follow the data flow. Ingest and ``dmrs_gen`` sit in the north arm's west, beside the RE pins. The
smoother, ``cov_accum`` and the solver sit in the north arm's east and south, with the taps SRAM and the eight
covariance banks as four columns of two in two facing pairs. The four RE banks stand in a row below the inside
corner, the descriptor FIFO and the control units in the southwest, and the combiner, ``llr_out`` and
``report_out`` with the LLR banks in the east arm. Macros stand upright (R0 or MY) with their pin edge toward their
logic. Clock pins sit at the west end of the south edge, 396.5 um in rectilinear distance from the farthest clock
pin of the core (run 030). The clock tree section gives the position on the edge that shortens this to 341.8 um.

The power grid uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch that also cross the macros, and M7, M8
and M9 straps at 10.8 um, whose M9 straps are the block's supply pins. Each macro has its own M5 straps at 1.08 um
over its M4 supply pins. The static drop limit is 3% per rail with SRAM power of 8 mW (256x128), 3 mW (64x64 and
128x64) and 1 mW (32x46) per macro.
