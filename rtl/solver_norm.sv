// =============================================================================
// solver_norm.sv : block normalization, leading one then shift
// =============================================================================

module solver_norm (
  input  logic                    clk,
  input  logic signed [37:0] frame [8],
  input  logic                    top_14,
  input  logic signed [12:0]      base,
  output logic signed [17:0] result [8],
  output logic signed [12:0]      exponent,
  output logic signed [6:0]       amount,
  output logic                    nonzero
);

  logic        [36:0] magnitude;
  logic               any_set;
  logic               negative;
  logic signed [6:0]  leading;
  logic signed [6:0]  amount_next;
  logic        [5:0]  distance_next;
  logic signed [6:0]  amount_q;
  logic               nonzero_q;
  logic signed [12:0] base_q;

  // Leading one over every part
  always_comb begin
    magnitude = '0;
    negative = 1'b0;
    for (int part = 0; part < 8; part++) begin
      magnitude = magnitude | (frame[part][37] ? ~frame[part][36:0] : frame[part][36:0]);
      negative = negative | frame[part][37];
    end
    // a part is nonzero when it is negative or has a magnitude bit
    any_set = negative || (magnitude != '0);
    leading = -7'sd1;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 7'(bit_index);
      end
    end
    amount_next = leading - (top_14 ? 7'sd14 : 7'sd16);
    distance_next = 6'(amount_next + 7'sd17);
  end

  // The frame must hold still for the shift cycle, so only the amount is kept
  always_ff @(posedge clk) begin
    amount_q <= amount_next;
    nonzero_q <= any_set;
    base_q <= base;
  end

  assign exponent = nonzero_q ? base_q + 13'(amount_q) : -13'sd512;
  assign amount = amount_q;
  assign nonzero = nonzero_q;

  // Shift, with a copy of the distance register in every part. One register
  // reached all eight shifters through a tree of buffers and set the worst
  // setup path of the design (run 023).
  for (genvar part = 0; part < 8; part++) begin : g_part
    logic [5:0] distance_q;

    always_ff @(posedge clk) begin
      distance_q <= distance_next;
    end

    always_comb begin
      logic signed [54:0] wide;
      wide = 55'(frame[part]) <<< 17;
      wide = wide >>> distance_q;
      result[part] = wide[17:0];
    end
  end

endmodule
