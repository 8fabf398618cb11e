// =============================================================================
// cov_accum.sv : residual covariance, normalization and PRB hand-off
// =============================================================================

module cov_accum (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [31:0][15:0]     cfg_res_gain,

  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic [1:0]            res_seq,
  input  logic                  res_slot,
  input  logic [3:0]            res_prb,
  input  logic                  res_sym,
  input  logic                  res_last_prb,
  input  logic                  res_two_sym,
  input  logic                  res_irc,
  input  logic [3:0][3:0][33:0] res_r,
  input  logic [3:0][31:0]      res_hbar,
  input  logic [30:0]           res_nf,
  input  logic [2:0]            res_bin,

  output logic                  cw_valid,
  output logic [5:0]            cw_row,
  output logic [7:0]            cw_bank_mask,
  output logic [511:0]          cw_data,
  output logic                  ar_valid,
  output logic [5:0]            ar_row,
  input  logic                  ar_ready,
  input  logic [511:0]          rd_data,
  input  logic                  ar_data_valid,

  output logic                  pr_valid,
  input  logic                  pr_ready,
  output logic [1:0]            pr_seq,
  output logic                  pr_slot,
  output logic [3:0]            pr_prb,
  output logic                  pr_two_sym,
  output logic                  pr_last
);

  localparam logic [1:0] ModeFirst  = 2'd0;
  localparam logic [1:0] ModeSecond = 2'd1;
  localparam logic [1:0] ModeHigh   = 2'd2;
  localparam logic [1:0] ModeLow    = 2'd3;

  localparam logic [2:0] OpNone   = 3'd0;
  localparam logic [2:0] OpFirst  = 3'd1;
  localparam logic [2:0] OpSecond = 3'd2;
  localparam logic [2:0] OpLoad   = 3'd3;
  localparam logic [2:0] OpAdd    = 3'd4;

  // Final tail steps
  localparam logic [2:0] StepLastIssue = 3'd4;
  localparam logic [2:0] StepWrite     = 3'd7;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // The residuals shift down one pilot after each pilot, so the multipliers
  // always read pilot slot 0. negated_q holds -rQ of that pilot.

  logic                  in_valid;
  logic                  in_valid_next;
  logic [3:0][3:0][33:0] in_r;
  logic [67:0]           negated_q;
  logic [135:0]          pilot_next;
  logic [30:0]           in_nf;
  logic [2:0]            in_bin;
  logic [1:0]            in_seq;
  logic                  in_slot;
  logic [3:0]            in_prb;
  logic                  in_sym;
  logic                  in_last_prb;
  logic                  in_two_sym;
  logic                  in_irc;
  logic                  in_read;
  logic                  in_final;
  logic                  head_busy;
  logic [3:0]            head_count;
  logic                  head_done;
  logic                  pilot_shift;
  logic                  take;

  assign in_read     = in_two_sym && in_sym;
  assign in_final    = !in_two_sym || in_sym;
  assign head_done   = head_busy && head_count == 4'd15;
  assign pilot_shift = head_busy && head_count[1:0] == 2'd3 && head_count != 4'd15;
  assign pilot_next  = in_valid ? in_r[1] : res_r[0];
  assign take        = res_valid && res_ready;

  always_comb begin
    in_valid_next = in_valid;
    if (reset) begin
      in_valid_next = 1'b0;
    end else if (take) begin
      in_valid_next = 1'b1;
    end else if (head_done) begin
      in_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    in_valid <= in_valid_next;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_r        <= res_r;
      in_nf       <= res_nf;
      in_bin      <= res_bin;
      in_seq      <= res_seq;
      in_slot     <= res_slot;
      in_prb      <= res_prb;
      in_sym      <= res_sym;
      in_last_prb <= res_last_prb;
      in_two_sym  <= res_two_sym;
      in_irc      <= res_irc;
    end else if (pilot_shift) begin
      in_r[2:0] <= in_r[3:1];
    end
    if (take || pilot_shift) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        negated_q[17 * antenna +: 17] <= -pilot_next[34 * antenna + 17 +: 17];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  // The head runs the outer products of one PRB and symbol (c0 to c15, one
  // pilot per four cycles) and passes it to the tail, which writes S_0 or
  // normalizes, writes the final row and queues the PRB. A product is
  // accumulated two cycles after its operands are selected, so the last sum of
  // a head is complete at the end of tail step 1. A head starts only when the
  // tail no longer needs the multipliers or the sums.

  logic        tail_valid;
  logic        tail_valid_next;
  logic [2:0]  tail_step;
  logic [2:0]  tail_step_next;
  logic        tail_final;
  logic        tail_final_next;
  logic [1:0]  tail_seq;
  logic        tail_slot;
  logic [3:0]  tail_prb;
  logic        tail_two_sym;
  logic        tail_last_prb;
  logic        tail_irc;
  logic [30:0] tail_nf;
  logic        tail_ready;
  logic        tail_write;
  logic        tail_write_next;
  logic        tail_clears_read;
  logic        tail_clears_start;
  logic        head_busy_next;
  logic [3:0]  head_count_next;
  logic [5:0]  queue_count;
  logic        credit;
  logic        head_waiting;
  logic        head_start;
  logic        cov_request;
  logic        chan_request;
  logic        grant;
  logic [4:0]  read_key;
  logic [1:0]  read_pipe;
  logic [1:0]  read_chan_pipe;
  logic        chan_have;
  logic [30:0] chan_nf;
  logic [2:0]  chan_bin;
  logic        reciprocal_ready;
  logic        reciprocal_taken;

  // The first sum of a head is written at the end of the tail's row write,
  // and a read's S_0 lands two cycles after its grant. A read of S_0 must
  // also come after its write, so it waits for a symbol 0 tail to finish.
  assign tail_clears_read  = !tail_valid || (tail_final && tail_step >= StepLastIssue + 3'd1);
  assign tail_clears_start = !tail_valid || !tail_final || tail_step >= StepLastIssue;

  assign credit       = !in_final || (queue_count + 6'(tail_valid && tail_final) < 6'd32);
  assign head_waiting = in_valid && !head_busy;
  assign head_start   = head_waiting && !in_read && credit && tail_clears_start;
  assign cov_request  = head_waiting && in_read && credit && tail_clears_read && !chan_request;

  assign ar_valid = cov_request || chan_request;
  assign ar_row   = chan_request ? {1'b1, read_key} : {1'b0, in_slot, in_prb};
  assign grant    = ar_valid && ar_ready;

  always_comb begin
    head_busy_next  = head_busy;
    head_count_next = head_count;
    if (reset) begin
      head_busy_next  = 1'b0;
      head_count_next = 4'd0;
    end else if (head_start || (cov_request && grant)) begin
      head_busy_next  = 1'b1;
      head_count_next = 4'd0;
    end else if (head_done) begin
      head_busy_next  = 1'b0;
    end else if (head_busy) begin
      head_count_next = head_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_busy  <= head_busy_next;
    head_count <= head_count_next;
  end

  // Channel row read of symbol 0 follows the covariance read
  always_ff @(posedge clk) begin
    if (reset) begin
      chan_request <= 1'b0;
    end else if (cov_request && grant) begin
      chan_request <= 1'b1;
    end else if (grant) begin
      chan_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cov_request && grant) begin
      read_key <= {in_slot, in_prb};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe      <= 2'd0;
      read_chan_pipe <= 2'd0;
    end else begin
      read_pipe      <= {read_pipe[0], grant};
      read_chan_pipe <= {read_chan_pipe[0], grant && chan_request};
    end
  end

  always_ff @(posedge clk) begin
    if (read_chan_pipe[1]) begin
      chan_nf  <= rd_data[62:32];
      chan_bin <= rd_data[98:96];
    end
  end

  // Tail
  assign tail_ready = (!tail_two_sym || chan_have) && reciprocal_ready;
  assign tail_write = tail_valid && tail_step == (tail_final ? StepWrite : 3'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_have <= 1'b0;
    end else if (read_chan_pipe[1]) begin
      chan_have <= 1'b1;
    end else if (reciprocal_taken) begin
      chan_have <= 1'b0;
    end
  end

  assign reciprocal_taken = tail_valid && tail_final && tail_step == 3'd0 && tail_ready;

  always_comb begin
    tail_valid_next = tail_valid;
    tail_step_next  = tail_step;
    tail_final_next = head_done ? in_final : tail_final;
    if (reset) begin
      tail_valid_next = 1'b0;
      tail_step_next  = 3'd0;
    end else if (head_done) begin
      tail_valid_next = 1'b1;
      tail_step_next  = 3'd0;
    end else if (tail_write) begin
      tail_valid_next = 1'b0;
    end else if (tail_valid && !(tail_final && tail_step == 3'd0 && !tail_ready)) begin
      tail_step_next  = tail_step + 3'd1;
    end
  end

  assign tail_write_next = tail_valid_next && tail_step_next == (tail_final_next ? StepWrite : 3'd2);

  always_ff @(posedge clk) begin
    tail_valid <= tail_valid_next;
    tail_step  <= tail_step_next;
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      tail_final    <= in_final;
      tail_seq      <= in_seq;
      tail_slot     <= in_slot;
      tail_prb      <= in_prb;
      tail_two_sym  <= in_two_sym;
      tail_last_prb <= in_last_prb;
      tail_irc      <= in_irc;
      tail_nf       <= in_nf;
    end
  end

  // Loading of the PRB
  logic [32:0] load_value;
  logic [30:0] noise_prb;

  assign noise_prb = tail_two_sym ? 31'(({1'b0, chan_nf} + {1'b0, tail_nf}) >> 1) : tail_nf;

  always_ff @(posedge clk) begin
    if (tail_valid && tail_step == 3'd0) begin
      load_value <= tail_irc ? {2'b00, noise_prb} : {1'b0, noise_prb, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Residual gain sum and reciprocal
  // ---------------------------------------------------------------------------
  // A final head adds RES_GAIN of each pilot's taps row {bin, edge}, one pilot
  // per cycle: its own symbol first, then symbol 0 once the channel row has
  // brought bin[0]. A restoring divider then forms C = 2^26 / G two bits per
  // cycle, and the tail waits for C at its step 0. The edge classes follow
  // from the PRB's place in the user (Arithmetic, Smoother).
  //
  // Two bits per cycle keep C ready by step 0 unless the solver holds off the
  // channel row read. With one bit per cycle every PRB waited eight cycles,
  // and the workload run took 72.45 cycles per PRB.
  //
  // The PRB's edge flags are kept from the start, because the bin of symbol
  // 0 can land after the head has ended and the next PRB has been taken. C is
  // taken at tail step 0 and read by the issue steps up to 4. The next head,
  // and so the next division, starts only at step 4, and the division's first
  // change comes four cycles later.

  logic        gain_start;
  logic        gain_busy;
  logic [2:0]  gain_pilot;
  logic        gain_step;
  logic        gain_end;
  logic [2:0]  gain_bin;
  logic        gain_first;
  logic        gain_last;
  logic [1:0]  gain_edge;
  logic [15:0] gain_value;
  logic        gain_add;
  logic        gain_done;
  logic [18:0] gain_total;
  logic        gain_saturate;
  logic        divide_busy;
  logic        divide_end;
  logic [2:0]  divide_count;
  logic [18:0] divide_remainder;
  logic [20:0] divide_quadruple;
  logic [21:0] divide_less_one;
  logic [21:0] divide_less_two;
  logic [21:0] divide_less_three;
  logic [15:0] reciprocal;

  assign gain_start = (head_start || (cov_request && grant)) && in_final;
  assign gain_step  = gain_busy && (!gain_pilot[2] || chan_have);
  assign gain_end   = gain_step && gain_pilot[1:0] == 2'd3 && (gain_pilot[2] || !in_two_sym);
  assign gain_bin   = gain_pilot[2] ? chan_bin : in_bin;

  always_comb begin
    case (gain_pilot[1:0])
      2'd0:    gain_edge = gain_first ? 2'd1 : 2'd0;
      2'd1:    gain_edge = gain_first ? 2'd3 : 2'd0;
      2'd2:    gain_edge = gain_last ? 2'd3 : 2'd0;
      default: gain_edge = gain_last ? 2'd2 : 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_busy <= 1'b0;
      gain_add  <= 1'b0;
      gain_done <= 1'b0;
    end else begin
      if (gain_start) begin
        gain_busy <= 1'b1;
      end else if (gain_end) begin
        gain_busy <= 1'b0;
      end
      gain_add  <= gain_step;
      gain_done <= gain_end;
    end
  end

  // The edge flags follow the head's PRB while the gain is idle and hold once
  // it starts, so they take the start cycle's values without gain_start, whose
  // request and credit logic set the worst path at placement (-146.1 ps, run
  // 032). The checks below assert that no start comes while the gain is busy.
  always_ff @(posedge clk) begin
    if (!gain_busy) begin
      gain_first <= in_prb == 4'd0;
      gain_last  <= in_last_prb;
    end
  end

  // The row's gain is registered before it is added. Selected and added in
  // one cycle, it set the worst setup path at global route (-47.9 ps, run 031).
  always_ff @(posedge clk) begin
    if (gain_start) begin
      gain_pilot <= 3'd0;
    end else if (gain_step) begin
      gain_pilot <= gain_pilot + 3'd1;
    end
    if (gain_step) begin
      gain_value <= cfg_res_gain[{gain_bin, gain_edge}];
    end
    if (gain_start) begin
      gain_total <= '0;
    end else if (gain_add) begin
      gain_total <= gain_total + 19'(gain_value);
    end
  end

  // C = 65535 for G <= 1024, whose quotient needs more than 16 bits
  assign gain_saturate     = gain_total <= 19'd1024;
  assign divide_end        = divide_busy && (gain_saturate || divide_count == 3'd7);

  // Quotient digit from 4P against G, 2G and 3G, with P < G throughout
  assign divide_quadruple  = {divide_remainder, 2'b00};
  assign divide_less_one   = {1'b0, divide_quadruple} - {3'b000, gain_total};
  assign divide_less_two   = {1'b0, divide_quadruple} - {2'b00, gain_total, 1'b0};
  assign divide_less_three = {1'b0, divide_quadruple} - {3'b000, gain_total} - {2'b00, gain_total, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_busy      <= 1'b0;
      reciprocal_ready <= 1'b0;
    end else begin
      if (gain_done) begin
        divide_busy <= 1'b1;
      end else if (divide_end) begin
        divide_busy <= 1'b0;
      end
      if (divide_end) begin
        reciprocal_ready <= 1'b1;
      end else if (reciprocal_taken) begin
        reciprocal_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gain_done) begin
      divide_count     <= 3'd0;
      divide_remainder <= 19'd1024;
    end else if (divide_busy) begin
      divide_count <= divide_count + 3'd1;
      if (gain_saturate) begin
        reciprocal <= 16'hffff;
      end else if (!divide_less_three[21]) begin
        reciprocal       <= {reciprocal[13:0], 2'd3};
        divide_remainder <= divide_less_three[18:0];
      end else if (!divide_less_two[21]) begin
        reciprocal       <= {reciprocal[13:0], 2'd2};
        divide_remainder <= divide_less_two[18:0];
      end else if (!divide_less_one[21]) begin
        reciprocal       <= {reciprocal[13:0], 2'd1};
        divide_remainder <= divide_less_one[18:0];
      end else begin
        reciprocal       <= {reciprocal[13:0], 2'd0};
        divide_remainder <= divide_quadruple[18:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply and accumulate, eight lanes of two terms
  // ---------------------------------------------------------------------------
  // Lane L owns terms L and L + 8. Per pilot it takes the first and second
  // product of its first term, then of its second term. First product:
  // rI_a rI_b (real), rQ_a rI_b (imaginary). Second product: rQ_a rQ_b
  // (real), -rI_a rQ_b (imaginary). Each product enters the sum shifted right
  // by 4 on its own; the carry of the two dropped nibbles of a pilot restores
  // floor((p1 + p2) / 16). The normalization splits S into halves, S_hi x C
  // and S_lo x C, in two cycles per term, so that (S x C) >>> 14 is
  // 4 S_hi C + ((S_lo C) >> 14).
  // Diagonal loading is added before the final saturation. A diagonal term is
  // never negative, so this equals saturating first.
  //
  // Operands are selected into registers in the issue cycle, multiplied in the
  // next and accumulated in the one after. The selects of the issue cycle are
  // decoded a cycle ahead from the next state and registered once per lane.

  logic [1:0]   mode_next;
  logic         second_next;
  logic [2:0]   op_next;
  logic [2:0]   op_issue;
  logic [2:0]   op_multiply;
  logic [2:0]   op_accumulate;
  logic         second_issue;
  logic         second_multiply;
  logic         second_accumulate;
  logic         clear_issue;
  logic         clear_multiply;
  logic         tail_issue_next;
  logic         base_arrives;
  logic [135:0] pilot;
  logic [511:0] cov_word;

  // Issue of the next cycle
  always_comb begin
    mode_next       = ModeFirst;
    second_next     = 1'b0;
    op_next         = OpNone;
    tail_issue_next = tail_valid_next && tail_final_next && tail_step_next >= 3'd1
                      && tail_step_next <= StepLastIssue;
    if (head_busy_next) begin
      mode_next   = head_count_next[0] ? ModeSecond : ModeFirst;
      second_next = head_count_next[1];
      op_next     = head_count_next[0] ? OpSecond : OpFirst;
    end else if (tail_issue_next) begin
      mode_next   = tail_step_next[0] ? ModeHigh : ModeLow;
      second_next = tail_step_next >= 3'd3;
      op_next     = tail_step_next[0] ? OpLoad : OpAdd;
    end
  end

  // A head started without a read sums from zero
  always_ff @(posedge clk) begin
    if (reset) begin
      op_issue        <= OpNone;
      op_multiply     <= OpNone;
      op_accumulate   <= OpNone;
      second_issue    <= 1'b0;
      second_multiply <= 1'b0;
      clear_issue     <= 1'b0;
      clear_multiply  <= 1'b0;
    end else begin
      op_issue        <= op_next;
      op_multiply     <= op_issue;
      op_accumulate   <= op_multiply;
      second_issue    <= second_next;
      second_multiply <= second_issue;
      clear_issue     <= head_start;
      clear_multiply  <= clear_issue;
    end
  end

  always_ff @(posedge clk) begin
    second_accumulate <= second_multiply;
  end

  assign pilot        = in_r[0];
  assign base_arrives = read_pipe[0] && !read_chan_pipe[0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    // Terms: 0 to 3 are R_aa, then Re and Im of R01, R02, R03, R12, R13, R23
    localparam int FirstA   = lane < 4 ? lane : 0;
    localparam int FirstB   = lane < 4 ? lane : (lane < 6 ? 1 : 2);
    localparam bit FirstIm  = lane == 5 || lane == 7;
    localparam int SecondA  = lane < 2 ? 0 : (lane < 6 ? 1 : 2);
    localparam int SecondB  = lane < 2 ? 3 : (lane < 4 ? 2 : 3);
    localparam bit SecondIm = lane % 2 == 1;
    localparam bit Diagonal = lane < 4;

    // Left operand sources: rI_a, rQ_a of each term, then S_hi, S_lo of each
    localparam int LeftRealFirst  = 0;
    localparam int LeftImagFirst  = 1;
    localparam int LeftRealSecond = 2;
    localparam int LeftImagSecond = 3;
    localparam int LeftHighFirst  = 4;
    localparam int LeftLowFirst   = 5;
    localparam int LeftHighSecond = 6;
    localparam int LeftLowSecond  = 7;

    // Right operand sources: rI_b, rQ_b (or -rQ_b) of each term, then C
    localparam int RightRealFirst  = 0;
    localparam int RightImagFirst  = 1;
    localparam int RightRealSecond = 2;
    localparam int RightImagSecond = 3;
    localparam int RightScale      = 4;

    logic [1:0][34:0] total;
    logic [1:0][31:0] term;
    logic [7:0][16:0] left_source;
    logic [4:0][16:0] right_source;
    logic [7:0]       left_select_next;
    logic [4:0]       right_select_next;
    logic [7:0]       left_select;
    logic [4:0]       right_select;
    logic [16:0]      left_next;
    logic [16:0]      right_next;
    logic [16:0]      left;
    logic [16:0]      right;
    logic [33:0]      product;
    logic [3:0]       remainder;
    logic             write_first;
    logic             write_second;
    logic             chosen_second;
    logic             augend_total;
    logic             augend_scaled;
    logic             addend_product;
    logic             addend_loading;
    logic             addend_scaled;
    logic             carry_enable;
    logic             saturate;
    logic             remainder_load;
    logic             second_clear;
    logic             base_load;
    logic [34:0]      chosen;
    logic [34:0]      widened;
    logic [34:0]      augend;
    logic [34:0]      addend;
    logic             carry;
    logic [34:0]      sum;
    logic [34:0]      result;

    // Saturated sums S, the multiplicands of the normalization
    assign term[0] = saturate_32(total[0]);
    assign term[1] = saturate_32(total[1]);

    assign left_source[LeftRealFirst]  = pilot[34 * FirstA +: 17];
    assign left_source[LeftImagFirst]  = pilot[34 * FirstA + 17 +: 17];
    assign left_source[LeftRealSecond] = pilot[34 * SecondA +: 17];
    assign left_source[LeftImagSecond] = pilot[34 * SecondA + 17 +: 17];
    assign left_source[LeftHighFirst]  = {term[0][31], term[0][31:16]};
    assign left_source[LeftLowFirst]   = {1'b0, term[0][15:0]};
    assign left_source[LeftHighSecond] = {term[1][31], term[1][31:16]};
    assign left_source[LeftLowSecond]  = {1'b0, term[1][15:0]};

    assign right_source[RightRealFirst]  = pilot[34 * FirstB +: 17];
    assign right_source[RightImagFirst]  = FirstIm ? negated_q[17 * FirstB +: 17] : pilot[34 * FirstB + 17 +: 17];
    assign right_source[RightRealSecond] = pilot[34 * SecondB +: 17];
    assign right_source[RightImagSecond] = SecondIm ? negated_q[17 * SecondB +: 17] : pilot[34 * SecondB + 17 +: 17];
    assign right_source[RightScale]      = {1'b0, reciprocal};

    always_comb begin
      left_select_next  = '0;
      right_select_next = '0;
      if (op_next != OpNone) begin
        case (mode_next)
          ModeFirst: begin
            left_select_next[second_next ? (SecondIm ? LeftImagSecond : LeftRealSecond)
                                         : (FirstIm ? LeftImagFirst : LeftRealFirst)] = 1'b1;
            right_select_next[second_next ? RightRealSecond : RightRealFirst]        = 1'b1;
          end
          ModeSecond: begin
            left_select_next[second_next ? (SecondIm ? LeftRealSecond : LeftImagSecond)
                                         : (FirstIm ? LeftRealFirst : LeftImagFirst)] = 1'b1;
            right_select_next[second_next ? RightImagSecond : RightImagFirst]        = 1'b1;
          end
          ModeHigh: begin
            left_select_next[second_next ? LeftHighSecond : LeftHighFirst] = 1'b1;
            right_select_next[RightScale]                                  = 1'b1;
          end
          default: begin
            left_select_next[second_next ? LeftLowSecond : LeftLowFirst] = 1'b1;
            right_select_next[RightScale]                                = 1'b1;
          end
        endcase
      end
    end

    // The selects are equal across lanes and would be merged in synthesis
    // into nets of 8 x 17 loads, so every lane keeps its own registers.
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        left_select  <= '0;
        right_select <= '0;
      end else begin
        left_select  <= left_select_next;
        right_select <= right_select_next;
      end
    end

    // Operand registers and product
    always_comb begin
      left_next  = '0;
      right_next = '0;
      for (int source = 0; source < 8; source++) begin
        left_next |= left_source[source] & {17{left_select[source]}};
      end
      for (int source = 0; source < 5; source++) begin
        right_next |= right_source[source] & {17{right_select[source]}};
      end
    end

    always_ff @(posedge clk) begin
      left    <= left_next;
      right   <= right_next;
      product <= $signed(left) * $signed(right);
    end

    // Accumulate controls, decoded from the multiply stage and kept per lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        write_first      <= 1'b0;
        write_second     <= 1'b0;
        chosen_second    <= 1'b0;
        augend_total     <= 1'b0;
        augend_scaled    <= 1'b0;
        addend_product   <= 1'b0;
        addend_loading   <= 1'b0;
        addend_scaled    <= 1'b0;
        carry_enable     <= 1'b0;
        saturate         <= 1'b0;
        remainder_load   <= 1'b0;
        second_clear     <= 1'b0;
        base_load        <= 1'b0;
      end else begin
        write_first      <= op_multiply != OpNone && !second_multiply;
        write_second     <= op_multiply != OpNone && second_multiply;
        chosen_second    <= second_multiply;
        augend_total     <= (op_multiply == OpFirst && !clear_multiply) || op_multiply == OpSecond
                            || op_multiply == OpAdd;
        augend_scaled    <= op_multiply == OpLoad && tail_irc;
        addend_product   <= op_multiply == OpFirst || op_multiply == OpSecond;
        addend_loading   <= op_multiply == OpLoad && Diagonal && !second_multiply;
        addend_scaled    <= op_multiply == OpAdd && tail_irc;
        carry_enable     <= op_multiply == OpSecond;
        saturate         <= op_multiply == OpAdd;
        remainder_load   <= op_multiply == OpFirst;
        second_clear     <= op_multiply == OpFirst && clear_multiply;
        base_load        <= base_arrives;
      end
    end

    // The carry is added as the low bit of a wider sum, so the sum maps to one
    // adder instead of an adder and an incrementer
    always_comb begin
      chosen  = chosen_second ? total[1] : total[0];
      widened = 35'($signed(product));
      augend  = ({35{augend_total}} & chosen)
              | ({35{augend_scaled}} & (widened <<< 2));
      addend  = ({35{addend_product}} & 35'($signed(product[33:4])))
              | ({35{addend_loading}} & {2'b00, load_value})
              | ({35{addend_scaled}} & {17'd0, product[31:14]});
      carry   = carry_enable && ({1'b0, remainder} + {1'b0, product[3:0]}) > 5'd15;
      sum     = 35'(({augend, 1'b1} + {addend, carry}) >> 1);
      result  = saturate ? 35'($signed(saturate_32(sum))) : sum;
    end

    // S_0 of a read lands in the cycle before the head's first accumulate
    always_ff @(posedge clk) begin
      if (remainder_load) begin
        remainder <= product[3:0];
      end
      if (base_load) begin
        total[0] <= 35'($signed(rd_data[32 * lane +: 32]));
        total[1] <= 35'($signed(rd_data[32 * (lane + 8) +: 32]));
      end else begin
        if (write_first) begin
          total[0] <= result;
        end
        if (write_second) begin
          total[1] <= result;
        end
        // The second term starts with the first term's first product
        if (second_clear) begin
          total[1] <= '0;
        end
      end
    end

    assign cov_word[32 * lane +: 32]       = total[0][31:0];
    assign cov_word[32 * (lane + 8) +: 32] = total[1][31:0];
  end

  function automatic logic [31:0] saturate_32(input logic [34:0] value);
    if (value[34:31] == 4'b0000 || value[34:31] == 4'b1111) begin
      return value[31:0];
    end
    return value[34] ? 32'h8000_0000 : 32'h7fff_ffff;
  endfunction

  // ---------------------------------------------------------------------------
  // Row writes
  // ---------------------------------------------------------------------------

  // The channel row is written straight from the port as the transfer is
  // taken, so a tail write holds the port off for that cycle. res_ready is
  // registered from the next state to keep this decode out of the smoother.
  logic [255:0] channel;

  always_ff @(posedge clk) begin
    res_ready <= !in_valid_next && !tail_write_next;
  end

  // Bank a holds hbar[a], bank 0 adds nf and bank 1 the bin
  assign channel = {32'd0, res_hbar[3], 32'd0, res_hbar[2], 29'd0, res_bin, res_hbar[1], 1'b0, res_nf, res_hbar[0]};

  assign cw_valid = tail_write || take;
  assign cw_row   = tail_write ? {1'b0, tail_slot, tail_prb} : {1'b1, res_slot, res_prb};

  always_comb begin
    if (tail_write) begin
      cw_bank_mask = 8'hff;
    end else if (take) begin
      cw_bank_mask = res_sym ? 8'hf0 : 8'h0f;
    end else begin
      cw_bank_mask = 8'h00;
    end
  end

  assign cw_data = tail_write ? cov_word : {channel, channel};

  // ---------------------------------------------------------------------------
  // PRB queue
  // ---------------------------------------------------------------------------

  logic             push;
  logic             pop;
  logic [4:0]       write_index;
  logic [4:0]       read_index;
  logic [31:0][8:0] queue;

  assign push = tail_write && tail_final;
  assign pop  = pr_valid && pr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 5'd0;
      read_index  <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 5'd1;
      end
      if (pop) begin
        read_index <= read_index + 5'd1;
      end
      queue_count <= queue_count + 6'(push) - 6'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_index] <= {tail_seq, tail_slot, tail_prb, tail_two_sym, tail_last_prb};
    end
  end

  assign pr_valid = queue_count != 6'd0;
  assign {pr_seq, pr_slot, pr_prb, pr_two_sym, pr_last} = queue[read_index];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [1:0] mode_issue;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    mode_issue <= mode_next;
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (ar_data_valid == read_pipe[1])
        else $error("cov_accum: read data out of step");
      assert (!reset_seen || res_ready == (!in_valid && !tail_write))
        else $error("cov_accum: res_ready out of step");
      assert (!(g_lane[0].base_load && !(head_busy && head_count == 4'd1 && in_read)))
        else $error("cov_accum: symbol 0 sum out of step");
      assert (!(g_lane[0].base_load && op_accumulate != OpNone))
        else $error("cov_accum: symbol 0 sum lands on an accumulate");
      assert (!(op_issue != OpNone && mode_issue >= ModeHigh
                && (((op_multiply == OpFirst || op_multiply == OpSecond) && second_multiply == second_issue)
                    || ((op_accumulate == OpFirst || op_accumulate == OpSecond) && second_accumulate == second_issue))))
        else $error("cov_accum: sum normalized before it is complete");
      assert (!(tail_write && !(op_accumulate == OpNone || (op_accumulate == OpFirst && g_lane[0].second_clear))))
        else $error("cov_accum: row written before its sums are complete");
      assert (!(take && !res_two_sym && res_sym))
        else $error("cov_accum: symbol 1 of a one-symbol user");
      assert (!(push && queue_count == 6'd32))
        else $error("cov_accum: PRB queue overflow");
      assert (!(head_done && tail_valid && !tail_write))
        else $error("cov_accum: tail still busy");
      assert (!(gain_busy && !gain_pilot[2] && !head_busy))
        else $error("cov_accum: gain of the own symbol after its head");
      assert (!(gain_start && (gain_busy || gain_add || gain_done || divide_busy || reciprocal_ready)))
        else $error("cov_accum: reciprocal replaced before use");
      assert (!(divide_busy && tail_valid && tail_final && tail_step >= 3'd1 && tail_step <= StepLastIssue))
        else $error("cov_accum: reciprocal changes under the issue steps");
    end
  end

endmodule
