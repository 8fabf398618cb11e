// =============================================================================
// rf_1r1w_64x64.sv : 64x64 register file, registered read
// =============================================================================

module rf_1r1w_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;

  // Whole words only, so the mask is tied high; access is held off in shift
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wen_in    (write & ~scan_en),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Output register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
