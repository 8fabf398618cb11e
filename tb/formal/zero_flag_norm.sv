// =============================================================================
// zero_flag_norm.sv : normalization unit against its zero-flag mutant
// =============================================================================

module zero_flag_norm #(
  parameter bit RegisterForm = 1'b1
) (
  input  logic               clk,
  input  logic signed [37:0] frame [8],
  input  logic               top_14,
  input  logic signed [12:0] base
);

  logic signed [17:0] design_result [8];
  logic signed [12:0] design_exponent;
  logic signed [6:0]  design_amount;
  logic               design_nonzero;
  logic signed [17:0] mutant_result [8];
  logic signed [12:0] mutant_exponent;
  logic signed [6:0]  mutant_amount;
  logic               mutant_nonzero;

  solver_norm u_design (
    .clk      (clk),
    .frame    (frame),
    .top_14   (top_14),
    .base     (base),
    .result   (design_result),
    .exponent (design_exponent),
    .amount   (design_amount),
    .nonzero  (design_nonzero)
  );

  // scripts/prove_zero_flag.sh mutates this copy in the netlist
  solver_norm u_mutant (
    .clk      (clk),
    .frame    (frame),
    .top_14   (top_14),
    .base     (base),
    .result   (mutant_result),
    .exponent (mutant_exponent),
    .amount   (mutant_amount),
    .nonzero  (mutant_nonzero)
  );

  // Frame, select and base of the cycle before
  logic               loaded = 1'b0;
  logic               zero_q;
  logic               top_14_q;
  logic signed [12:0] base_q;

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
    zero_q <= 1'b1;
    for (int part = 0; part < 8; part++) begin
      if (frame[part] != '0) begin
        zero_q <= 1'b0;
      end
    end
    top_14_q <= top_14;
    base_q <= base;
  end

  // A zero frame takes the exponent of a leading one at bit -1
  logic signed [12:0] zero_exponent;

  assign zero_exponent = RegisterForm ? base_q + (top_14_q ? -13'sd15 : -13'sd17) : -13'sd512;

  always_comb begin
    if (loaded) begin
      for (int part = 0; part < 8; part++) begin
        assert (mutant_result[part] == design_result[part]);
      end
      assert (mutant_amount == design_amount);
      if (zero_q) begin
        assert (design_exponent == -13'sd512 && !design_nonzero);
        assert (mutant_exponent == zero_exponent && mutant_nonzero);
      end else begin
        assert (mutant_exponent == design_exponent && mutant_nonzero == design_nonzero);
      end
    end
  end

endmodule
