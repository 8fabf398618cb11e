// =============================================================================
// sram_sp_256x128.sv : RE buffer bank, single port, registered read
// =============================================================================

module sram_sp_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;

  // Access is held off while the scan chains shift
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
