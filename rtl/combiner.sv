// =============================================================================
// combiner.sv : weights applied to data REs, LLRs and metrics
// =============================================================================

module combiner #(
  parameter int COMB_LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  w_valid,
  input  logic [1:0]            w_seq,
  input  logic                  w_slot,
  input  logic [3:0]            w_prb,
  input  logic                  w_two_sym,
  input  logic                  w_last,
  input  logic                  w_clamped,
  input  logic [1:0][3:0][31:0] w_weight,
  input  logic [1:0][5:0]       w_shift,
  input  logic [1:0][15:0]      w_sinr,
  output logic                  w_credit,

  input  logic [3:0][3:0]       ctx_cell,
  input  logic [15:0][15:0]     cfg_llr_scale,

  output logic [1:0]            rr_valid,
  output logic                  rr_slot,
  output logic [1:0][7:0]       rr_row,
  input  logic [1:0][127:0]     rr_data,
  output logic                  rel_valid,
  output logic                  rel_slot,
  output logic [3:0]            rel_prb,

  output logic                  lw_valid,
  output logic [1:0]            lw_seq,
  output logic                  lw_sym,
  output logic [3:0]            lw_prb,
  output logic                  lw_half,
  output logic [63:0]           lw_data,
  output logic                  done_valid,
  output logic [1:0]            done_seq,

  output logic                  met_valid,
  output logic [1:0]            met_seq,
  output logic [16:0]           met_sinr,
  output logic [19:0]           met_energy,
  output logic                  met_clamped
);

  // One RE takes four complex MACs, so a RE issues every PERIOD cycles in
  // PERIOD groups of COMB_LANES antennas. Four lanes finish both LLRs of a RE
  // per cycle and need two scaling units; fewer lanes share one.
  localparam int PERIOD = 4 / COMB_LANES;
  localparam int UNITS  = (COMB_LANES == 4) ? 2 : 1;

  if (COMB_LANES != 1 && COMB_LANES != 2 && COMB_LANES != 4) begin : g_lanes_check
    $error("combiner: COMB_LANES must be 1, 2 or 4");
  end

  typedef struct packed {
    logic [1:0] group;
    logic       buffer;
    logic       symbol;
    logic [2:0] position;
    logic       prb_end;
  } mac_token_t;

  typedef struct packed {
    logic       buffer;
    logic       symbol;
    logic [2:0] position;
    logic       component;
    logic       prb_end;
  } llr_token_t;

  logic gated_clk;
  logic datapath_enable;

  // ===========================================================================
  // Weight buffers
  // ===========================================================================

  logic [255:0]               buffer_weight [2];
  logic [11:0]                buffer_shift [2];
  logic [16:0]                buffer_sinr [2];
  logic [1:0]                 buffer_seq [2];
  logic [3:0]                 buffer_prb [2];
  logic [1:0]                 buffer_slot;
  logic [1:0]                 buffer_two_sym;
  logic [1:0]                 buffer_last;
  logic [1:0]                 buffer_clamped;
  logic                       write_buffer;
  logic [1:0]                 buffer_ready;
  logic [1:0]                 buffer_copy;
  logic [1:0]                 buffer_held;
  logic [1:0]                 buffer_taken;
  logic                       weight_take;
  logic                       take_buffer;
  logic                       free_buffer;
  logic                       credit_now;
  logic                       credit_return;

  // Each buffer has its own clock gate, opened only by a write to it, so its
  // flops need no load multiplexers.
  for (genvar B = 0; B < 2; B++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] weight;
    logic [11:0]  shift;
    logic [16:0]  sinr;
    logic [1:0]   seq;
    logic [3:0]   prb;
    logic         slot;
    logic         two_sym;
    logic         last;
    logic         clamped;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (w_valid & (write_buffer == 1'(B))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      weight  <= w_weight;
      shift   <= w_shift;
      sinr    <= {1'b0, w_sinr[0]} + {1'b0, w_sinr[1]};
      seq     <= w_seq;
      prb     <= w_prb;
      slot    <= w_slot;
      two_sym <= w_two_sym;
      last    <= w_last;
      clamped <= w_clamped;
    end

    assign buffer_weight[B]  = weight;
    assign buffer_shift[B]   = shift;
    assign buffer_sinr[B]    = sinr;
    assign buffer_seq[B]     = seq;
    assign buffer_prb[B]     = prb;
    assign buffer_slot[B]    = slot;
    assign buffer_two_sym[B] = two_sym;
    assign buffer_last[B]    = last;
    assign buffer_clamped[B] = clamped;
  end

  // ===========================================================================
  // Stage copy
  // ===========================================================================

  // Entry 8 s + k of the stage holds data RE k of symbol s and is loaded only
  // from read port s. The copy of a PRB starts when its weights are in, and
  // each port reads its next RE as soon as the entry has been combined.
  logic             copy_buffer;
  logic [3:0]       copy_prb;
  logic [1:0]       copy_done;
  logic [1:0][2:0]  copy_position;
  logic [1:0]       copy_active;
  logic [1:0]       copy_fire;
  logic [1:0]       copy_finish;
  logic             copy_end;
  logic [1:0][3:0]  copy_subcarrier;
  logic [1:0]       capture_1_valid;
  logic [1:0]       capture_2_valid;
  logic [1:0][2:0]  read_position;
  logic [1:0][2:0]  capture_1_position;
  logic [1:0][2:0]  capture_2_position;
  logic [1:0]       release_pipe;
  logic [15:0]      entry_busy;
  logic [15:0]      entry_full;
  logic [15:0]      entry_load;
  logic [15:0]      entry_consume;

  assign copy_prb = buffer_prb[copy_buffer];

  for (genvar S = 0; S < 2; S++) begin : g_port
    assign copy_active[S]     = buffer_copy[copy_buffer] & ~copy_done[S] & ((S == 0) | buffer_two_sym[copy_buffer]);
    assign copy_fire[S]       = copy_active[S] & ~entry_busy[{1'(S), copy_position[S]}];
    assign copy_finish[S]     = ~copy_active[S] | (copy_fire[S] & (copy_position[S] == 3'd7));
    assign copy_subcarrier[S] = {1'b0, copy_position[S]} + {2'b0, copy_position[S][2:1]} + {3'b0, copy_position[S][0]};
  end

  assign copy_end = buffer_copy[copy_buffer] & (&copy_finish);

  // Copy sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_buffer   <= 1'b0;
      copy_done     <= '0;
      copy_position <= '0;
    end else begin
      if (copy_end) begin
        copy_buffer <= ~copy_buffer;
        copy_done   <= '0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (copy_fire[s] && copy_position[s] == 3'd7) begin
            copy_done[s] <= 1'b1;
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (copy_fire[s]) begin
          copy_position[s] <= copy_position[s] + 3'd1;
        end
      end
    end
  end

  // Reads and captures
  // The read request is registered on its way to the banks, and the data is
  // captured two cycles after it. The release goes out in the cycle of the
  // last capture, because ingest can write the rows two cycles later at the
  // earliest.
  always_ff @(posedge clk) begin
    if (reset) begin
      rr_valid        <= '0;
      capture_1_valid <= '0;
      capture_2_valid <= '0;
      release_pipe    <= '0;
      rel_valid       <= 1'b0;
    end else begin
      rr_valid        <= copy_fire;
      capture_1_valid <= rr_valid;
      capture_2_valid <= capture_1_valid;
      release_pipe    <= {release_pipe[0], copy_end};
      rel_valid       <= release_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    rr_slot <= buffer_slot[copy_buffer];
    for (int s = 0; s < 2; s++) begin
      rr_row[s] <= {copy_prb, 3'b0} + {1'b0, copy_prb, 2'b0} + {4'b0, copy_subcarrier[s]};
    end
    read_position      <= copy_position;
    capture_1_position <= read_position;
    capture_2_position <= capture_1_position;
    if (copy_end) begin
      rel_slot <= buffer_slot[copy_buffer];
      rel_prb  <= copy_prb;
    end
  end

  // Entry states
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_load[e] = capture_2_valid[e / 8] & (capture_2_position[e / 8] == 3'(e % 8));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy <= '0;
      entry_full <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (copy_fire[e / 8] && copy_position[e / 8] == 3'(e % 8)) begin
          entry_busy[e] <= 1'b1;
        end else if (entry_consume[e]) begin
          entry_busy[e] <= 1'b0;
        end
        if (entry_load[e]) begin
          entry_full[e] <= 1'b1;
        end else if (entry_consume[e]) begin
          entry_full[e] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Stage entries
  // ===========================================================================

  // One clock gate per entry replaces the load multiplexers of 128 flops.
  logic [15:0][127:0] stage_data;

  for (genvar E = 0; E < 16; E++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load[E]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rr_data[E / 8];
    end

    assign stage_data[E] = entry;
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic       issue_active;
  logic       issue_go;
  logic [1:0] issue_group;
  logic [3:0] issue_index;
  logic [16 * PERIOD - 1:0] issue_select;
  logic       issue_buffer;
  logic       issue_two_sym;
  logic       start_buffer;
  logic       issue_prb_end;
  logic       issue_token_last;
  logic       start;
  logic [1:0] in_flight;
  logic       prb_finish;
  logic       finish_buffer;

  // The first group of a RE waits for its entry to be loaded, and the last
  // one frees the entry.
  assign issue_go         = issue_active & ((issue_group != 2'd0) | entry_full[issue_index]);
  assign issue_prb_end    = issue_index == {issue_two_sym, 3'd7};
  assign issue_token_last = issue_go & issue_prb_end & (issue_group == 2'(PERIOD - 1));

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_consume[e] = issue_go & (issue_group == 2'(PERIOD - 1)) & (issue_index == 4'(e));
    end
  end

  // The run registers of a buffer serve the tail of its previous PRB until
  // that PRB's metrics leave, so a start also waits for them.
  assign start = (~issue_active | issue_token_last) & buffer_ready[start_buffer] & ~in_flight[start_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active  <= 1'b0;
      issue_group   <= '0;
      issue_index   <= '0;
      issue_buffer  <= 1'b0;
      issue_two_sym <= 1'b0;
      start_buffer  <= 1'b0;
    end else if (start) begin
      issue_active  <= 1'b1;
      issue_group   <= '0;
      issue_index   <= '0;
      issue_buffer  <= start_buffer;
      issue_two_sym <= buffer_two_sym[start_buffer];
      start_buffer  <= ~start_buffer;
    end else if (issue_token_last) begin
      issue_active <= 1'b0;
    end else if (issue_go) begin
      if (issue_group == 2'(PERIOD - 1)) begin
        issue_group <= '0;
        issue_index <= issue_index + 4'd1;
      end else begin
        issue_group <= issue_group + 2'd1;
      end
    end
  end

  // One-hot copy of issue_index and issue_group (bit PERIOD x index + group)
  // for the operand select. A decode of the two counters mapped to a chain of
  // twenty gates (run 012), while this register only rotates with each issue.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      issue_select <= (16 * PERIOD)'(1);
    end else if (issue_go && !issue_token_last) begin
      issue_select <= {issue_select[16 * PERIOD - 2:0], issue_select[16 * PERIOD - 1]};
    end
  end

  // Buffer states
  always_ff @(posedge clk) begin
    if (reset) begin
      write_buffer <= 1'b0;
      buffer_ready <= '0;
      buffer_copy  <= '0;
      buffer_held  <= '0;
      buffer_taken <= '0;
      free_buffer  <= 1'b0;
      in_flight    <= '0;
    end else begin
      if (credit_now) begin
        free_buffer <= ~free_buffer;
      end
      if (w_valid) begin
        write_buffer <= ~write_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (w_valid && write_buffer == 1'(b)) begin
          buffer_ready[b] <= 1'b1;
          buffer_copy[b]  <= 1'b1;
          buffer_held[b]  <= 1'b1;
        end else begin
          if (start && start_buffer == 1'(b)) begin
            buffer_ready[b] <= 1'b0;
          end
          if (copy_end && copy_buffer == 1'(b)) begin
            buffer_copy[b] <= 1'b0;
          end
          if (weight_take && take_buffer == 1'(b)) begin
            buffer_taken[b] <= 1'b1;
          end
          if (credit_now && free_buffer == 1'(b)) begin
            buffer_held[b]  <= 1'b0;
            buffer_taken[b] <= 1'b0;
          end
        end
        if (start && start_buffer == 1'(b)) begin
          in_flight[b] <= 1'b1;
        end else if (prb_finish && finish_buffer == 1'(b)) begin
          in_flight[b] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Run registers, one set per buffer
  // ===========================================================================

  logic [15:0] run_scale [2];
  logic [11:0] run_shift [2];
  logic [16:0] run_sinr [2];
  logic [1:0]  run_seq [2];
  logic [3:0]  run_prb [2];
  logic [1:0]  run_last;
  logic [1:0]  run_clamped;
  logic [1:0]  start_seq;
  logic [3:0]  start_cell;

  assign start_seq  = buffer_seq[start_buffer];
  assign start_cell = ctx_cell[start_seq];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      run_scale[start_buffer]   <= cfg_llr_scale[start_cell];
      run_shift[start_buffer]   <= buffer_shift[start_buffer];
      run_sinr[start_buffer]    <= buffer_sinr[start_buffer];
      run_seq[start_buffer]     <= buffer_seq[start_buffer];
      run_prb[start_buffer]     <= buffer_prb[start_buffer];
      run_last[start_buffer]    <= buffer_last[start_buffer];
      run_clamped[start_buffer] <= buffer_clamped[start_buffer];
    end
  end

  // ===========================================================================
  // Token pipeline
  // ===========================================================================

  mac_token_t issue_token;
  mac_token_t mac_0_token;
  mac_token_t mac_1_token;
  mac_token_t mac_2_token;
  mac_token_t mac_3_token;
  logic       mac_0_valid;
  logic       mac_1_valid;
  logic       mac_2_valid;
  logic       mac_3_valid;
  logic       mac_3_complete;

  assign issue_token.group    = issue_group;
  assign issue_token.buffer   = issue_buffer;
  assign issue_token.symbol   = issue_index[3];
  assign issue_token.position = issue_index[2:0];
  assign issue_token.prb_end  = issue_prb_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_0_valid <= 1'b0;
      mac_1_valid <= 1'b0;
      mac_2_valid <= 1'b0;
      mac_3_valid <= 1'b0;
    end else begin
      mac_0_valid <= issue_go;
      mac_1_valid <= mac_0_valid;
      mac_2_valid <= mac_1_valid;
      mac_3_valid <= mac_2_valid;
    end
  end

  always_ff @(posedge clk) begin
    mac_0_token <= issue_token;
    mac_1_token <= mac_0_token;
    mac_2_token <= mac_1_token;
    mac_3_token <= mac_2_token;
  end

  assign mac_3_complete = mac_3_valid & (mac_3_token.group == 2'(PERIOD - 1));

  // A buffer is free once its copy has ended and its last symbol's weights
  // have been taken. Buffers free up in the order they were written.
  assign credit_now = buffer_held[free_buffer] & buffer_taken[free_buffer] & ~buffer_copy[free_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_now;
    end
  end

  assign w_credit = credit_return;

  // ===========================================================================
  // Complex MACs
  // ===========================================================================

  // Each complex product takes three multiplies:
  // real = yI (wI - wQ) + wQ (yI + yQ), imag = yI (wI - wQ) + wI (yQ - yI)
  localparam int PAIRS = (COMB_LANES + 1) / 2;

  logic [2047:0]                stage_flat;
  logic [32 * COMB_LANES - 1:0] issue_data;
  logic [31:0]                  re_stage [COMB_LANES];
  logic [31:0]                  weight_stage [COMB_LANES];
  logic [49:0]                  y_lane [COMB_LANES];
  logic [48:0]                  weight_lane [COMB_LANES];
  logic signed [32:0]           product_1 [COMB_LANES];
  logic signed [32:0]           product_2 [COMB_LANES];
  logic signed [32:0]           product_3 [COMB_LANES];
  logic signed [34:0]           pair_real [PAIRS];
  logic signed [34:0]           pair_imag [PAIRS];
  logic                         accumulate_first;
  logic signed [34:0]           partial_real;
  logic signed [34:0]           partial_imag;
  logic signed [34:0]           total_real;
  logic signed [34:0]           total_imag;

  // Symbol weights
  // The weights of the symbol being combined are held apart from the buffer,
  // which is then free for the solver half a PRB before the combining ends.
  // They load at the start and after the last group of symbol 0.
  logic         symbol_clk;
  logic         symbol_next;
  logic [127:0] symbol_weight;

  assign symbol_next = issue_go & (issue_group == 2'(PERIOD - 1)) & (issue_index == 4'd7) & issue_two_sym;
  assign weight_take = (start & ~buffer_two_sym[start_buffer]) | symbol_next;
  assign take_buffer = start ? start_buffer : issue_buffer;

  clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (start | symbol_next),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (start) begin
      symbol_weight <= buffer_weight[start_buffer][127:0];
    end else begin
      symbol_weight <= buffer_weight[issue_buffer][255:128];
    end
  end

  // Operand capture, antennas of the group straight from the stage entry
  // The select is a flat AND-OR over every entry and group, which maps to
  // less than half the cells of an indexed multiplexer.
  assign stage_flat = stage_data;

  always_comb begin
    issue_data = '0;
    for (int e = 0; e < 16; e++) begin
      for (int g = 0; g < PERIOD; g++) begin
        issue_data = issue_data
                   | (stage_flat[128 * e + 32 * COMB_LANES * g +: 32 * COMB_LANES] & {32 * COMB_LANES{issue_select[PERIOD * e + g]}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < COMB_LANES; l++) begin
      re_stage[l]     <= issue_data[32 * l +: 32];
      weight_stage[l] <= symbol_weight[32 * (int'(issue_group) * COMB_LANES + l) +: 32];
    end
  end

  // Pre-additions: y_lane holds {yI + yQ, yQ - yI, yI}, weight_lane {wI - wQ, wQ, wI}
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < COMB_LANES; l++) begin
      y_lane[l] <= {
        17'($signed(re_stage[l][15:0])) + 17'($signed(re_stage[l][31:16])),
        17'($signed(re_stage[l][31:16])) - 17'($signed(re_stage[l][15:0])),
        re_stage[l][15:0]
      };
      weight_lane[l] <= {17'($signed(weight_stage[l][15:0])) - 17'($signed(weight_stage[l][31:16])), weight_stage[l]};
    end
  end

  // Products
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < COMB_LANES; l++) begin
      product_1[l] <= 33'($signed(y_lane[l][15:0]) * $signed(weight_lane[l][48:32]));
      product_2[l] <= 33'($signed(weight_lane[l][15:0]) * $signed(y_lane[l][32:16]));
      product_3[l] <= 33'($signed(weight_lane[l][31:16]) * $signed(y_lane[l][49:33]));
    end
  end

  // Sums over lane pairs
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      if (COMB_LANES == 1) begin
        pair_real[j] <= 35'(product_1[0]) + 35'(product_3[0]);
        pair_imag[j] <= 35'(product_1[0]) + 35'(product_2[0]);
      end else begin
        pair_real[j] <= 35'(product_1[2 * j]) + 35'(product_3[2 * j])
                      + 35'(product_1[2 * j + 1]) + 35'(product_3[2 * j + 1]);
        pair_imag[j] <= 35'(product_1[2 * j]) + 35'(product_2[2 * j])
                      + 35'(product_1[2 * j + 1]) + 35'(product_2[2 * j + 1]);
      end
    end
    accumulate_first <= mac_2_token.group == 2'd0;
  end

  // Accumulation over groups
  always_comb begin
    total_real = accumulate_first ? 35'sd0 : partial_real;
    total_imag = accumulate_first ? 35'sd0 : partial_imag;
    for (int j = 0; j < PAIRS; j++) begin
      total_real = total_real + pair_real[j];
      total_imag = total_imag + pair_imag[j];
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_real <= total_real;
    partial_imag <= total_imag;
  end

  // ===========================================================================
  // LLR scaling
  // ===========================================================================

  // The accumulator is scaled in two parts split at bit 18. Four lanes run two
  // units in parallel, two lanes one unit for the real and then the imaginary
  // part, and one lane a single multiplier over four cycles per RE. The held
  // accumulator shifts so that every unit reads a fixed slice.
  localparam bit SERIAL      = (COMB_LANES == 1);
  localparam int SLICE       = SERIAL ? 19 : 35;
  localparam int HOLD_WIDTH  = 4 * 19;

  llr_token_t              hold_token;
  llr_token_t              multiply_token;
  llr_token_t              product_token;
  llr_token_t              scaled_token;
  llr_token_t              window_token;
  llr_token_t              llr_token;
  logic                    hold_valid;
  logic                    multiply_valid;
  logic                    product_valid;
  logic                    scaled_valid;
  logic                    window_valid;
  logic                    llr_valid;
  logic [1:0]              scale_step;
  logic                    multiply_part;
  logic                    product_part;
  logic [15:0]             sum_scale;
  logic [HOLD_WIDTH-1:0]   acc_hold;
  logic signed [33:0]      product_high [UNITS];
  logic [33:0]             product_low [UNITS];
  logic signed [50:0]      scaled [UNITS];
  logic [5:0]              scaled_shift;
  logic signed [51:0]      shifted [UNITS];
  logic signed [9:0]       window [UNITS];
  logic signed [10:0]      rounded [UNITS];
  logic signed [7:0]       llr [UNITS];

  assign multiply_valid = hold_valid | (scale_step != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid    <= 1'b0;
      scale_step    <= '0;
      product_valid <= 1'b0;
      scaled_valid  <= 1'b0;
      window_valid  <= 1'b0;
      llr_valid     <= 1'b0;
    end else begin
      hold_valid    <= mac_3_complete;
      scale_step    <= (multiply_valid && scale_step != 2'(PERIOD - 1)) ? scale_step + 2'd1 : 2'd0;
      product_valid <= multiply_valid;
      scaled_valid  <= product_valid & (~SERIAL | product_part);
      window_valid  <= scaled_valid;
      llr_valid     <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_3_complete) begin
      hold_token.buffer    <= mac_3_token.buffer;
      hold_token.symbol    <= mac_3_token.symbol;
      hold_token.position  <= mac_3_token.position;
      hold_token.component <= 1'b0;
      hold_token.prb_end   <= mac_3_token.prb_end;
    end
    product_token <= multiply_token;
    product_part  <= multiply_part;
    scaled_token  <= product_token;
    window_token  <= scaled_token;
    llr_token     <= window_token;
  end

  always_comb begin
    multiply_token = hold_token;
    multiply_part  = SERIAL & scale_step[0];
    if (UNITS == 1) begin
      multiply_token.component = SERIAL ? scale_step[1] : scale_step[0];
    end
  end

  // Accumulator hold, real part in the low half
  always_ff @(posedge gated_clk) begin
    if (mac_3_complete) begin
      sum_scale <= run_scale[mac_3_token.buffer];
      if (SERIAL) begin
        acc_hold <= {19'($signed(total_imag[34:18])), {1'b0, total_imag[17:0]}, 19'($signed(total_real[34:18])), {1'b0, total_real[17:0]}};
      end else begin
        acc_hold <= HOLD_WIDTH'({total_imag, total_real});
      end
    end else begin
      acc_hold <= acc_hold >> SLICE;
    end
  end

  // Scale multiply
  if (SERIAL) begin : g_serial
    always_ff @(posedge gated_clk) begin
      if (multiply_part) begin
        product_high[0] <= 34'($signed(acc_hold[18:0]) * $signed({1'b0, sum_scale}));
      end else begin
        product_low[0] <= 34'($signed(acc_hold[18:0]) * $signed({1'b0, sum_scale}));
      end
    end
  end else begin : g_parallel
    always_ff @(posedge gated_clk) begin
      for (int u = 0; u < UNITS; u++) begin
        product_high[u] <= 34'($signed(acc_hold[35 * u + 18 +: 17]) * $signed({1'b0, sum_scale}));
        product_low[u]  <= 34'(acc_hold[35 * u +: 18] * sum_scale);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      scaled[u] <= {33'(product_high[u] + $signed({1'b0, product_low[u][33:18]})), product_low[u][17:0]};
    end
    scaled_shift <= run_shift[product_token.buffer][6 * product_token.symbol +: 6];
  end

  // Shift and window
  // Shifting 2x right by q and rounding the last bit afterwards equals adding
  // 2^(q-1) before the shift, and covers q = 0 as well. A window of ten bits
  // keeps every value that can still round into the 8-bit range.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      shifted[u] = $signed({scaled[u], 1'b0}) >>> scaled_shift;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (shifted[u][51:9] == {43{shifted[u][9]}}) begin
        window[u] <= shifted[u][9:0];
      end else begin
        window[u] <= shifted[u][51] ? -10'sd512 : 10'sd511;
      end
    end
  end

  // Round and saturate
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      rounded[u] = (11'(window[u]) + 11'sd1) >>> 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rounded[u] > 11'sd127) begin
        llr[u] <= 8'sd127;
      end else if (rounded[u] < -11'sd128) begin
        llr[u] <= -8'sd128;
      end else begin
        llr[u] <= rounded[u][7:0];
      end
    end
  end

  // ===========================================================================
  // Words and metrics
  // ===========================================================================

  logic        word_complete;
  logic        prb_first;
  logic        square_valid;
  logic        square_first;
  logic        square_finish;
  logic        square_buffer;
  logic [14:0] square [UNITS];
  logic [19:0] energy_add;
  logic [19:0] energy_sum;
  logic        met_last;

  assign word_complete = llr_valid & (llr_token.position[1:0] == 2'd3) & (llr_token.component | (UNITS == 2));
  assign prb_first     = ~llr_token.symbol & (llr_token.position == 3'd0) & ~llr_token.component;
  assign prb_finish    = square_valid & square_finish;
  assign finish_buffer = square_buffer;

  always_ff @(posedge gated_clk) begin
    // Byte lanes by constant index, since a variable part-select on the left
    // was read by Yosys as a write of byte 0 alone
    for (int b = 0; b < 8; b++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (llr_valid && (b == 2 * int'(llr_token.position[1:0]) + u + int'(llr_token.component))) begin
          lw_data[8 * b +: 8] <= llr[u];
        end
      end
    end
    if (word_complete) begin
      lw_seq  <= run_seq[llr_token.buffer];
      lw_prb  <= run_prb[llr_token.buffer];
      lw_sym  <= llr_token.symbol;
      lw_half <= llr_token.position[2];
    end
  end

  // Energy, squares first
  always_comb begin
    energy_add = '0;
    for (int u = 0; u < UNITS; u++) begin
      energy_add = energy_add + 20'(square[u]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      square[u] <= 15'(llr[u] * llr[u]);
    end
    square_first  <= prb_first;
    square_finish <= word_complete & llr_token.prb_end;
    square_buffer <= llr_token.buffer;
    if (square_valid) begin
      energy_sum <= (square_first ? 20'd0 : energy_sum) + energy_add;
    end
    if (prb_finish) begin
      met_seq     <= run_seq[square_buffer];
      met_sinr    <= run_sinr[square_buffer];
      met_clamped <= run_clamped[square_buffer];
      met_last    <= run_last[square_buffer];
    end
  end

  assign met_energy = energy_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      lw_valid     <= 1'b0;
      met_valid    <= 1'b0;
      done_valid   <= 1'b0;
    end else begin
      square_valid <= llr_valid;
      lw_valid     <= word_complete;
      met_valid    <= prb_finish;
      done_valid   <= met_valid & met_last;
    end
  end

  always_ff @(posedge clk) begin
    done_seq <= met_seq;
  end

  // ===========================================================================
  // Datapath clock
  // ===========================================================================

  assign datapath_enable = issue_active | start | mac_0_valid | mac_1_valid | mac_2_valid | mac_3_valid
                         | multiply_valid | product_valid | scaled_valid | window_valid | llr_valid
                         | square_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(w_valid & buffer_held[write_buffer]))
        else $error("combiner: weights arrived without a free buffer");
      assert ((entry_load & entry_full) == 16'b0)
        else $error("combiner: stage entry loaded before it was combined");
      assert ((entry_load & ~entry_busy) == 16'b0)
        else $error("combiner: stage entry loaded without a read");
      assert (!reset_seen || issue_select == (16 * PERIOD)'(1) << (PERIOD * int'(issue_index) + int'(issue_group)))
        else $error("combiner: operand select out of step");
    end
  end

endmodule
