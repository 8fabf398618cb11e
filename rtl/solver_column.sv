// =============================================================================
// solver_column.sv : solver matrix normalization, factor and border vector
// =============================================================================

module solver_column (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [6:0]              cycle,
  input  logic                    capture,
  input  logic [511:0]            rd_data,
  input  logic [17:0]             pivot_floor,
  output logic signed [17:0] ratio_i [6],
  output logic signed [17:0] ratio_q [6],
  output logic signed [17:0] inverse [4],
  output logic        [3:0][3:0]  shifts,
  output logic signed [5:0]       exponent,
  output logic signed [17:0] border_i [4],
  output logic signed [17:0] border_q [4],
  output logic signed [12:0]      border_exponent,
  output logic                    clamped
);

  // Off-diagonal index: (1,0) 0, (2,0) 1, (3,0) 2, (2,1) 3, (3,1) 4, (3,2) 5
  logic [15:0][31:0]        terms;
  logic signed [17:0] diagonal [4];
  logic signed [17:0] off_i [6];
  logic signed [17:0] off_q [6];
  logic        [2:0][16:0]  mantissas;

  logic signed [17:0] left [4];
  logic signed [17:0] right [4];
  logic signed [35:0] product [4];

  logic                     root_start;
  logic signed [17:0]       root_pivot;
  logic                     root_done;
  logic        [17:0]       root_mantissa;
  logic        [3:0]        root_shift;
  logic                     root_clamped;

  logic signed [37:0] frame [8];
  logic signed [12:0]       frame_base;
  logic signed [36:0]       sum_i;
  logic signed [36:0]       sum_q;
  logic signed [32:0]       normal_in [4];
  logic signed [17:0]       normal_out [4];
  logic signed [17:0]       lifted_i [3];
  logic signed [17:0]       lifted_q [3];
  logic signed [17:0]       lower [4];
  logic signed [17:0]       ratio_next_i;
  logic signed [17:0]       ratio_next_q;
  logic        [1:0]        pivot_select;
  logic signed [17:0]       diagonal_next;
  logic signed [17:0]       update_i;
  logic signed [17:0]       update_q;
  logic signed [37:0]       border_lift_i [3];
  logic signed [37:0]       border_lift_q [3];
  logic        [1:0]        border_target;
  logic signed [37:0]       border_difference_i;
  logic signed [37:0]       border_difference_q;
  logic signed [17:0] norm_result [8];
  logic signed [12:0]       norm_exponent;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic signed [17:0] saturate(input logic signed [49:0] value);
    if (value > 50'sd131071) begin
      return 18'sd131071;
    end else if (value < -50'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [37:0] lift(input logic signed [17:0] value, input logic [3:0] shift);
    return 38'(value) <<< (4'd15 - shift);
  endfunction

  function automatic logic signed [49:0] scale(input logic signed [32:0] value, input logic signed [5:0] power);
    logic signed [49:0] wide;
    wide = 50'(value) <<< 16;
    return wide >>> 6'(6'sd16 + power);
  endfunction

  // ---------------------------------------------------------------------------
  // Covariance row and block exponent
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture) begin
      terms <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    logic [30:0] bits;
    logic signed [5:0] leading;
    if (cycle == 7'd3) begin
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
    end
  end

  // ---------------------------------------------------------------------------
  // Pivots
  // ---------------------------------------------------------------------------

  always_comb begin
    root_start = 1'b0;
    root_pivot = diagonal[0];
    case (cycle)
      7'd5:  root_start = 1'b1;
      7'd16: begin
        root_start = 1'b1;
        root_pivot = diagonal[1];
      end
      7'd27: begin
        root_start = 1'b1;
        root_pivot = diagonal[2];
      end
      7'd38: begin
        root_start = 1'b1;
        root_pivot = diagonal[3];
      end
      default: root_pivot = diagonal[0];
    endcase
  end

  solver_rsqrt u_rsqrt (
    .clk      (clk),
    .reset    (reset),
    .start    (root_start),
    .pivot    (root_pivot),
    .floor    (pivot_floor),
    .done     (root_done),
    .mantissa (root_mantissa),
    .shift    (root_shift),
    .clamped  (root_clamped)
  );

  always_ff @(posedge clk) begin
    if (cycle == 7'd4) begin
      clamped <= 1'b0;
    end
    if (root_done) begin
      case (cycle)
        7'd11: mantissas[0] <= root_mantissa[16:0];
        7'd22: mantissas[1] <= root_mantissa[16:0];
        7'd33: mantissas[2] <= root_mantissa[16:0];
        default: begin
        end
      endcase
      shifts[cycle == 7'd11 ? 0 : cycle == 7'd22 ? 1 : cycle == 7'd33 ? 2 : 3] <= root_shift;
      if (root_clamped) begin
        clamped <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------

  always_comb begin
    left = '{default: '0};
    right = '{default: '0};
    case (cycle)
      // reciprocal squares C_j from the fresh mantissa
      7'd11, 7'd22, 7'd33, 7'd44: begin
        left[2] = root_mantissa;
        right[2] = root_mantissa;
      end

      // column 0
      7'd12: begin
        left = '{off_i[0], off_q[0], off_i[1], off_q[1]};
        right = '{4{18'(mantissas[0])}};
      end
      7'd13: begin
        left = '{off_i[2], off_q[2], 18'd0, 18'd0};
        right = '{4{18'(mantissas[0])}};
      end
      7'd14, 7'd15, 7'd16: begin
        for (int lane = 0; lane < 4; lane++) begin
          left[lane] = lane[0] ? off_q[3'(cycle - 7'd14)] : off_i[3'(cycle - 7'd14)];
        end
        right = '{off_i[3'(cycle - 7'd14)], off_q[3'(cycle - 7'd14)], 18'(mantissas[0]), 18'(mantissas[0])};
      end
      7'd17: begin
        left = '{off_i[1], off_q[1], off_i[1], off_q[1]};
        right = '{off_i[0], off_q[0], off_q[0], off_i[0]};
      end
      7'd18: begin
        left = '{off_i[2], off_q[2], off_i[2], off_q[2]};
        right = '{off_i[0], off_q[0], off_q[0], off_i[0]};
      end
      7'd19: begin
        left = '{off_i[2], off_q[2], off_i[2], off_q[2]};
        right = '{off_i[1], off_q[1], off_q[1], off_i[1]};
      end

      // column 1
      7'd23: begin
        left = '{off_i[3], off_q[3], off_i[4], off_q[4]};
        right = '{4{18'(mantissas[1])}};
      end
      7'd25, 7'd26: begin
        for (int lane = 0; lane < 4; lane++) begin
          left[lane] = lane[0] ? off_q[3'(cycle - 7'd22)] : off_i[3'(cycle - 7'd22)];
        end
        right = '{off_i[3'(cycle - 7'd22)], off_q[3'(cycle - 7'd22)], 18'(mantissas[1]), 18'(mantissas[1])};
      end
      7'd28: begin
        left = '{off_i[4], off_q[4], off_i[4], off_q[4]};
        right = '{off_i[3], off_q[3], off_q[3], off_i[3]};
      end

      // column 2
      7'd34: begin
        left = '{off_i[5], off_q[5], 18'd0, 18'd0};
        right = '{4{18'(mantissas[2])}};
      end
      7'd36: begin
        left = '{off_i[5], off_q[5], off_i[5], off_q[5]};
        right = '{off_i[5], off_q[5], 18'(mantissas[2]), 18'(mantissas[2])};
      end

      // border vector, conj(F_ki) x b_k
      7'd41: begin
        left = '{ratio_i[1], ratio_q[1], ratio_i[1], ratio_q[1]};
        right = '{border_i[2], border_q[2], border_q[2], border_i[2]};
      end
      7'd42: begin
        left = '{ratio_i[3], ratio_q[3], ratio_i[3], ratio_q[3]};
        right = '{border_i[2], border_q[2], border_q[2], border_i[2]};
      end
      7'd46: begin
        left = '{ratio_i[0], ratio_q[0], ratio_i[0], ratio_q[0]};
        right = '{border_i[1], border_q[1], border_q[1], border_i[1]};
      end
      default: begin
        left = '{default: '0};
        right = '{default: '0};
      end
    endcase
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

  // Shared arithmetic, its inputs chosen by the cycle
  always_comb begin
    int pair;
    sum_i = 37'(product[0]) + 37'(product[1]);
    sum_q = 37'(product[3]) - 37'(product[2]);

    // normalization: diagonal in cycle 4, then two pairs per cycle
    for (int unit = 0; unit < 4; unit++) begin
      normal_in[unit] = terms[unit][31] ? 33'sd0 : 33'($signed(terms[unit]));
    end
    if (cycle >= 7'd5) begin
      for (int unit = 0; unit < 2; unit++) begin
        pair = 2 * (int'(cycle) - 5) + unit;
        normal_in[2 * unit] = 33'($signed(terms[(4 + 2 * pair) % 16]));
        normal_in[2 * unit + 1] = -33'($signed(terms[(5 + 2 * pair) % 16]));
      end
    end
    for (int unit = 0; unit < 4; unit++) begin
      normal_out[unit] = saturate(scale(normal_in[unit], exponent));
    end

    // column scaling by 2^s
    for (int unit = 0; unit < 3; unit++) begin
      pair = (cycle == 7'd11) ? unit : (cycle == 7'd22) ? 3 + (unit % 2) : 5;
      lifted_i[unit] = saturate(50'(off_i[pair]) <<< root_shift);
      lifted_q[unit] = saturate(50'(off_q[pair]) <<< root_shift);
    end

    // L, F and the updates
    for (int part = 0; part < 4; part++) begin
      lower[part] = saturate(50'(product[part] >>> 16));
    end
    ratio_next_i = saturate(50'(product[2] >>> 17));
    ratio_next_q = saturate(50'(product[3] >>> 17));
    case (cycle)
      7'd15:          pivot_select = 2'd1;
      7'd16, 7'd26:   pivot_select = 2'd2;
      default:        pivot_select = 2'd3;
    endcase
    diagonal_next = saturate(50'(diagonal[pivot_select]) - 50'(sum_i >>> 16));
    pair = (cycle == 7'd18) ? 3 : (cycle == 7'd19) ? 4 : 5;
    update_i = saturate(50'(off_i[pair]) - 50'(sum_i >>> 16));
    update_q = saturate(50'(off_q[pair]) - 50'(sum_q >>> 16));
  end

  always_ff @(posedge clk) begin
    case (cycle)
      7'd4: begin
        for (int term = 0; term < 4; term++) begin
          diagonal[term] <= normal_out[term];
        end
      end
      7'd5: begin
        off_i[0] <= normal_out[0];
        off_q[0] <= normal_out[1];
        off_i[1] <= normal_out[2];
        off_q[1] <= normal_out[3];
      end
      7'd6: begin
        off_i[2] <= normal_out[0];
        off_q[2] <= normal_out[1];
        off_i[3] <= normal_out[2];
        off_q[3] <= normal_out[3];
      end
      7'd7: begin
        off_i[4] <= normal_out[0];
        off_q[4] <= normal_out[1];
        off_i[5] <= normal_out[2];
        off_q[5] <= normal_out[3];
      end
      7'd11: begin
        for (int pair = 0; pair < 3; pair++) begin
          off_i[pair] <= lifted_i[pair];
          off_q[pair] <= lifted_q[pair];
        end
      end
      7'd22: begin
        off_i[3] <= lifted_i[0];
        off_q[3] <= lifted_q[0];
        off_i[4] <= lifted_i[1];
        off_q[4] <= lifted_q[1];
      end
      7'd33: begin
        off_i[5] <= lifted_i[0];
        off_q[5] <= lifted_q[0];
      end

      // L_ij in place
      7'd13: begin
        off_i[0] <= lower[0];
        off_q[0] <= lower[1];
        off_i[1] <= lower[2];
        off_q[1] <= lower[3];
      end
      7'd14: begin
        off_i[2] <= lower[0];
        off_q[2] <= lower[1];
      end
      7'd24: begin
        off_i[3] <= lower[0];
        off_q[3] <= lower[1];
        off_i[4] <= lower[2];
        off_q[4] <= lower[3];
      end
      7'd35: begin
        off_i[5] <= lower[0];
        off_q[5] <= lower[1];
      end

      // off-diagonal updates
      7'd18: begin
        off_i[3] <= update_i;
        off_q[3] <= update_q;
      end
      7'd19: begin
        off_i[4] <= update_i;
        off_q[4] <= update_q;
      end
      7'd20, 7'd29: begin
        off_i[5] <= update_i;
        off_q[5] <= update_q;
      end
      default: begin
      end
    endcase

    // diagonal updates
    if (cycle == 7'd15 || cycle == 7'd16 || cycle == 7'd17 || cycle == 7'd26 || cycle == 7'd27
        || cycle == 7'd37) begin
      for (int term = 1; term < 4; term++) begin
        if (pivot_select == 2'(term)) begin
          diagonal[term] <= diagonal_next;
        end
      end
    end
  end

  // Ratios F_ij and reciprocals C_j
  always_ff @(posedge clk) begin
    case (cycle)
      7'd15: begin
        ratio_i[0] <= ratio_next_i;
        ratio_q[0] <= ratio_next_q;
      end
      7'd16: begin
        ratio_i[1] <= ratio_next_i;
        ratio_q[1] <= ratio_next_q;
      end
      7'd17: begin
        ratio_i[2] <= ratio_next_i;
        ratio_q[2] <= ratio_next_q;
      end
      7'd26: begin
        ratio_i[3] <= ratio_next_i;
        ratio_q[3] <= ratio_next_q;
      end
      7'd27: begin
        ratio_i[4] <= ratio_next_i;
        ratio_q[4] <= ratio_next_q;
      end
      7'd37: begin
        ratio_i[5] <= ratio_next_i;
        ratio_q[5] <= ratio_next_q;
      end
      default: begin
      end
    endcase
    case (cycle)
      7'd12: inverse[0] <= 18'(product[2] >>> 16);
      7'd23: inverse[1] <= 18'(product[2] >>> 16);
      7'd34: inverse[2] <= 18'(product[2] >>> 16);
      7'd45: inverse[3] <= 18'(product[2] >>> 16);
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Border vector beta = A3^-1 a3
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [3:0] shift;
    shift = (cycle >= 7'd46) ? shifts[1] : shifts[2];
    for (int element = 0; element < 3; element++) begin
      border_lift_i[element] = lift(border_i[element], shift);
      border_lift_q[element] = lift(border_q[element], shift);
    end
    border_target = (cycle == 7'd43) ? 2'd1 : 2'd0;
    border_difference_i = border_lift_i[border_target] - 38'(37'(product[0]) + 37'(product[1]));
    border_difference_q = border_lift_q[border_target] - 38'(37'(product[2]) - 37'(product[3]));
  end

  always_ff @(posedge clk) begin
    case (cycle)
      7'd38: begin
        frame[0] <= 38'(ratio_i[2]);
        frame[1] <= -38'(ratio_q[2]);
        frame[2] <= 38'(ratio_i[4]);
        frame[3] <= -38'(ratio_q[4]);
        frame[4] <= 38'(ratio_i[5]);
        frame[5] <= -38'(ratio_q[5]);
        frame[6] <= '0;
        frame[7] <= '0;
      end
      7'd42, 7'd47: begin
        for (int element = 0; element < 3; element++) begin
          frame[2 * element] <= border_lift_i[element];
          frame[2 * element + 1] <= border_lift_q[element];
        end
        frame[0] <= border_difference_i;
        frame[1] <= border_difference_q;
      end
      7'd43: begin
        frame[2] <= border_difference_i;
        frame[3] <= border_difference_q;
      end
      default: begin
      end
    endcase
  end
  always_comb begin
    case (cycle)
      7'd44:   frame_base = border_exponent + 13'(shifts[2]) - 13'sd15;
      7'd48:   frame_base = border_exponent + 13'(shifts[1]) - 13'sd15;
      default: frame_base = -13'sd15;
    endcase
  end

  solver_norm u_norm (
    .clk      (clk),
    .frame    (frame),
    .top_14   (1'b0),
    .base     (frame_base),
    .result   (norm_result),
    .exponent (norm_exponent)
  );

  always_ff @(posedge clk) begin
    if (cycle == 7'd40 || cycle == 7'd45 || cycle == 7'd49) begin
      for (int element = 0; element < 4; element++) begin
        border_i[element] <= norm_result[2 * element];
        border_q[element] <= norm_result[2 * element + 1];
      end
      border_exponent <= norm_exponent;
    end
  end

endmodule
