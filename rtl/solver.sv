// =============================================================================
// solver.sv : Cholesky solver, weights and SINR per PRB
// =============================================================================

module solver (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [17:0]            cfg_pivot_floor,

  input  logic                   pr_valid,
  output logic                   pr_ready,
  input  logic [1:0]             pr_seq,
  input  logic                   pr_slot,
  input  logic [3:0]             pr_prb,
  input  logic                   pr_two_sym,
  input  logic                   pr_last,

  output logic                   sr_valid,
  output logic [5:0]             sr_row,
  input  logic                   sr_data_valid,
  input  logic [511:0]           rd_data,

  output logic                   w_valid,
  output logic [1:0]             w_seq,
  output logic                   w_slot,
  output logic [3:0]             w_prb,
  output logic                   w_two_sym,
  output logic                   w_last,
  output logic                   w_clamped,
  output logic [1:0][3:0][31:0]  w_weight,
  output logic [1:0][5:0]        w_shift,
  output logic [1:0][15:0]       w_sinr,
  input  logic                   w_credit
);

  // Cycle of w_valid, counted from the first covariance read
  localparam logic [6:0] LastCycle = 7'd63;

  logic                    accept;
  logic                    busy;
  logic [6:0]              cycle;
  logic [1:0]              credits;
  logic                    gated_clk;

  logic signed [17:0] ratio_i [6];
  logic signed [17:0] ratio_q [6];
  logic signed [17:0] ratio_next_i;
  logic signed [17:0] ratio_next_q;
  logic signed [17:0] inverse [4];
  logic        [3:0][3:0]  shifts;
  logic signed [5:0]       exponent;
  logic signed [17:0] border_i [4];
  logic signed [17:0] border_q [4];
  logic signed [12:0]      border_exponent;
  logic signed [12:0]      border_exponent_next;
  logic                    clamped;

  // ---------------------------------------------------------------------------
  // PRB control
  // ---------------------------------------------------------------------------

  assign pr_ready = !busy && (credits != 2'd0);
  assign accept = pr_valid && pr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      cycle <= '0;
      credits <= 2'd2;
      w_valid <= 1'b0;
      w_seq <= '0;
      w_slot <= 1'b0;
      w_prb <= '0;
      w_two_sym <= 1'b0;
      w_last <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        cycle <= '0;
        w_seq <= pr_seq;
        w_slot <= pr_slot;
        w_prb <= pr_prb;
        w_two_sym <= pr_two_sym;
        w_last <= pr_last;
      end else if (busy) begin
        cycle <= cycle + 7'd1;
        if (cycle == LastCycle) begin
          busy <= 1'b0;
        end
      end
      w_valid <= busy && (cycle == LastCycle - 7'd1);
      credits <= credits - 2'(accept) + 2'(w_credit);
    end
  end

  // Covariance row, channel row, then the covariance row three times more. The
  // column takes the covariance row from the bus in cycles 2 and 4 to 6 instead
  // of keeping a copy, and the repeated reads keep other reads off the bus.
  // Note that the rows of a PRB are written again only after the combiner has
  // released the PRB, which follows its weights, so every read returns the same
  // data.
  assign sr_valid = busy && (cycle <= 7'd4);
  assign sr_row = {cycle == 7'd1, w_slot, w_prb};
  assign w_clamped = w_valid && clamped;

  // ---------------------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------------------

  // Reset opens the gate too, so that the pivot pipeline's valid bits clear
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reset || accept || busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Factor and border vector
  // ---------------------------------------------------------------------------

  solver_column u_column (
    .clk                  (gated_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .start                (accept),
    .data_valid           (sr_data_valid),
    .rd_data              (rd_data),
    .pivot_floor          (cfg_pivot_floor),
    .ratio_i              (ratio_i),
    .ratio_q              (ratio_q),
    .ratio_next_i         (ratio_next_i),
    .ratio_next_q         (ratio_next_q),
    .inverse              (inverse),
    .shifts               (shifts),
    .exponent             (exponent),
    .border_i             (border_i),
    .border_q             (border_q),
    .border_exponent      (border_exponent),
    .border_exponent_next (border_exponent_next),
    .clamped              (clamped)
  );

  // ---------------------------------------------------------------------------
  // Symbols
  // ---------------------------------------------------------------------------

  for (genvar symbol = 0; symbol < 2; symbol++) begin : g_lane
    logic [3:0][31:0] channel;

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      assign channel[antenna] = rd_data[64 * (4 * symbol + antenna) +: 32];
    end

    solver_lane u_lane (
      .clk                  (gated_clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .start                (accept),
      .data_valid           (sr_data_valid),
      .active               (symbol == 0 || w_two_sym),
      .channel              (channel),
      .ratio_i              (ratio_i),
      .ratio_q              (ratio_q),
      .ratio_fresh_i        (ratio_next_i),
      .ratio_fresh_q        (ratio_next_q),
      .inverse              (inverse),
      .shifts               (shifts),
      .exponent             (exponent),
      .border_i             (border_i),
      .border_q             (border_q),
      .border_exponent      (border_exponent),
      .border_exponent_next (border_exponent_next),
      .weight               (w_weight[symbol]),
      .weight_shift         (w_shift[symbol]),
      .sinr                 (w_sinr[symbol])
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic       latency_pending;
  logic [7:0] latency_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      latency_pending <= 1'b0;
      latency_count <= '0;
    end else if (sr_valid && cycle == 7'd0) begin
      latency_pending <= 1'b1;
      latency_count <= 8'd1;
    end else if (w_valid) begin
      latency_pending <= 1'b0;
    end else if (latency_pending) begin
      latency_count <= latency_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(latency_pending && !w_valid && latency_count >= 8'd72))
        else $error("solver: no weights within 72 cycles of the first read");
      assert (!(w_valid && latency_count > 8'd72))
        else $error("solver: weights later than 72 cycles");
      assert (!(busy && (cycle == 7'd2 || cycle == 7'd3) && !sr_data_valid))
        else $error("solver: covariance read data missing");
      assert (!(w_credit && credits == 2'd2 && !accept))
        else $error("solver: credit returned while both are held");
    end
  end

endmodule
