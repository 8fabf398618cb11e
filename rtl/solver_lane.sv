// =============================================================================
// solver_lane.sv : solver substitutions, SINR and weights of one symbol
// =============================================================================

module solver_lane (
  input  logic                    clk,
  input  logic [6:0]              cycle,
  input  logic                    capture,
  input  logic                    active,
  input  logic [3:0][31:0]        channel,
  input  logic signed [17:0] ratio_i [6],
  input  logic signed [17:0] ratio_q [6],
  input  logic signed [17:0] inverse [4],
  input  logic        [3:0][3:0]  shifts,
  input  logic signed [5:0]       exponent,
  input  logic signed [17:0] border_i [4],
  input  logic signed [17:0] border_q [4],
  input  logic signed [12:0]      border_exponent,
  output logic        [3:0][31:0] weight,
  output logic        [5:0]       weight_shift,
  output logic        [15:0]      sinr
);

  logic signed [17:0] vector_i [4];
  logic signed [17:0] vector_q [4];
  logic signed [12:0]       vector_exponent;
  logic signed [17:0] back_i [3];
  logic signed [17:0] back_q [3];
  logic signed [12:0]       back_exponent;
  logic signed [17:0]       last_i;
  logic signed [17:0]       last_q;
  logic signed [12:0]       last_exponent;
  logic signed [17:0]       scaled_i;
  logic signed [17:0]       scaled_q;
  logic signed [12:0]       scaled_exponent;

  logic signed [17:0] left [4];
  logic signed [17:0] right [4];
  logic signed [35:0] product [4];
  logic signed [36:0]       plain_i;
  logic signed [36:0]       plain_q;
  logic signed [36:0]       conjugate_i;
  logic signed [36:0]       conjugate_q;

  logic signed [37:0] frame [8];
  logic                     frame_top_14;
  logic signed [12:0]       frame_base;
  logic                     lift_back;
  logic        [3:0]        lift_shift;
  logic        [1:0]        target;
  logic                     use_conjugate;
  logic signed [37:0]       lifted_i [4];
  logic signed [37:0]       lifted_q [4];
  logic signed [37:0]       minuend_i;
  logic signed [37:0]       minuend_q;
  logic signed [37:0]       subtrahend_i;
  logic signed [37:0]       subtrahend_q;
  logic signed [37:0]       difference_i;
  logic signed [37:0]       difference_q;
  logic signed [37:0]       reduced [4];
  logic signed [17:0] norm_result [8];
  logic signed [12:0]       norm_exponent;

  logic        [3:0]        widest;
  logic        [3:0][17:0]  squares;
  logic        [3:0][34:0]  terms;
  logic signed [12:0]       term_top;
  logic        [3:0][5:0]   term_drop;
  logic signed [12:0]       sinr_scale;
  logic        [34:0]       term_shifted;
  logic        [36:0]       term_sum;
  logic        [40:0]       sinr_rounded;

  logic signed [12:0]       final_exponent;
  logic signed [5:0] final_lift [4];
  logic        [2:0][5:0]   final_drop;
  logic signed [36:0]       sum_i;
  logic signed [36:0]       sum_q;
  logic signed [37:0]       aligned_i;
  logic signed [37:0]       aligned_q;
  logic signed [36:0]       dropped_i;
  logic signed [36:0]       dropped_q;
  logic signed [15:0] mantissa [8];
  logic        [5:0]        shift_out;
  logic signed [12:0]       shift_adjust;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic signed [37:0] lift(input logic signed [17:0] value, input logic [3:0] shift);
    return 38'(value) <<< (4'd15 - shift);
  endfunction

  function automatic logic signed [12:0] larger(input logic signed [12:0] a, input logic signed [12:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [37:0] align(input logic signed [17:0] value, input logic signed [5:0] amount);
    logic signed [57:0] wide;
    wide = 58'(value) <<< 6'(amount + 6'sd20);
    return 38'(wide >>> 20);
  endfunction

  function automatic logic signed [15:0] finish(input logic signed [15:0] value, input logic signed [12:0] amount);
    logic signed [32:0] wide;
    if (amount >= 0) begin
      wide = 33'(value) <<< ((amount > 13'sd17) ? 5'd17 : 5'(amount));
      if (wide > 33'sd32767) begin
        return 16'sd32767;
      end else if (wide < -33'sd32768) begin
        return -16'sd32768;
      end
      return wide[15:0];
    end
    return value >>> ((amount < -13'sd16) ? 5'd16 : 5'(-amount));
  endfunction

  assign widest = (shifts[0] > shifts[1]) ? ((shifts[0] > shifts[2]) ? shifts[0] : shifts[2])
                                          : ((shifts[1] > shifts[2]) ? shifts[1] : shifts[2]);

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------

  always_comb begin
    left = '{default: '0};
    right = '{default: '0};
    case (cycle)
      // forward steps, F_ik x_k
      7'd16, 7'd17, 7'd18: begin
        left = '{ratio_i[3'(cycle - 7'd16)], ratio_q[3'(cycle - 7'd16)], ratio_i[3'(cycle - 7'd16)], ratio_q[3'(cycle - 7'd16)]};
        right = '{vector_i[0], vector_q[0], vector_q[0], vector_i[0]};
      end
      7'd27, 7'd28: begin
        left = '{ratio_i[3'(cycle - 7'd24)], ratio_q[3'(cycle - 7'd24)], ratio_i[3'(cycle - 7'd24)], ratio_q[3'(cycle - 7'd24)]};
        right = '{vector_i[1], vector_q[1], vector_q[1], vector_i[1]};
      end
      7'd38: begin
        left = '{ratio_i[5], ratio_q[5], ratio_i[5], ratio_q[5]};
        right = '{vector_i[2], vector_q[2], vector_q[2], vector_i[2]};
      end

      // squares and SINR terms
      7'd32: begin
        left = '{vector_i[0], vector_q[0], vector_i[1], vector_q[1]};
        right = '{vector_i[0], vector_q[0], vector_i[1], vector_q[1]};
      end
      7'd33: begin
        left = '{vector_i[2], vector_q[2], 18'd0, 18'd0};
        right = '{vector_i[2], vector_q[2], 18'd0, 18'd0};
      end
      7'd35: begin
        left = '{vector_i[0], vector_q[0], vector_i[1], vector_q[1]};
        right = '{inverse[0], inverse[0], inverse[1], inverse[1]};
      end
      7'd36: begin
        left = '{vector_i[2], vector_q[2], squares[0], squares[1]};
        right = '{inverse[2], inverse[2], inverse[0], inverse[1]};
      end
      7'd37: begin
        left[0] = squares[2];
        right[0] = inverse[2];
      end
      7'd42: begin
        left = '{last_i, last_q, 18'd0, 18'd0};
        right = '{last_i, last_q, 18'd0, 18'd0};
      end
      7'd47: begin
        left = '{last_i, last_q, squares[3], 18'd0};
        right = '{inverse[3], inverse[3], inverse[3], 18'd0};
      end

      // back substitution, conj(F_ki) x_k
      7'd40: begin
        left = '{ratio_i[1], ratio_q[1], ratio_i[1], ratio_q[1]};
        right = '{back_i[2], back_q[2], back_q[2], back_i[2]};
      end
      7'd41: begin
        left = '{ratio_i[3], ratio_q[3], ratio_i[3], ratio_q[3]};
        right = '{back_i[2], back_q[2], back_q[2], back_i[2]};
      end
      7'd45: begin
        left = '{ratio_i[0], ratio_q[0], ratio_i[0], ratio_q[0]};
        right = '{back_i[1], back_q[1], back_q[1], back_i[1]};
      end

      // weights, beta_i x w_3
      7'd51, 7'd52, 7'd53: begin
        left = '{border_i[2'(cycle - 7'd51)], border_q[2'(cycle - 7'd51)], border_i[2'(cycle - 7'd51)], border_q[2'(cycle - 7'd51)]};
        right = '{scaled_i, scaled_q, scaled_q, scaled_i};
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

  assign plain_i = 37'(product[0]) - 37'(product[1]);
  assign plain_q = 37'(product[2]) + 37'(product[3]);
  assign conjugate_i = 37'(product[0]) + 37'(product[1]);
  assign conjugate_q = 37'(product[2]) - 37'(product[3]);

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------

  // Every step lifts all four elements by 15 - s_k and subtracts the product
  // from one target element, so one lift set and one subtractor serve all steps.
  always_comb begin
    lift_back = 1'b0;
    lift_shift = shifts[0];
    target = 2'd0;
    use_conjugate = 1'b0;
    case (cycle)
      7'd17, 7'd18, 7'd19: target = 2'(cycle - 7'd16);
      7'd28, 7'd29: begin
        lift_shift = shifts[1];
        target = 2'(cycle - 7'd26);
      end
      7'd39: begin
        lift_shift = shifts[2];
        target = 2'd3;
      end
      7'd41, 7'd42: begin
        lift_back = 1'b1;
        lift_shift = shifts[2];
        target = (cycle == 7'd41) ? 2'd0 : 2'd1;
        use_conjugate = 1'b1;
      end
      7'd46: begin
        lift_back = 1'b1;
        lift_shift = shifts[1];
        use_conjugate = 1'b1;
      end
      7'd53: target = 2'd3;
      7'd54, 7'd55, 7'd56: target = 2'(cycle - 7'd54);
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int element = 0; element < 4; element++) begin
      if (lift_back) begin
        lifted_i[element] = (element == 3) ? 38'sd0 : lift(back_i[element % 3], lift_shift);
        lifted_q[element] = (element == 3) ? 38'sd0 : lift(back_q[element % 3], lift_shift);
      end else begin
        lifted_i[element] = lift(vector_i[element], lift_shift);
        lifted_q[element] = lift(vector_q[element], lift_shift);
      end
    end
    if (cycle >= 7'd53) begin
      minuend_i = aligned_i;
      minuend_q = aligned_q;
      subtrahend_i = (cycle == 7'd53) ? 38'sd0 : 38'(dropped_i);
      subtrahend_q = (cycle == 7'd53) ? 38'sd0 : 38'(dropped_q);
    end else begin
      minuend_i = lifted_i[target];
      minuend_q = lifted_q[target];
      subtrahend_i = 38'(use_conjugate ? conjugate_i : plain_i);
      subtrahend_q = 38'(use_conjugate ? conjugate_q : plain_q);
    end
    difference_i = minuend_i - subtrahend_i;
    difference_q = minuend_q - subtrahend_q;
  end

  // back substitution start, (y_i C_i) >> (s_m - s_i), two elements at a time
  always_comb begin
    logic [3:0] drop_first;
    logic [3:0] drop_second;
    drop_first = widest - ((cycle == 7'd37) ? shifts[2] : shifts[0]);
    drop_second = widest - shifts[1];
    for (int part = 0; part < 2; part++) begin
      reduced[part] = 38'(product[part] >>> drop_first);
      reduced[2 + part] = 38'(product[2 + part] >>> drop_second);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        frame[2 * antenna] <= 38'($signed(channel[antenna][15:0]));
        frame[2 * antenna + 1] <= 38'($signed(channel[antenna][31:16]));
      end
    end
    case (cycle)
      // first cycle of a step: every element
      7'd17, 7'd28, 7'd41, 7'd46: begin
        for (int element = 0; element < 4; element++) begin
          frame[2 * element] <= lifted_i[element];
          frame[2 * element + 1] <= lifted_q[element];
        end
        case (cycle)
          7'd17: begin
            frame[2] <= difference_i;
            frame[3] <= difference_q;
          end
          7'd28: begin
            frame[4] <= difference_i;
            frame[5] <= difference_q;
          end
          default: begin
            frame[0] <= difference_i;
            frame[1] <= difference_q;
          end
        endcase
      end

      // later cycles of a step and of the weight frame: the target only
      7'd18, 7'd19, 7'd29, 7'd42, 7'd53, 7'd54, 7'd55, 7'd56: begin
        for (int element = 0; element < 4; element++) begin
          if (target == 2'(element)) begin
            frame[2 * element] <= difference_i;
            frame[2 * element + 1] <= difference_q;
          end
        end
      end

      // single elements: y_3 and w_3
      7'd39, 7'd48: begin
        for (int part = 0; part < 6; part++) begin
          frame[part] <= '0;
        end
        frame[6] <= (cycle == 7'd39) ? difference_i : 38'(product[0]);
        frame[7] <= (cycle == 7'd39) ? difference_q : 38'(product[1]);
      end

      7'd36: begin
        for (int part = 0; part < 4; part++) begin
          frame[part] <= reduced[part];
        end
        frame[6] <= '0;
        frame[7] <= '0;
      end
      7'd37: begin
        frame[4] <= reduced[0];
        frame[5] <= reduced[1];
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  always_comb begin
    frame_top_14 = 1'b0;
    case (cycle)
      7'd20:   frame_base = vector_exponent + 13'(shifts[0]) - 13'sd15;
      7'd30:   frame_base = vector_exponent + 13'(shifts[1]) - 13'sd15;
      7'd38:   frame_base = vector_exponent + 13'(widest) - 13'sd32;
      7'd40:   frame_base = vector_exponent + 13'(shifts[2]) - 13'sd15;
      7'd43:   frame_base = back_exponent + 13'(shifts[2]) - 13'sd15;
      7'd47:   frame_base = back_exponent + 13'(shifts[1]) - 13'sd15;
      7'd49:   frame_base = last_exponent + 13'({shifts[3], 1'b0}) - 13'sd32;
      7'd57: begin
        frame_base = final_exponent;
        frame_top_14 = 1'b1;
      end
      default: frame_base = '0;
    endcase
  end

  solver_norm u_norm (
    .clk      (clk),
    .frame    (frame),
    .top_14   (frame_top_14),
    .base     (frame_base),
    .result   (norm_result),
    .exponent (norm_exponent)
  );

  always_ff @(posedge clk) begin
    case (cycle)
      7'd5, 7'd21, 7'd31: begin
        for (int element = 0; element < 4; element++) begin
          vector_i[element] <= norm_result[2 * element];
          vector_q[element] <= norm_result[2 * element + 1];
        end
        vector_exponent <= norm_exponent;
      end
      7'd39, 7'd44, 7'd48: begin
        for (int element = 0; element < 3; element++) begin
          back_i[element] <= norm_result[2 * element];
          back_q[element] <= norm_result[2 * element + 1];
        end
        back_exponent <= norm_exponent;
      end
      7'd41: begin
        last_i <= norm_result[6];
        last_q <= norm_result[7];
        last_exponent <= norm_exponent;
      end
      7'd50: begin
        scaled_i <= norm_result[6];
        scaled_q <= norm_result[7];
        scaled_exponent <= norm_exponent;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // SINR
  // ---------------------------------------------------------------------------

  // A square reaches 2^17 when both parts are -2^17, which the signed operand
  // cannot hold, so that term is formed as C << 17 instead of the product.

  always_ff @(posedge clk) begin
    logic signed [12:0] power;
    case (cycle)
      7'd33: begin
        squares[0] <= 18'(conjugate_i >>> 18);
        squares[1] <= 18'((37'(product[2]) + 37'(product[3])) >>> 18);
      end
      7'd34:   squares[2] <= 18'(conjugate_i >>> 18);
      7'd37: begin
        terms[0] <= squares[0][17] ? 35'(inverse[0]) << 17 : 35'(product[2]);
        terms[1] <= squares[1][17] ? 35'(inverse[1]) << 17 : 35'(product[3]);
      end
      7'd38:   terms[2] <= squares[2][17] ? 35'(inverse[2]) << 17 : 35'(product[0]);
      7'd43:   squares[3] <= 18'(conjugate_i >>> 18);
      7'd48:   terms[3] <= squares[3][17] ? 35'(inverse[3]) << 17 : 35'(product[2]);
      default: begin
      end
    endcase

    // common exponent, then shifts clamped at 40
    if (cycle == 7'd45) begin
      term_top <= larger(larger(13'({vector_exponent, 1'b0}) + 13'({shifts[0], 1'b0}),
                                13'({vector_exponent, 1'b0}) + 13'({shifts[1], 1'b0})),
                         larger(13'({vector_exponent, 1'b0}) + 13'({shifts[2], 1'b0}),
                                13'({last_exponent, 1'b0}) + 13'({shifts[3], 1'b0}))) - 13'sd14;
    end
    if (cycle == 7'd46) begin
      for (int element = 0; element < 4; element++) begin
        power = term_top + 13'sd14 - 13'({element == 3 ? last_exponent : vector_exponent, 1'b0})
                - 13'({shifts[element], 1'b0});
        term_drop[element] <= (power > 13'sd40) ? 6'd40 : 6'(power);
      end
      sinr_scale <= term_top + 13'sd5 - 13'(exponent);
    end

    // accumulate one term per cycle
    if (cycle >= 7'd47 && cycle <= 7'd50) begin
      term_shifted <= terms[3'(cycle - 7'd47)] >> term_drop[3'(cycle - 7'd47)];
    end
    if (cycle == 7'd48) begin
      term_sum <= 37'(term_shifted);
    end else if (cycle >= 7'd49 && cycle <= 7'd51) begin
      term_sum <= term_sum + 37'(term_shifted);
    end

    // round and saturate
    if (cycle == 7'd52) begin
      if (sinr_scale >= 0) begin
        sinr_rounded <= 41'(term_sum);
      end else if (sinr_scale < -13'sd40) begin
        sinr_rounded <= 41'(term_sum) + (41'd1 << 39);
      end else begin
        sinr_rounded <= 41'(term_sum) + (41'd1 << 6'(-sinr_scale - 13'sd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [56:0] wide;
    if (cycle == 7'd53) begin
      if (sinr_scale >= 0) begin
        wide = 57'(sinr_rounded) << ((sinr_scale > 13'sd20) ? 5'd20 : 5'(sinr_scale));
      end else begin
        wide = 57'(sinr_rounded >> ((sinr_scale < -13'sd40) ? 6'd40 : 6'(-sinr_scale)));
      end
      sinr <= !active ? 16'd0 : (wide > 57'd65535) ? 16'hffff : wide[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Weights w = alpha - beta w_3
  // ---------------------------------------------------------------------------

  // Frame exponent while w_3 leaves the normalization, then shifts per element
  always_ff @(posedge clk) begin
    logic signed [12:0] power;
    if (cycle == 7'd50) begin
      final_exponent <= larger(larger(back_exponent + 13'(widest) - 13'sd18,
                                      border_exponent + norm_exponent + 13'(widest)),
                               norm_exponent - 13'sd18);
    end
    if (cycle == 7'd51) begin
      for (int element = 0; element < 3; element++) begin
        power = back_exponent + 13'(shifts[element]) - final_exponent;
        final_lift[element] <= (power < -13'sd20) ? -6'sd20 : 6'(power);
        power = final_exponent - border_exponent - scaled_exponent - 13'(shifts[element]);
        final_drop[element] <= (power > 13'sd40) ? 6'd40 : 6'(power);
      end
      power = scaled_exponent - final_exponent;
      final_lift[3] <= (power < -13'sd20) ? -6'sd20 : 6'(power);
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= plain_i;
    sum_q <= plain_q;
    case (cycle)
      7'd52: begin
        aligned_i <= align(scaled_i, final_lift[3]);
        aligned_q <= align(scaled_q, final_lift[3]);
      end
      7'd53, 7'd54, 7'd55: begin
        aligned_i <= align(back_i[2'(cycle - 7'd53)], final_lift[2'(cycle - 7'd53)]);
        aligned_q <= align(back_q[2'(cycle - 7'd53)], final_lift[2'(cycle - 7'd53)]);
        dropped_i <= sum_i >>> final_drop[2'(cycle - 7'd53)];
        dropped_q <= sum_q >>> final_drop[2'(cycle - 7'd53)];
      end
      default: begin
      end
    endcase
  end

  // 16-bit mantissas and the output shift
  always_ff @(posedge clk) begin
    logic signed [12:0] raw;
    if (cycle == 7'd58) begin
      for (int part = 0; part < 8; part++) begin
        mantissa[part] <= norm_result[part][15:0];
      end
      raw = 13'sd8 - norm_exponent + 13'(exponent);
      shift_out <= (raw < 0) ? 6'd0 : (raw > 13'sd63) ? 6'd63 : 6'(raw);
      shift_adjust <= ((raw < 0) ? 13'sd0 : (raw > 13'sd63) ? 13'sd63 : raw) - raw;
    end
    if (cycle == 7'd59) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        weight[antenna][15:0] <= active ? finish(mantissa[2 * antenna], shift_adjust) : 16'd0;
        weight[antenna][31:16] <= active ? finish(mantissa[2 * antenna + 1], shift_adjust) : 16'd0;
      end
      weight_shift <= active ? shift_out : 6'd0;
    end
  end

endmodule
