// =============================================================================
// solver_rsqrt.sv : pivot clamp and reciprocal square root
// =============================================================================

module solver_rsqrt (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic signed [17:0] pivot,
  input  logic        [17:0] floor,
  output logic               done,
  output logic        [17:0] mantissa,
  output logic        [17:0] mantissa_next,
  output logic        [3:0]  shift,
  output logic               clamped
);

  logic [5:0]  stage_valid;
  logic [16:0] floor_limit;
  logic [16:0] clamped_pivot;
  logic        clamp_hit;
  logic [4:0]  leading;
  logic [3:0]  shift_next;
  logic [16:0] normalized_next;

  logic [16:0] pivot_q;
  logic        clamped_q1;
  logic [3:0]  shift_q2;
  logic        clamped_q2;
  logic [16:0] normalized_q;
  logic [3:0]  shift_q3;
  logic        clamped_q3;
  logic [16:0] seed;
  logic [10:0] step;
  logic [16:0] scaled_q;
  logic [16:0] seed_q4;
  logic [10:0] step_q;
  logic [9:0]  fraction_q;
  logic [3:0]  shift_q4;
  logic        clamped_q4;
  logic [16:0] seed_q5;
  logic [20:0] product_q;
  logic [3:0]  shift_q5;
  logic        clamped_q5;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], start};
    end
  end

  assign done = stage_valid[5];

  // Clamp
  always_comb begin
    floor_limit = (floor > 18'd131071) ? 17'd131071 : floor[16:0];
    if (floor_limit == 17'd0) begin
      floor_limit = 17'd1;
    end
    clamp_hit = (pivot <= $signed({1'b0, floor_limit}));
    clamped_pivot = clamp_hit ? floor_limit : pivot[16:0];
  end

  always_ff @(posedge clk) begin
    pivot_q <= clamped_pivot;
    clamped_q1 <= clamp_hit;
  end

  // Leading one and even shift
  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (pivot_q[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
    shift_next = 4'((5'd16 - leading) >> 1);
  end

  always_ff @(posedge clk) begin
    shift_q2 <= shift_next;
    clamped_q2 <= clamped_q1;
    normalized_q <= pivot_q;
  end

  // Normalize
  always_comb begin
    normalized_next = normalized_q << {shift_q2, 1'b0};
  end

  always_ff @(posedge clk) begin
    shift_q3 <= shift_q2;
    clamped_q3 <= clamped_q2;
    scaled_q <= normalized_next;
  end

  // Table
  solver_rsqrt_table u_table (
    .index (scaled_q[16:10]),
    .seed  (seed),
    .step  (step)
  );

  always_ff @(posedge clk) begin
    seed_q4 <= seed;
    step_q <= step;
    fraction_q <= scaled_q[9:0];
    shift_q4 <= shift_q3;
    clamped_q4 <= clamped_q3;
  end

  // Interpolate
  always_ff @(posedge clk) begin
    seed_q5 <= seed_q4;
    product_q <= step_q * fraction_q;
    shift_q5 <= shift_q4;
    clamped_q5 <= clamped_q4;
  end

  assign mantissa_next = {1'b0, seed_q5 - 17'(product_q >> 10)};

  always_ff @(posedge clk) begin
    mantissa <= mantissa_next;
    shift <= shift_q5;
    clamped <= clamped_q5;
  end

endmodule
