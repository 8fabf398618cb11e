// =============================================================================
// solver_column.sv : solver matrix normalization, factor and border vector
// =============================================================================

module solver_column (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    data_valid,
  input  logic [511:0]            rd_data,
  input  logic [17:0]             pivot_floor,
  output logic signed [17:0] ratio_i [6],
  output logic signed [17:0] ratio_q [6],
  output logic signed [17:0]      ratio_next_i,
  output logic signed [17:0]      ratio_next_q,
  output logic signed [17:0] inverse [4],
  output logic        [3:0][3:0]  shifts,
  output logic signed [5:0]       exponent,
  output logic signed [17:0] border_i [4],
  output logic signed [17:0] border_q [4],
  output logic signed [12:0]      border_exponent,
  output logic signed [12:0]      border_exponent_next,
  output logic                    clamped
);

  // Off-diagonal index: (1,0) 0, (2,0) 1, (3,0) 2, (2,1) 3, (3,1) 4, (3,2) 5
  logic [15:0][31:0]        terms;
  logic                     terms_valid;
  logic signed [17:0] diagonal [4];
  logic signed [17:0] off_i [6];
  logic signed [17:0] off_q [6];
  logic        [2:0][16:0]  mantissas;

  logic signed [17:0] left_next [4];
  logic signed [17:0] right_next [4];
  logic signed [17:0] left [4];
  logic signed [17:0] right [4];
  logic signed [35:0] product [4];

  logic                     root_start;
  logic signed [17:0]       root_pivot;
  logic                     root_done;
  logic        [17:0]       root_mantissa;
  logic        [17:0]       root_mantissa_next;
  logic        [3:0]        root_shift;
  logic                     root_clamped;

  logic signed [37:0] frame [8];
  logic signed [12:0]       frame_base;
  logic signed [32:0]       normal_in [4];
  logic signed [17:0]       normal_out [4];
  logic        [3:0][4:0]   scale_shift;
  logic        [16:0]       lift_above;
  logic signed [17:0]       lift_source_i [3];
  logic signed [17:0]       lift_source_q [3];
  logic signed [17:0]       lifted_i [3];
  logic signed [17:0]       lifted_q [3];
  logic signed [17:0]       lower [4];
  logic        [3:1]        diagonal_write;
  logic signed [17:0]       pivot_source;
  logic signed [17:0]       diagonal_next;
  logic signed [17:0]       update_source_i;
  logic signed [17:0]       update_source_q;
  logic signed [17:0]       update_i;
  logic signed [17:0]       update_q;
  logic signed [37:0]       border_lift_i [3];
  logic signed [37:0]       border_lift_q [3];
  logic        [3:0]        border_shift;
  logic signed [37:0]       border_minuend_i;
  logic signed [37:0]       border_minuend_q;
  logic signed [37:0]       border_difference_i;
  logic signed [37:0]       border_difference_q;
  logic signed [17:0] norm_result [8];
  logic signed [12:0]       norm_exponent;
  logic        [63:0]       step;
  logic        [5:0]        ratio_load;
  logic        [5:0]        ratio_clk;
  logic                     border_clk;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic signed [17:0] saturate(input logic signed [49:0] value);
    if (value[49:17] != {33{value[17]}}) begin
      return value[49] ? -18'sd131072 : 18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [37:0] lift(input logic signed [17:0] value, input logic [3:0] shift);
    return 38'(value) <<< (4'd15 - shift);
  endfunction

  function automatic logic signed [39:0] add_three(input logic signed [39:0] a, input logic signed [39:0] b,
                                                  input logic signed [39:0] c, input logic carry);
    logic [39:0] sum;
    logic [38:0] majority;
    sum = a ^ b ^ c;
    majority = 39'((a & b) | (a & c) | (b & c));
    return sum + {majority, carry};
  endfunction

  // Saturated A - ((a + b) >> 16) in one carry-save row and one adder: the shifted
  // difference is ~((a + b + (~A << 16)) >> 16), exact with the floor of the shift
  function automatic logic signed [17:0] reduce(input logic signed [17:0] minuend, input logic signed [35:0] a,
                                                input logic signed [35:0] b, input logic negate_b);
    logic signed [39:0] total;
    total = add_three(40'(a), negate_b ? ~40'(b) : 40'(b), {~24'(minuend), 16'd0} | 40'(negate_b), 1'b0);
    return saturate(50'($signed(~total[39:16])));
  endfunction

  // Saturated value x 2^-E. The value is a 32-bit term or its negation, E is
  // the leading one of the 31-bit diagonal less 16, from -16 to 14, and the
  // shift is E + 16. Only 18 bits are shifted out, and the value saturates when
  // it has a magnitude bit at or above 17 + E, which 'above' marks.
  function automatic logic signed [17:0] scale(input logic signed [32:0] value, input logic [4:0] shift);
    logic [47:0] window;
    logic [31:0] magnitude;
    logic [31:0] above;
    window = {value[31:0], 16'd0} >> shift;
    magnitude = value[31:0] ^ {32{value[32]}};
    above = 32'hffffffff << (shift + 5'd1);
    if ((magnitude & above) != '0) begin
      return value[32] ? -18'sd131072 : 18'sd131071;
    end
    return window[17:0];
  endfunction

  // Saturated value x 2^s, where 'above' marks the magnitude bits at or above 17 - s
  function automatic logic signed [17:0] scale_up(input logic signed [17:0] value, input logic [3:0] shift,
                                                  input logic [16:0] above);
    logic [16:0] magnitude;
    magnitude = value[16:0] ^ {17{value[17]}};
    if ((magnitude & above) != '0) begin
      return value[17] ? -18'sd131072 : 18'sd131071;
    end
    return value <<< shift;
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // One flop per cycle of the schedule, so every select is a register output
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[62:0], start};
    end
  end

  // ---------------------------------------------------------------------------
  // Covariance row and block exponent
  // ---------------------------------------------------------------------------

  // The covariance row is on the bus in cycles 2 and 4 to 6 (the channel row in
  // cycle 3), so the diagonal is taken in cycle 2 and the other terms straight
  // from the bus
  assign terms = rd_data;
  assign terms_valid = data_valid && step[2];

  always_ff @(posedge clk) begin
    logic [30:0] bits;
    logic signed [5:0] leading;
    if (terms_valid) begin
      bits = '0;
      for (int term = 0; term < 4; term++) begin
        if (!terms[term][31]) begin
          bits = bits | terms[term][30:0];
        end
      end
      leading = 6'sd0;
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        if (bits[bit_index]) begin
          leading = 6'(bit_index);
        end
      end
      exponent <= leading - 6'sd16;

      // Each scaling unit has its own copy of the shift. The exponent register
      // reached all four shifters through 330 ps of buffers and set the worst
      // setup path into off_i (run 024).
      for (int unit = 0; unit < 4; unit++) begin
        scale_shift[unit] <= 5'(leading);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pivots
  // ---------------------------------------------------------------------------

  always_comb begin
    root_start = 1'b0;
    root_pivot = diagonal[0];
    root_start = step[5] || step[16] || step[27] || step[38];
    unique case (1'b1)
      step[16]: root_pivot = diagonal[1];
      step[27]: root_pivot = diagonal[2];
      step[38]: root_pivot = diagonal[3];
      default:  root_pivot = diagonal[0];
    endcase
  end

  solver_rsqrt u_rsqrt (
    .clk           (clk),
    .reset         (reset),
    .start         (root_start),
    .pivot         (root_pivot),
    .floor         (pivot_floor),
    .done          (root_done),
    .mantissa      (root_mantissa),
    .mantissa_next (root_mantissa_next),
    .shift         (root_shift),
    .clamped       (root_clamped)
  );

  always_ff @(posedge clk) begin
    if (step[4]) begin
      clamped <= 1'b0;
    end
    if (root_done) begin
      unique case (1'b1)
        step[11]: begin
          mantissas[0] <= root_mantissa[16:0];
          shifts[0] <= root_shift;
        end
        step[22]: begin
          mantissas[1] <= root_mantissa[16:0];
          shifts[1] <= root_shift;
        end
        step[33]: begin
          mantissas[2] <= root_mantissa[16:0];
          shifts[2] <= root_shift;
        end
        default: shifts[3] <= root_shift;
      endcase
      if (root_clamped) begin
        clamped <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------

  // Operands are registered a cycle ahead of the multiply, so an operand written
  // in that cycle is taken from the value being written.
  always_comb begin
    left_next = '{default: '0};
    right_next = '{default: '0};
    unique case (1'b1)
      // column 0
      step[11]: begin
        left_next = '{lifted_i[0], lifted_q[0], lifted_i[1], lifted_q[1]};
        right_next = '{4{18'(root_mantissa[16:0])}};
      end
      step[12]: begin
        left_next = '{off_i[2], off_q[2], 18'd0, 18'd0};
        right_next = '{4{18'(mantissas[0])}};
      end
      step[13]: begin
        left_next = '{lower[0], lower[1], lower[0], lower[1]};
        right_next = '{lower[0], lower[1], 18'(mantissas[0]), 18'(mantissas[0])};
      end
      step[14]: begin
        left_next = '{off_i[1], off_q[1], off_i[1], off_q[1]};
        right_next = '{off_i[1], off_q[1], 18'(mantissas[0]), 18'(mantissas[0])};
      end
      step[15]: begin
        left_next = '{off_i[2], off_q[2], off_i[2], off_q[2]};
        right_next = '{off_i[2], off_q[2], 18'(mantissas[0]), 18'(mantissas[0])};
      end
      step[16]: begin
        left_next = '{off_i[1], off_q[1], off_i[1], off_q[1]};
        right_next = '{off_i[0], off_q[0], off_q[0], off_i[0]};
      end
      step[17]: begin
        left_next = '{off_i[2], off_q[2], off_i[2], off_q[2]};
        right_next = '{off_i[0], off_q[0], off_q[0], off_i[0]};
      end
      step[18]: begin
        left_next = '{off_i[2], off_q[2], off_i[2], off_q[2]};
        right_next = '{off_i[1], off_q[1], off_q[1], off_i[1]};
      end

      // column 1
      step[22]: begin
        left_next = '{lifted_i[0], lifted_q[0], lifted_i[1], lifted_q[1]};
        right_next = '{4{18'(root_mantissa[16:0])}};
      end
      step[24]: begin
        left_next = '{lower[0], lower[1], lower[0], lower[1]};
        right_next = '{lower[0], lower[1], 18'(mantissas[1]), 18'(mantissas[1])};
      end
      step[25]: begin
        left_next = '{off_i[4], off_q[4], off_i[4], off_q[4]};
        right_next = '{off_i[4], off_q[4], 18'(mantissas[1]), 18'(mantissas[1])};
      end
      step[27]: begin
        left_next = '{off_i[4], off_q[4], off_i[4], off_q[4]};
        right_next = '{off_i[3], off_q[3], off_q[3], off_i[3]};
      end

      // column 2
      step[33]: begin
        left_next = '{lifted_i[0], lifted_q[0], 18'd0, 18'd0};
        right_next = '{4{18'(root_mantissa[16:0])}};
      end
      step[35]: begin
        left_next = '{lower[0], lower[1], lower[0], lower[1]};
        right_next = '{lower[0], lower[1], 18'(mantissas[2]), 18'(mantissas[2])};
      end

      // border vector, conj(F_ki) x b_k
      step[40]: begin
        left_next = '{ratio_i[1], ratio_q[1], ratio_i[1], ratio_q[1]};
        right_next = '{norm_result[4], norm_result[5], norm_result[5], norm_result[4]};
      end
      step[41]: begin
        left_next = '{ratio_i[3], ratio_q[3], ratio_i[3], ratio_q[3]};
        right_next = '{border_i[2], border_q[2], border_q[2], border_i[2]};
      end
      step[45]: begin
        left_next = '{ratio_i[0], ratio_q[0], ratio_i[0], ratio_q[0]};
        right_next = '{norm_result[2], norm_result[3], norm_result[3], norm_result[2]};
      end
      default: begin
        left_next = '{default: '0};
        right_next = '{default: '0};
      end
    endcase
  end

  // The square C_j = Rm^2 takes the mantissa as the pivot unit registers it
  always_ff @(posedge clk) begin
    left <= left_next;
    right <= right_next;
    if (step[10] || step[21] || step[32] || step[43]) begin
      left[2] <= root_mantissa_next;
      right[2] <= root_mantissa_next;
    end
  end

  solver_multiply u_multiply (
    .clk     (clk),
    .left    (left),
    .right   (right),
    .product (product)
  );

  // ---------------------------------------------------------------------------
  // Matrix registers
  // ---------------------------------------------------------------------------

  // Normalization inputs: the diagonal for cycle 4, then two pairs per cycle
  always_ff @(posedge clk) begin
    if (terms_valid) begin
      for (int unit = 0; unit < 4; unit++) begin
        normal_in[unit] <= terms[unit][31] ? 33'sd0 : 33'($signed(terms[unit]));
      end
    end
    for (int group = 0; group < 3; group++) begin
      if (step[4 + group]) begin
        for (int unit = 0; unit < 2; unit++) begin
          normal_in[2 * unit] <= 33'($signed(terms[4 + 4 * group + 2 * unit]));
          normal_in[2 * unit + 1] <= -33'($signed(terms[5 + 4 * group + 2 * unit]));
        end
      end
    end
  end

  // Shared arithmetic, its inputs chosen by the cycle
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      normal_out[unit] = scale(normal_in[unit], scale_shift[unit]);
    end

    // column scaling by 2^s
    lift_above = '1 << (5'd17 - 5'(root_shift));
    for (int unit = 0; unit < 3; unit++) begin
      lifted_i[unit] = scale_up(lift_source_i[unit], root_shift, lift_above);
      lifted_q[unit] = scale_up(lift_source_q[unit], root_shift, lift_above);
    end

    // L, F and the updates
    for (int part = 0; part < 4; part++) begin
      lower[part] = saturate(50'(product[part] >>> 16));
    end
    ratio_next_i = saturate(50'(product[2] >>> 17));
    ratio_next_q = saturate(50'(product[3] >>> 17));
    diagonal_next = reduce(pivot_source, product[0], product[1], 1'b0);
    update_i = reduce(update_source_i, product[0], product[1], 1'b0);
    update_q = reduce(update_source_q, product[3], product[2], 1'b1);
  end

  // Column scaling and update operands, chosen a cycle ahead
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      lift_source_i[unit] <= step[10] ? off_i[unit] : step[21] ? off_i[3 + (unit % 2)] : off_i[5];
      lift_source_q[unit] <= step[10] ? off_q[unit] : step[21] ? off_q[3 + (unit % 2)] : off_q[5];
    end
    diagonal_write <= {step[16] || step[26] || step[36], step[15] || step[25], step[14]};
    unique case (1'b1)
      step[14]:           pivot_source <= diagonal[1];
      step[15], step[25]: pivot_source <= diagonal[2];
      default:            pivot_source <= diagonal[3];
    endcase
    unique case (1'b1)
      step[17]: begin
        update_source_i <= off_i[3];
        update_source_q <= off_q[3];
      end
      step[18]: begin
        update_source_i <= off_i[4];
        update_source_q <= off_q[4];
      end
      default: begin
        update_source_i <= off_i[5];
        update_source_q <= off_q[5];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    unique case (1'b1)
      step[4]: begin
        for (int term = 0; term < 4; term++) begin
          diagonal[term] <= normal_out[term];
        end
      end
      step[5]: begin
        off_i[0] <= normal_out[0];
        off_q[0] <= normal_out[1];
        off_i[1] <= normal_out[2];
        off_q[1] <= normal_out[3];
      end
      step[6]: begin
        off_i[2] <= normal_out[0];
        off_q[2] <= normal_out[1];
        off_i[3] <= normal_out[2];
        off_q[3] <= normal_out[3];
      end
      step[7]: begin
        off_i[4] <= normal_out[0];
        off_q[4] <= normal_out[1];
        off_i[5] <= normal_out[2];
        off_q[5] <= normal_out[3];
      end
      step[11]: begin
        for (int pair = 0; pair < 3; pair++) begin
          off_i[pair] <= lifted_i[pair];
          off_q[pair] <= lifted_q[pair];
        end
      end
      step[22]: begin
        off_i[3] <= lifted_i[0];
        off_q[3] <= lifted_q[0];
        off_i[4] <= lifted_i[1];
        off_q[4] <= lifted_q[1];
      end
      step[33]: begin
        off_i[5] <= lifted_i[0];
        off_q[5] <= lifted_q[0];
      end

      // L_ij in place
      step[13]: begin
        off_i[0] <= lower[0];
        off_q[0] <= lower[1];
        off_i[1] <= lower[2];
        off_q[1] <= lower[3];
      end
      step[14]: begin
        off_i[2] <= lower[0];
        off_q[2] <= lower[1];
      end
      step[24]: begin
        off_i[3] <= lower[0];
        off_q[3] <= lower[1];
        off_i[4] <= lower[2];
        off_q[4] <= lower[3];
      end
      step[35]: begin
        off_i[5] <= lower[0];
        off_q[5] <= lower[1];
      end

      // off-diagonal updates
      step[18]: begin
        off_i[3] <= update_i;
        off_q[3] <= update_q;
      end
      step[19]: begin
        off_i[4] <= update_i;
        off_q[4] <= update_q;
      end
      step[20], step[29]: begin
        off_i[5] <= update_i;
        off_q[5] <= update_q;
      end
      default: begin
      end
    endcase

    // diagonal updates
    for (int term = 1; term < 4; term++) begin
      if (diagonal_write[term]) begin
        diagonal[term] <= diagonal_next;
      end
    end
  end

  // Ratios F_ij, each behind a clock gate of its own
  assign ratio_load = {step[37], step[27], step[26], step[17], step[16], step[15]};

  for (genvar pair = 0; pair < 6; pair++) begin : g_ratio
    clock_gate u_gate (
      .clk       (clk),
      .enable    (ratio_load[pair]),
      .scan_en   (scan_en),
      .gated_clk (ratio_clk[pair])
    );

    always_ff @(posedge ratio_clk[pair]) begin
      ratio_i[pair] <= ratio_next_i;
      ratio_q[pair] <= ratio_next_q;
    end
  end

  // Reciprocals C_j
  always_ff @(posedge clk) begin
    unique case (1'b1)
      step[12]: inverse[0] <= 18'(product[2] >>> 16);
      step[23]: inverse[1] <= 18'(product[2] >>> 16);
      step[34]: inverse[2] <= 18'(product[2] >>> 16);
      step[45]: inverse[3] <= 18'(product[2] >>> 16);
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Border vector beta = A3^-1 a3
  // ---------------------------------------------------------------------------

  // Shift and minuend of each step, a cycle ahead
  always_ff @(posedge clk) begin
    logic [3:0] shift;
    shift = step[46] ? shifts[1] : shifts[2];
    border_shift <= shift;
    border_minuend_i <= lift(step[42] ? border_i[1] : border_i[0], shift);
    border_minuend_q <= lift(step[42] ? border_q[1] : border_q[0], shift);
  end

  always_comb begin
    for (int element = 0; element < 3; element++) begin
      border_lift_i[element] = lift(border_i[element], border_shift);
      border_lift_q[element] = lift(border_q[element], border_shift);
    end

    // m - a - b as ~(~m + a + b), and m - a + b as ~(~m + a + ~b + 1)
    border_difference_i = ~38'(add_three(~40'(border_minuend_i), 40'(product[0]), 40'(product[1]), 1'b0));
    border_difference_q = ~38'(add_three(~40'(border_minuend_q), 40'(product[2]), ~40'(product[3]), 1'b1));
  end

  always_ff @(posedge clk) begin
    unique case (1'b1)
      step[38]: begin
        frame[0] <= 38'(ratio_i[2]);
        frame[1] <= -38'(ratio_q[2]);
        frame[2] <= 38'(ratio_i[4]);
        frame[3] <= -38'(ratio_q[4]);
        frame[4] <= 38'(ratio_i[5]);
        frame[5] <= -38'(ratio_q[5]);
        frame[6] <= '0;
        frame[7] <= '0;
      end
      step[42], step[47]: begin
        for (int element = 0; element < 3; element++) begin
          frame[2 * element] <= border_lift_i[element];
          frame[2 * element + 1] <= border_lift_q[element];
        end
        frame[0] <= border_difference_i;
        frame[1] <= border_difference_q;
      end
      step[43]: begin
        frame[2] <= border_difference_i;
        frame[3] <= border_difference_q;
      end
      default: begin
      end
    endcase
  end
  always_comb begin
    unique case (1'b1)
      step[44]:   frame_base = border_exponent + 13'(shifts[2]) - 13'sd15;
      step[48]:   frame_base = border_exponent + 13'(shifts[1]) - 13'sd15;
      default: frame_base = -13'sd15;
    endcase
  end

  solver_norm u_norm (
    .clk      (clk),
    .frame    (frame),
    .top_14   (1'b0),
    .base     (frame_base),
    .result   (norm_result),
    .exponent (norm_exponent),
    .amount   (),
    .nonzero  ()
  );

  assign border_exponent_next = norm_exponent;

  clock_gate u_border_gate (
    .clk       (clk),
    .enable    (step[40] || step[45] || step[49]),
    .scan_en   (scan_en),
    .gated_clk (border_clk)
  );

  always_ff @(posedge border_clk) begin
    for (int element = 0; element < 4; element++) begin
      border_i[element] <= norm_result[2 * element];
      border_q[element] <= norm_result[2 * element + 1];
    end
    border_exponent <= norm_exponent;
  end

endmodule
