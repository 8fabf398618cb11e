// =============================================================================
// cov_store.sv : eight covariance banks and read-port priority
// =============================================================================

module cov_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cw_valid,
  input  logic [5:0]   cw_row,
  input  logic [7:0]   cw_bank_mask,
  input  logic [511:0] cw_data,
  input  logic         sr_valid,
  input  logic [5:0]   sr_row,
  input  logic         ar_valid,
  input  logic [5:0]   ar_row,
  output logic         ar_ready,
  output logic [511:0] rd_data,
  output logic         sr_data_valid,
  output logic         ar_data_valid
);

  logic       read;
  logic [5:0] read_row;
  logic [1:0] solver_pipe;
  logic [1:0] accum_pipe;

  // Solver reads first
  assign ar_ready = ~sr_valid;
  assign read     = sr_valid | ar_valid;
  assign read_row = sr_valid ? sr_row : ar_row;

  // Banks
  for (genvar B = 0; B < 8; B++) begin : g_bank
    rf_1r1w_64x64 u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read          (read),
      .read_address  (read_row),
      .read_data     (rd_data[64*B +: 64]),
      .write         (cw_valid & cw_bank_mask[B]),
      .write_address (cw_row),
      .write_data    (cw_data[64*B +: 64])
    );
  end

  // Read data valid, two cycles after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      solver_pipe <= '0;
      accum_pipe  <= '0;
    end else begin
      solver_pipe <= {solver_pipe[0], sr_valid};
      accum_pipe  <= {accum_pipe[0], ar_valid & ar_ready};
    end
  end

  assign sr_data_valid = solver_pipe[1];
  assign ar_data_valid = accum_pipe[1];

endmodule
