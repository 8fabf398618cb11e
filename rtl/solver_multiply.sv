// =============================================================================
// solver_multiply.sv : four registered 18x18 products
// =============================================================================

module solver_multiply (
  input  logic                    clk,
  input  logic signed [17:0] left [4],
  input  logic signed [17:0] right [4],
  output logic signed [35:0] product [4]
);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] <= left[lane] * right[lane];
    end
  end

endmodule
