// =============================================================================
// reset_pipe.sv : two-stage reset distribution pipeline
// =============================================================================

module reset_pipe (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage;

  // The reset port is synchronous to clk, so two plain stages distribute it
  always_ff @(posedge clk) begin
    stage <= ~reset_n;
    reset <= stage;
  end

endmodule
