// =============================================================================
// smoother.sv : three-tap pilot smoother, residuals and channel vectors
// =============================================================================

module smoother (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  est_valid,
  output logic                  est_ready,
  input  logic [1:0]            est_seq,
  input  logic                  est_slot,
  input  logic [3:0]            est_prb,
  input  logic                  est_sym,
  input  logic                  est_last_prb,
  input  logic                  est_two_sym,
  input  logic                  est_irc,
  input  logic [3:0][3:0][31:0] est_h,
  input  logic [30:0]           est_nf,
  input  logic [2:0]            est_bin,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [1:0]            res_seq,
  output logic                  res_slot,
  output logic [3:0]            res_prb,
  output logic                  res_sym,
  output logic                  res_last_prb,
  output logic                  res_two_sym,
  output logic                  res_irc,
  output logic [3:0][3:0][33:0] res_r,
  output logic [3:0][31:0]      res_hbar,
  output logic [30:0]           res_nf,
  output logic [2:0]            res_bin,

  input  logic                  taps_wr_valid,
  input  logic [4:0]            taps_wr_row,
  input  logic [45:0]           taps_wr_data
);

  // ---------------------------------------------------------------------------
  // Pilot sequencing
  // ---------------------------------------------------------------------------
  // A pilot takes two halves of three cycles, one half per antenna pair and one
  // tap per cycle, on four multipliers. Pilots 0 to 2 of a PRB read the estimate
  // still held on the est port; it is taken in the second cycle of the last
  // half of pilot 2, when pilots 2 and 3 are saved, so pilot 3 can read pilot 0
  // of the next PRB from the port.

  logic        advance;
  logic        active;
  logic        active_next;
  logic        half;
  logic        half_next;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [1:0]  pilot;
  logic [1:0]  pilot_next;
  logic [1:0]  next_pilot;
  logic        next_fetched;
  logic        fetch;
  logic        fetch_known;
  logic [1:0]  fetch_edge;
  logic [2:0]  fetch_bin;
  logic        operands_known;
  logic        start;
  logic        pilot_end;
  logic [45:0] taps_data;
  logic [44:0] taps_hold;
  logic [1:0][3:0][31:0] saved_h;

  // Taps row of the next pilot
  always_comb begin
    fetch_known = 1'b1;
    fetch_bin   = est_bin;
    fetch_edge  = 2'd0;
    case (next_pilot)
      2'd0: begin
        fetch_known = est_valid;
        fetch_edge  = (est_prb == 4'd0) ? 2'd1 : 2'd0;
      end
      2'd1: begin
        fetch_edge  = (est_prb == 4'd0) ? 2'd3 : 2'd0;
      end
      2'd2: begin
        fetch_edge  = est_last_prb ? 2'd3 : 2'd0;
      end
      default: begin
        fetch_bin   = res_bin;
        fetch_edge  = res_last_prb ? 2'd2 : 2'd0;
      end
    endcase
  end

  // A read lands two cycles later, after the running pilot has latched its
  // row; the pipeline only stops in the second cycle of a half, never in the
  // latch cycle.
  assign fetch = !next_fetched && fetch_known;

  always_comb begin
    case (next_pilot)
      2'd0:    operands_known = est_valid;
      2'd3:    operands_known = res_last_prb || est_valid;
      default: operands_known = 1'b1;
    endcase
  end

  assign pilot_end = active && half && phase == 2'd2;
  assign start     = next_fetched && operands_known && (!active || pilot_end);
  assign est_ready = active && pilot == 2'd2 && half && phase == 2'd1 && advance;

  always_comb begin
    active_next = active;
    half_next   = half;
    phase_next  = phase;
    pilot_next  = pilot;
    if (reset) begin
      active_next = 1'b0;
      half_next   = 1'b0;
      phase_next  = 2'd0;
      pilot_next  = 2'd0;
    end else if (advance) begin
      if (start) begin
        active_next = 1'b1;
        half_next   = 1'b0;
        phase_next  = 2'd0;
        pilot_next  = next_pilot;
      end else if (pilot_end) begin
        active_next = 1'b0;
      end else if (active && phase == 2'd2) begin
        half_next   = 1'b1;
        phase_next  = 2'd0;
      end else if (active) begin
        phase_next  = phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    active <= active_next;
    half   <= half_next;
    phase  <= phase_next;
    pilot  <= pilot_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_pilot   <= 2'd0;
      next_fetched <= 1'b0;
    end else begin
      if (advance && start) begin
        next_pilot   <= next_pilot + 2'd1;
        next_fetched <= 1'b0;
      end else if (fetch) begin
        next_fetched <= 1'b1;
      end
    end
  end

  // Taps memory
  sram_sp_32x46 u_taps_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (taps_wr_valid | fetch),
    .write      (taps_wr_valid),
    .address    (taps_wr_valid ? taps_wr_row : {fetch_bin, fetch_edge}),
    .write_data (taps_wr_data),
    .read_data  (taps_data)
  );

  // The row is held so the next one can be read during the pilot
  always_ff @(posedge clk) begin
    if (active && !half && phase == 2'd0) begin
      taps_hold <= taps_data[44:0];
    end
  end

  // Pilots 2 and 3 of the PRB, saved in the cycle that takes the estimate.
  // The load is decoded a cycle ahead without the stall, one copy per
  // antenna: a stalled cycle only loads the same estimate again.
  logic save_next;

  assign save_next = active_next && pilot_next == 2'd2 && half_next && phase_next == 2'd1;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_save
    logic save;

    (* keep *)
    always_ff @(posedge clk) begin
      save <= save_next;
    end

    always_ff @(posedge clk) begin
      if (save) begin
        saved_h[0][antenna] <= est_h[2][antenna];
        saved_h[1][antenna] <= est_h[3][antenna];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap multiply
  // ---------------------------------------------------------------------------
  // Lanes 0 to 3 take I and Q of antennas 2h and 2h + 1 of half h. The tap
  // and the estimate under it are registered per lane in the issue cycle and
  // multiplied in the next. Their selects are decoded a cycle ahead from the
  // next state. est_prb and res_last_prb hold from that cycle to the issue.

  // Estimate sources, half 0 then half 1 of each
  localparam int SourceEst0   = 0;
  localparam int SourceEst1   = 2;
  localparam int SourceEst2   = 4;
  localparam int SourceEst3   = 6;
  localparam int SourceSaved0 = 8;
  localparam int SourceSaved1 = 10;

  // Tap sources
  localparam int TapRead  = 0;
  localparam int TapFirst = 1;
  localparam int TapMid   = 2;
  localparam int TapLast  = 3;

  logic [3:0][127:0] estimate;
  logic [1:0][127:0] saved;
  logic [11:0]      source_select_next;
  logic [3:0]       tap_select_next;
  logic [3:0][30:0] product;
  logic [3:0]       product_start;
  logic             issue_valid;
  logic             issue_first;
  logic             issue_last;
  logic [1:0]       issue_pilot;
  logic             issue_half;
  logic             product_valid;
  logic             product_last;
  logic [1:0]       product_pilot;
  logic             product_half;

  assign estimate = est_h;
  assign saved    = saved_h;

  // Estimate under the tap: pilot i - 1 + phase
  always_comb begin
    source_select_next = '0;
    if (active_next) begin
      case ({pilot_next, phase_next})
        4'b00_00: source_select_next[SourceSaved1 + 32'(half_next)] = est_prb != 4'd0;
        4'b00_01: source_select_next[SourceEst0 + 32'(half_next)]   = 1'b1;
        4'b00_10: source_select_next[SourceEst1 + 32'(half_next)]   = 1'b1;
        4'b01_00: source_select_next[SourceEst0 + 32'(half_next)]   = 1'b1;
        4'b01_01: source_select_next[SourceEst1 + 32'(half_next)]   = 1'b1;
        4'b01_10: source_select_next[SourceEst2 + 32'(half_next)]   = 1'b1;
        4'b10_00: source_select_next[SourceEst1 + 32'(half_next)]   = 1'b1;
        4'b10_01: source_select_next[SourceEst2 + 32'(half_next)]   = 1'b1;
        4'b10_10: source_select_next[half_next ? SourceSaved1 + 1 : SourceEst3] = 1'b1;
        4'b11_00: source_select_next[SourceSaved0 + 32'(half_next)] = 1'b1;
        4'b11_01: source_select_next[SourceSaved1 + 32'(half_next)] = 1'b1;
        4'b11_10: source_select_next[SourceEst0 + 32'(half_next)]   = !res_last_prb;
        default:  source_select_next = '0;
      endcase
    end
  end

  // The first tap of a pilot comes straight from the read, in the cycle that
  // latches the row
  always_comb begin
    tap_select_next = '0;
    if (!half_next && phase_next == 2'd0) begin
      tap_select_next[TapRead] = 1'b1;
    end else begin
      case (phase_next)
        2'd0:    tap_select_next[TapFirst] = 1'b1;
        2'd1:    tap_select_next[TapMid]   = 1'b1;
        default: tap_select_next[TapLast]  = 1'b1;
      endcase
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0][15:0] source;
    logic [11:0]       source_select;
    logic [3:0][14:0]  tap_source;
    logic [3:0]        tap_select;
    logic [15:0]       operand_next;
    logic [14:0]       tap_next;
    logic [15:0]       operand;
    logic [14:0]       tap;

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign source[SourceEst0 + part]   = estimate[0][64 * part + 16 * lane +: 16];
      assign source[SourceEst1 + part]   = estimate[1][64 * part + 16 * lane +: 16];
      assign source[SourceEst2 + part]   = estimate[2][64 * part + 16 * lane +: 16];
      assign source[SourceEst3 + part]   = estimate[3][64 * part + 16 * lane +: 16];
      assign source[SourceSaved0 + part] = saved[0][64 * part + 16 * lane +: 16];
      assign source[SourceSaved1 + part] = saved[1][64 * part + 16 * lane +: 16];
    end

    assign tap_source[TapRead]  = taps_data[14:0];
    assign tap_source[TapFirst] = taps_hold[14:0];
    assign tap_source[TapMid]   = taps_hold[29:15];
    assign tap_source[TapLast]  = taps_hold[44:30];

    // The selects are equal across lanes and would be merged in synthesis,
    // so every lane keeps its own registers
    (* keep *)
    always_ff @(posedge clk) begin
      source_select <= source_select_next;
      tap_select    <= tap_select_next;
    end

    always_comb begin
      operand_next = '0;
      tap_next     = '0;
      for (int index = 0; index < 12; index++) begin
        operand_next |= source[index] & {16{source_select[index]}};
      end
      for (int index = 0; index < 4; index++) begin
        tap_next |= tap_source[index] & {15{tap_select[index]}};
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        operand       <= operand_next;
        tap           <= tap_next;
        product[lane] <= $signed(tap) * $signed(operand);
      end
    end

    // The start of a sum, one copy per lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance) begin
        product_start[lane] <= issue_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else if (advance) begin
      issue_valid   <= active;
      product_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_first   <= phase == 2'd0;
      issue_last    <= phase == 2'd2;
      issue_pilot   <= pilot;
      issue_half    <= half;
      product_last  <= issue_last;
      product_pilot <= issue_pilot;
      product_half  <= issue_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] total;
  logic             total_done;
  logic [1:0]       total_pilot;
  logic             total_half;

  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        total[lane] <= (product_start[lane] ? 32'sd4096 : $signed(total[lane])) + $signed(product[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_done <= 1'b0;
    end else if (advance) begin
      total_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      total_pilot <= product_pilot;
      total_half  <= product_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Residuals, channel sum and output register
  // ---------------------------------------------------------------------------
  // The output register is refilled half a pilot at a time; the first write of
  // a PRB waits for the previous PRB to be taken, which stops the whole
  // pipeline.

  logic [127:0]     center_pilot;
  logic [63:0]      center;
  logic [3:0][15:0] smoothed;
  logic [3:0][16:0] residual;
  logic [543:0]     residual_word;
  logic [143:0]     channel_sum;
  logic             write_back;

  assign advance    = !(total_done && res_valid && !res_ready);
  assign write_back = advance && total_done;

  // Pilot 2's first half is written back after the estimate is taken
  always_comb begin
    case (total_pilot)
      2'd0:    center_pilot = est_h[0];
      2'd1:    center_pilot = est_h[1];
      2'd2:    center_pilot = saved_h[0];
      default: center_pilot = saved_h[1];
    endcase
  end

  assign center = total_half ? center_pilot[127:64] : center_pilot[63:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      smoothed[lane] = saturate_16(19'($signed(total[lane]) >>> 13));
      residual[lane] = 17'($signed(center[16 * lane +: 16])) - 17'($signed(smoothed[lane]));
    end
  end

  // Slot {k, h} of the residuals holds antennas 2h and 2h + 1 of pilot k
  for (genvar slot = 0; slot < 8; slot++) begin : g_residual
    always_ff @(posedge clk) begin
      if (write_back && {total_pilot, total_half} == 3'(slot)) begin
        residual_word[68 * slot +: 68] <= {residual[3], residual[2], residual[1], residual[0]};
      end
    end
  end

  for (genvar part = 0; part < 8; part++) begin : g_sum
    always_ff @(posedge clk) begin
      if (write_back && total_half == 1'(part / 4)) begin
        if (total_pilot == 2'd0) begin
          channel_sum[18 * part +: 18] <= 18'($signed(smoothed[part % 4]));
        end else begin
          channel_sum[18 * part +: 18] <= channel_sum[18 * part +: 18] + 18'($signed(smoothed[part % 4]));
        end
      end
    end
  end

  assign res_r = residual_word;

  // PRB fields follow the first half, while its estimate is still on the port
  always_ff @(posedge clk) begin
    if (write_back && total_pilot == 2'd0 && !total_half) begin
      res_seq      <= est_seq;
      res_slot     <= est_slot;
      res_prb      <= est_prb;
      res_sym      <= est_sym;
      res_last_prb <= est_last_prb;
      res_two_sym  <= est_two_sym;
      res_irc      <= est_irc;
      res_nf       <= est_nf;
      res_bin      <= est_bin;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_channel
    assign res_hbar[antenna] = {channel_sum[18 * (2 * antenna + 1) + 2 +: 16], channel_sum[18 * 2 * antenna + 2 +: 16]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else if (write_back && total_pilot == 2'd3 && total_half) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic                  held_valid;
  logic [3:0][3:0][31:0] held_h;
  logic [3:0]            held_prb;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= est_valid && !est_ready;
    end
    held_h   <= est_h;
    held_prb <= est_prb;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(taps_wr_valid && fetch))
        else $error("smoother: taps write during a taps read");
      assert (!(held_valid && (!est_valid || est_h != held_h || est_prb != held_prb)))
        else $error("smoother: estimate changed before it was taken");
      assert (!(start && next_pilot == 2'd3 && !res_last_prb && est_prb != res_prb + 4'd1))
        else $error("smoother: next PRB out of order");
      assert (!(write_back && total_pilot == 2'd3 && total_half && res_valid))
        else $error("smoother: output overwritten");
    end
  end

endmodule
