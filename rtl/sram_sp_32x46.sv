// =============================================================================
// sram_sp_32x46.sv : Taps memory, single port, registered read
// =============================================================================

module sram_sp_32x46 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [4:0]   address,
  input  logic [45:0]  write_data,
  output logic [45:0]  read_data
);

  logic [45:0] macro_data;

  // Access is held off while the scan chains shift
  fakeram_32x46 u_macro (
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
