// =============================================================================
// cfg_shadow.sv : clk_core configuration copy and taps write port
// =============================================================================

module cfg_shadow (
  input  logic              clk,
  input  logic              reset,
  input  logic              core_idle,
  input  logic              reg_enable,
  input  logic [17:0]       reg_pivot_floor,
  input  logic [31:0][15:0] reg_res_gain,
  input  logic [15:0][15:0] reg_llr_scale,
  input  logic              taps_request,
  input  logic [4:0]        taps_row,
  input  logic [45:0]       taps_data,
  output logic              taps_acknowledge,
  output logic              core_reset_status,
  output logic              core_idle_status,
  output logic              cfg_enable,
  output logic [17:0]       cfg_pivot_floor,
  output logic [31:0][15:0] cfg_res_gain,
  output logic [15:0][15:0] cfg_llr_scale,
  output logic              taps_wr_valid,
  output logic [4:0]        taps_wr_row,
  output logic [45:0]       taps_wr_data
);

  logic request_seen;

  // Enable follows every cycle
  // Enable only gates new starts, so it is not held with the rest. A held copy
  // would keep a busy block enabled for ever.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= reg_enable;
    end
  end

  // Copy while idle, held while a user is started
  always_ff @(posedge clk) begin
    if (core_idle) begin
      cfg_pivot_floor <= reg_pivot_floor;
      cfg_res_gain    <= reg_res_gain;
      cfg_llr_scale   <= reg_llr_scale;
    end
  end

  // Status for clk_cfg
  always_ff @(posedge clk) begin
    core_reset_status <= reset;
    if (reset) begin
      core_idle_status <= 1'b1;
    end else begin
      core_idle_status <= core_idle;
    end
  end

  // Taps request edge
  // A request that rises in clk_core reset is consumed there without a write,
  // and clk_cfg answers it with SLVERR once the status shows the reset.
  always_ff @(posedge clk) begin
    request_seen <= taps_request;
    if (reset) begin
      taps_wr_valid <= 1'b0;
    end else begin
      taps_wr_valid <= taps_request & ~request_seen;
    end
  end

  // Acknowledge, kept through a clk_core reset
  // A row written in the first cycle of a clk_core reset still gets its
  // acknowledge, so clk_cfg answers OKAY exactly when the row was written.
  // The request, low after a clk_cfg reset, clears it.
  always_ff @(posedge clk) begin
    taps_acknowledge <= taps_request & (taps_acknowledge | taps_wr_valid);
  end

  // Row and data are held by clk_cfg until the acknowledge
  assign taps_wr_row  = taps_row;
  assign taps_wr_data = taps_data;

endmodule
