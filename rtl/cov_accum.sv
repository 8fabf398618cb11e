// =============================================================================
// cov_accum.sv : residual covariance, normalization and PRB hand-off
// =============================================================================

module cov_accum (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [7:0][15:0]      cfg_res_scale,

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

  localparam logic [1:0] BaseTotal = 2'd0;
  localparam logic [1:0] BaseZero  = 2'd1;
  localparam logic [1:0] BaseRead  = 2'd2;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // The residuals shift down one pilot after each pilot, so the multipliers
  // always read pilot slot 0. negated_q holds -rQ of that pilot.

  logic                  in_valid;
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

  assign in_read     = in_two_sym && in_sym;
  assign in_final    = !in_two_sym || in_sym;
  assign head_done   = head_busy && head_count == 4'd15;
  assign pilot_shift = head_busy && head_count[1:0] == 2'd3 && head_count != 4'd15;
  assign pilot_next  = in_valid ? in_r[1] : res_r[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else if (res_valid && res_ready) begin
      in_valid <= 1'b1;
    end else if (head_done) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && res_ready) begin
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
    if ((res_valid && res_ready) || pilot_shift) begin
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
  // normalizes, writes the final row and queues the PRB. A head starts only
  // when the tail no longer needs the multipliers or the sums.

  logic        tail_valid;
  logic [2:0]  tail_step;
  logic        tail_final;
  logic [1:0]  tail_seq;
  logic        tail_slot;
  logic [3:0]  tail_prb;
  logic        tail_two_sym;
  logic        tail_last_prb;
  logic        tail_irc;
  logic [30:0] tail_nf;
  logic [2:0]  tail_bin;
  logic        tail_ready;
  logic        tail_write;
  logic        tail_clears_read;
  logic        tail_clears_start;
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

  // A read of S_0 must come after its write, so it also waits for a symbol 0
  // tail to finish
  assign tail_clears_read  = !tail_valid || (tail_final && tail_step >= 3'd4);
  assign tail_clears_start = tail_clears_read || (tail_valid && !tail_final);

  assign credit       = !in_final || (queue_count + 6'(tail_valid && tail_final) < 6'd32);
  assign head_waiting = in_valid && !head_busy;
  assign head_start   = head_waiting && !in_read && credit && tail_clears_start;
  assign cov_request  = head_waiting && in_read && credit && tail_clears_read && !chan_request;

  assign ar_valid = cov_request || chan_request;
  assign ar_row   = chan_request ? {1'b1, read_key} : {1'b0, in_slot, in_prb};
  assign grant    = ar_valid && ar_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_busy  <= 1'b0;
      head_count <= 4'd0;
    end else if (head_start || (cov_request && grant)) begin
      head_busy  <= 1'b1;
      head_count <= 4'd0;
    end else if (head_done) begin
      head_busy  <= 1'b0;
    end else if (head_busy) begin
      head_count <= head_count + 4'd1;
    end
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
  assign tail_ready = !tail_two_sym || chan_have;
  assign tail_write = tail_valid && (tail_final ? tail_step == 3'd6 : tail_step == 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_have <= 1'b0;
    end else if (read_chan_pipe[1]) begin
      chan_have <= 1'b1;
    end else if (tail_valid && tail_final && tail_step == 3'd0 && tail_ready) begin
      chan_have <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= 1'b0;
      tail_step  <= 3'd0;
    end else if (head_done) begin
      tail_valid <= 1'b1;
      tail_step  <= 3'd0;
    end else if (tail_write) begin
      tail_valid <= 1'b0;
    end else if (tail_valid && !(tail_final && tail_step == 3'd0 && !tail_ready)) begin
      tail_step  <= tail_step + 3'd1;
    end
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
      tail_bin      <= in_bin;
    end
  end

  // Scale and loading of the PRB
  logic [15:0] scale;
  logic [32:0] load_value;
  logic [30:0] noise_prb;

  assign noise_prb = tail_two_sym ? 31'(({1'b0, chan_nf} + {1'b0, tail_nf}) >> 1) : tail_nf;

  always_ff @(posedge clk) begin
    if (tail_valid && tail_step == 3'd0) begin
      scale      <= cfg_res_scale[tail_two_sym ? chan_bin : tail_bin];
      load_value <= tail_irc ? {2'b00, noise_prb} : {1'b0, noise_prb, 1'b0};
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
  // floor((p1 + p2) / 16). The normalization splits S into halves, S_hi x
  // scale and S_lo x scale, in two cycles per term.
  // Diagonal loading is added before the final saturation. A diagonal term is
  // never negative, so this equals saturating first.

  logic [1:0]   mode;
  logic         mode_second_term;
  logic [2:0]   op_next;
  logic [1:0]   base_next;
  logic [2:0]   op;
  logic [1:0]   base;
  logic         op_second_term;
  logic [135:0] pilot;
  logic [511:0] cov_word;

  always_comb begin
    mode             = ModeFirst;
    mode_second_term = 1'b0;
    op_next          = OpNone;
    base_next        = BaseTotal;
    if (head_busy) begin
      mode             = head_count[0] ? ModeSecond : ModeFirst;
      mode_second_term = head_count[1];
      op_next          = head_count[0] ? OpSecond : OpFirst;
      if (head_count == 4'd0) begin
        base_next = in_read ? BaseRead : BaseZero;
      end
    end else if (tail_valid && tail_final && tail_step >= 3'd1 && tail_step <= 3'd4) begin
      mode             = tail_step[0] ? ModeHigh : ModeLow;
      mode_second_term = tail_step >= 3'd3;
      op_next          = tail_step[0] ? OpLoad : OpAdd;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op             <= OpNone;
      base           <= BaseTotal;
      op_second_term <= 1'b0;
    end else begin
      op             <= op_next;
      base           <= base_next;
      op_second_term <= mode_second_term;
    end
  end

  assign pilot = in_r[0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    // Terms: 0 to 3 are R_aa, then Re and Im of R01, R02, R03, R12, R13, R23
    localparam int FirstA   = lane < 4 ? lane : 0;
    localparam int FirstB   = lane < 4 ? lane : (lane < 6 ? 1 : 2);
    localparam bit FirstIm  = lane == 5 || lane == 7;
    localparam int SecondA  = lane < 2 ? 0 : (lane < 6 ? 1 : 2);
    localparam int SecondB  = lane < 2 ? 3 : (lane < 4 ? 2 : 3);
    localparam bit SecondIm = lane % 2 == 1;
    localparam bit Diagonal = lane < 4;

    logic [1:0][34:0] total;
    logic [34:0] chosen;
    logic [31:0] term;
    logic        im;
    logic [16:0] real_a;
    logic [16:0] imag_a;
    logic [16:0] real_b;
    logic [16:0] imag_b;
    logic [16:0] negated_b;
    logic [16:0] left;
    logic [16:0] right;
    logic [33:0] product;
    logic [3:0]  remainder;
    logic [34:0] widened;
    logic [34:0] augend;
    logic [34:0] addend;
    logic        carry;
    logic [34:0] sum;

    // Operands of the term in turn
    always_comb begin
      if (mode_second_term) begin
        im        = SecondIm;
        real_a    = pilot[34 * SecondA +: 17];
        imag_a    = pilot[34 * SecondA + 17 +: 17];
        real_b    = pilot[34 * SecondB +: 17];
        imag_b    = pilot[34 * SecondB + 17 +: 17];
        negated_b = negated_q[17 * SecondB +: 17];
      end else begin
        im        = FirstIm;
        real_a    = pilot[34 * FirstA +: 17];
        imag_a    = pilot[34 * FirstA + 17 +: 17];
        real_b    = pilot[34 * FirstB +: 17];
        imag_b    = pilot[34 * FirstB + 17 +: 17];
        negated_b = negated_q[17 * FirstB +: 17];
      end
    end

    // Saturated sum S, the multiplicand of the normalization
    assign term = saturate_32(total[mode_second_term]);

    always_comb begin
      case (mode)
        ModeFirst: begin
          left  = im ? imag_a : real_a;
          right = real_b;
        end
        ModeSecond: begin
          left  = im ? real_a : imag_a;
          right = im ? negated_b : imag_b;
        end
        ModeHigh: begin
          left  = {term[31], term[31:16]};
          right = {1'b0, scale};
        end
        default: begin
          left  = {1'b0, term[15:0]};
          right = {1'b0, scale};
        end
      endcase
    end

    always_ff @(posedge clk) begin
      product <= $signed(left) * $signed(right);
    end

    always_comb begin
      chosen  = total[op_second_term];
      widened = 35'($signed(product));
      augend  = chosen;
      addend  = 35'($signed(product[33:4]));
      carry   = 1'b0;
      case (op)
        OpFirst: begin
          case (base)
            BaseZero: augend = '0;
            BaseRead: augend = 35'($signed(rd_data[32 * lane +: 32]));
            default:  augend = chosen;
          endcase
        end
        OpSecond: begin
          carry = ({1'b0, remainder} + {1'b0, product[3:0]}) > 5'd15;
        end
        OpLoad: begin
          if (!tail_irc) begin
            augend = '0;
          end else if (tail_two_sym) begin
            augend = widened <<< 1;
          end else begin
            augend = widened <<< 2;
          end
          addend = (Diagonal && !op_second_term) ? {2'b00, load_value} : '0;
        end
        default: begin
          if (!tail_irc) begin
            addend = '0;
          end else if (tail_two_sym) begin
            addend = {18'd0, product[31:15]};
          end else begin
            addend = {17'd0, product[31:14]};
          end
        end
      endcase
      sum = augend + addend + 35'(carry);
    end

    always_ff @(posedge clk) begin
      if (op == OpFirst) begin
        remainder <= product[3:0];
      end
      if (op == OpAdd) begin
        total[op_second_term] <= 35'($signed(saturate_32(sum)));
      end else if (op != OpNone) begin
        total[op_second_term] <= sum;
      end

      // The second term starts with the first term's first product
      if (op == OpFirst && base == BaseZero) begin
        total[1] <= '0;
      end else if (op == OpFirst && base == BaseRead) begin
        total[1] <= 35'($signed(rd_data[32 * (lane + 8) +: 32]));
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
  // taken, so a tail write holds the port off for that cycle.
  logic         take;
  logic [255:0] channel;

  assign res_ready = !in_valid && !tail_write;
  assign take      = res_valid && res_ready;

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

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (ar_data_valid == read_pipe[1])
        else $error("cov_accum: read data out of step");
      assert (!(op == OpFirst && base == BaseRead && (!read_pipe[1] || read_chan_pipe[1])))
        else $error("cov_accum: symbol 0 sum missing");
      assert (!(res_valid && res_ready && !res_two_sym && res_sym))
        else $error("cov_accum: symbol 1 of a one-symbol user");
      assert (!(push && queue_count == 6'd32))
        else $error("cov_accum: PRB queue overflow");
      assert (!(head_done && tail_valid && !tail_write))
        else $error("cov_accum: tail still busy");
    end
  end

endmodule
