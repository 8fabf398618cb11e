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

  always_ff @(posedge clk) begin
    logic signed [36:0] sum_i;
    logic signed [36:0] sum_q;
    sum_i = 37'(product[0]) + 37'(product[1]);
    sum_q = 37'(product[3]) - 37'(product[2]);
    case (cycle)
      // normalization, lower triangle A_ij = conj(R_ji)
      7'd4: begin
        for (int term = 0; term < 4; term++) begin
          diagonal[term] <= terms[term][31] ? 18'sd0 : saturate(scale(33'($signed(terms[term])), exponent));
        end
        for (int pair = 0; pair < 6; pair++) begin
          off_i[pair] <= saturate(scale(33'($signed(terms[4 + 2 * pair])), exponent));
          off_q[pair] <= saturate(scale(-33'($signed(terms[5 + 2 * pair])), exponent));
        end
      end

      // scale the column by 2^s
      7'd11: begin
        for (int pair = 0; pair < 3; pair++) begin
          off_i[pair] <= saturate(50'(off_i[pair]) <<< root_shift);
          off_q[pair] <= saturate(50'(off_q[pair]) <<< root_shift);
        end
      end
      7'd22: begin
        for (int pair = 3; pair < 5; pair++) begin
          off_i[pair] <= saturate(50'(off_i[pair]) <<< root_shift);
          off_q[pair] <= saturate(50'(off_q[pair]) <<< root_shift);
        end
      end
      7'd33: begin
        off_i[5] <= saturate(50'(off_i[5]) <<< root_shift);
        off_q[5] <= saturate(50'(off_q[5]) <<< root_shift);
      end

      // L_ij in place
      7'd13: begin
        off_i[0] <= saturate(50'(product[0] >>> 16));
        off_q[0] <= saturate(50'(product[1] >>> 16));
        off_i[1] <= saturate(50'(product[2] >>> 16));
        off_q[1] <= saturate(50'(product[3] >>> 16));
      end
      7'd14: begin
        off_i[2] <= saturate(50'(product[0] >>> 16));
        off_q[2] <= saturate(50'(product[1] >>> 16));
      end
      7'd24: begin
        off_i[3] <= saturate(50'(product[0] >>> 16));
        off_q[3] <= saturate(50'(product[1] >>> 16));
        off_i[4] <= saturate(50'(product[2] >>> 16));
        off_q[4] <= saturate(50'(product[3] >>> 16));
      end
      7'd35: begin
        off_i[5] <= saturate(50'(product[0] >>> 16));
        off_q[5] <= saturate(50'(product[1] >>> 16));
      end

      // diagonal updates
      7'd15, 7'd16, 7'd17: begin
        diagonal[3'(cycle - 7'd14)] <= saturate(50'(diagonal[3'(cycle - 7'd14)]) - 50'(sum_i >>> 16));
      end
      7'd26, 7'd27: begin
        diagonal[3'(cycle - 7'd24)] <= saturate(50'(diagonal[3'(cycle - 7'd24)]) - 50'(sum_i >>> 16));
      end
      7'd37: begin
        diagonal[3] <= saturate(50'(diagonal[3]) - 50'(sum_i >>> 16));
      end

      // off-diagonal updates
      7'd18, 7'd19, 7'd20: begin
        off_i[3'(cycle - 7'd15)] <= saturate(50'(off_i[3'(cycle - 7'd15)]) - 50'(sum_i >>> 16));
        off_q[3'(cycle - 7'd15)] <= saturate(50'(off_q[3'(cycle - 7'd15)]) - 50'(sum_q >>> 16));
      end
      7'd29: begin
        off_i[5] <= saturate(50'(off_i[5]) - 50'(sum_i >>> 16));
        off_q[5] <= saturate(50'(off_q[5]) - 50'(sum_q >>> 16));
      end
      default: begin
      end
    endcase
  end

  // Ratios F_ij and reciprocals C_j
  always_ff @(posedge clk) begin
    case (cycle)
      7'd15, 7'd16, 7'd17: begin
        ratio_i[3'(cycle - 7'd15)] <= saturate(50'(product[2] >>> 17));
        ratio_q[3'(cycle - 7'd15)] <= saturate(50'(product[3] >>> 17));
      end
      7'd26, 7'd27: begin
        ratio_i[3'(cycle - 7'd23)] <= saturate(50'(product[2] >>> 17));
        ratio_q[3'(cycle - 7'd23)] <= saturate(50'(product[3] >>> 17));
      end
      7'd37: begin
        ratio_i[5] <= saturate(50'(product[2] >>> 17));
        ratio_q[5] <= saturate(50'(product[3] >>> 17));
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

  always_ff @(posedge clk) begin
    logic signed [36:0] sum_i;
    logic signed [36:0] sum_q;
    sum_i = 37'(product[0]) + 37'(product[1]);
    sum_q = 37'(product[2]) - 37'(product[3]);
    case (cycle)
      7'd38: begin
        frame[6] <= '0;
        frame[7] <= '0;
        frame[0] <= 38'(ratio_i[2]);
        frame[1] <= -38'(ratio_q[2]);
        frame[2] <= 38'(ratio_i[4]);
        frame[3] <= -38'(ratio_q[4]);
        frame[4] <= 38'(ratio_i[5]);
        frame[5] <= -38'(ratio_q[5]);
      end
      7'd42: begin
        frame[0] <= lift(border_i[0], shifts[2]) - 38'(sum_i);
        frame[1] <= lift(border_q[0], shifts[2]) - 38'(sum_q);
        frame[4] <= lift(border_i[2], shifts[2]);
        frame[5] <= lift(border_q[2], shifts[2]);
      end
      7'd43: begin
        frame[2] <= lift(border_i[1], shifts[2]) - 38'(sum_i);
        frame[3] <= lift(border_q[1], shifts[2]) - 38'(sum_q);
      end
      7'd47: begin
        frame[0] <= lift(border_i[0], shifts[1]) - 38'(sum_i);
        frame[1] <= lift(border_q[0], shifts[1]) - 38'(sum_q);
        frame[2] <= lift(border_i[1], shifts[1]);
        frame[3] <= lift(border_q[1], shifts[1]);
        frame[4] <= lift(border_i[2], shifts[1]);
        frame[5] <= lift(border_q[2], shifts[1]);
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
