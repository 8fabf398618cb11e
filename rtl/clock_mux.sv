// =============================================================================
// clock_mux.sv : scan clock select at a clock root
// =============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never switches a running clock
  assign clk_out = test_mode ? clk_scan : clk_func;

endmodule
