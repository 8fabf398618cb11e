// =============================================================================
// solver_lane.sv : solver substitutions, SINR and weights of one symbol
// =============================================================================

module solver_lane (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    data_valid,
  input  logic                    active,
  input  logic [3:0][31:0]        channel,
  input  logic signed [17:0] ratio_i [6],
  input  logic signed [17:0] ratio_q [6],
  input  logic signed [17:0]      ratio_fresh_i,
  input  logic signed [17:0]      ratio_fresh_q,
  input  logic signed [17:0] inverse [4],
  input  logic        [3:0][3:0]  shifts,
  input  logic signed [5:0]       exponent,
  input  logic signed [17:0] border_i [4],
  input  logic signed [17:0] border_q [4],
  input  logic signed [12:0]      border_exponent,
  input  logic signed [12:0]      border_exponent_next,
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

  logic signed [17:0] left_next [4];
  logic signed [17:0] right_next [4];
  logic signed [17:0] left [4];
  logic signed [17:0] right [4];
  logic signed [35:0] product [4];
  logic signed [36:0]       plain_i;
  logic signed [36:0]       plain_q;
  logic signed [36:0]       conjugate_i;

  logic signed [37:0] frame [8];
  logic                     frame_top_14;
  logic signed [12:0]       frame_base;
  logic                     lift_back;
  logic        [3:0]        lift_shift;
  logic        [1:0]        target;
  logic                     use_conjugate;
  logic                     use_conjugate_q;
  logic signed [37:0]       lifted_i [4];
  logic signed [37:0]       lifted_q [4];
  logic                     tail;
  logic                     tail_q;
  logic                     tail_first;
  logic                     tail_first_q;
  logic signed [37:0]       lifted_minuend_i;
  logic signed [37:0]       lifted_minuend_q;
  logic signed [37:0]       minuend_i;
  logic signed [37:0]       minuend_q;
  logic signed [37:0]       first_i;
  logic signed [37:0]       first_q;
  logic signed [37:0]       second_i;
  logic signed [37:0]       second_q;
  logic                     carry_i;
  logic                     carry_q;
  logic signed [37:0]       difference_i;
  logic signed [37:0]       difference_q;
  logic signed [37:0]       reduced [4];
  logic signed [17:0] norm_result [8];
  logic signed [12:0]       norm_exponent;

  logic        [3:0]        widest;
  logic        [3:0][17:0]  squares;
  logic        [3:0][34:0]  terms;
  logic signed [12:0]       vector_top;
  logic signed [12:0]       term_top;
  logic        [3:0][5:0]   term_drop;
  logic signed [12:0]       sinr_scale;
  logic        [34:0]       term_shifted;
  logic        [36:0]       term_sum;
  logic        [40:0]       sinr_round;
  logic        [40:0]       sinr_rounded;

  logic signed [12:0]       back_top;
  logic signed [12:0]       border_top;
  logic signed [12:0]       final_exponent;
  logic signed [5:0] final_lift [4];
  logic        [2:0][5:0]   final_drop;
  logic signed [36:0]       sum_i;
  logic signed [36:0]       sum_q;
  logic signed [37:0]       aligned_i;
  logic signed [37:0]       aligned_q;
  logic signed [36:0]       dropped_i;
  logic signed [36:0]       dropped_q;
  logic signed [15:0]       part_i;
  logic signed [15:0]       part_q;
  logic signed [15:0]       finished_i;
  logic signed [15:0]       finished_q;
  logic signed [12:0]       output_base;
  logic signed [6:0]        norm_amount;
  logic                     norm_nonzero;
  logic        [5:0]        shift_out;
  logic signed [12:0]       shift_adjust;
  logic        [63:0]       step;
  logic                     vector_clk;
  logic                     back_clk;
  logic                     last_clk;
  logic                     scaled_clk;
  logic                     tail_clk;
  logic        [3:0]        weight_clk;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic signed [37:0] lift(input logic signed [17:0] value, input logic [3:0] shift);
    return 38'(value) <<< (4'd15 - shift);
  endfunction

  function automatic logic signed [37:0] add_three(input logic signed [37:0] a, input logic signed [37:0] b,
                                                  input logic signed [37:0] c, input logic carry);
    logic [37:0] sum;
    logic [36:0] majority;
    sum = a ^ b ^ c;
    majority = 37'((a & b) | (a & c) | (b & c));
    return sum + {majority, carry};
  endfunction

  function automatic logic signed [12:0] larger(input logic signed [12:0] a, input logic signed [12:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [37:0] align(input logic signed [17:0] value, input logic signed [5:0] amount);
    logic signed [57:0] wide;
    wide = 58'(value) <<< 6'(amount + 6'sd20);
    return 38'(wide >>> 20);
  endfunction

  // Value x 2^t with t the amount clamped to -16 to 17, saturated to 16 bits.
  // One shifter takes 16 bits out of the value with 17 zeros below it, and a
  // left shift saturates when the value has a magnitude bit at or above 15 - t.
  function automatic logic signed [15:0] finish(input logic signed [15:0] value, input logic signed [12:0] amount);
    logic signed [12:0] power;
    logic signed [49:0] window;
    logic        [15:0] magnitude;
    logic        [15:0] above;
    power = (amount > 13'sd17) ? 13'sd17 : (amount < -13'sd16) ? -13'sd16 : amount;
    window = (50'(value) <<< 17) >>> 6'(13'sd17 - power);
    magnitude = value ^ {16{value[15]}};
    above = (power > 13'sd15) ? '1 : '1 << 4'(13'sd15 - power);
    if (power > 0 && ((magnitude & above) != '0 || (power > 13'sd15 && value[15]))) begin
      return value[15] ? -16'sd32768 : 16'sd32767;
    end
    return window[15:0];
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

  // s_2 is written two cycles before the maximum is first used, so the maximum is registered
  always_ff @(posedge clk) begin
    widest <= (shifts[0] > shifts[1]) ? ((shifts[0] > shifts[2]) ? shifts[0] : shifts[2])
                                      : ((shifts[1] > shifts[2]) ? shifts[1] : shifts[2]);
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Registers loaded in only a few cycles of the schedule take a gated clock
  // instead of a load multiplexer on every flop
  clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (step[5] || step[21] || step[31]),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  clock_gate u_back_gate (
    .clk       (clk),
    .enable    (step[39] || step[44] || step[48]),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (step[41]),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (step[50]),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (step[52] || step[53] || step[54] || step[55]),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_weight_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (step[59 + antenna]),
      .scan_en   (scan_en),
      .gated_clk (weight_clk[antenna])
    );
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
      // forward steps, F_ik x_k
      step[15], step[16], step[17]: begin
        left_next = '{ratio_fresh_i, ratio_fresh_q, ratio_fresh_i, ratio_fresh_q};
        right_next = '{vector_i[0], vector_q[0], vector_q[0], vector_i[0]};
      end
      step[26], step[27]: begin
        left_next = '{ratio_fresh_i, ratio_fresh_q, ratio_fresh_i, ratio_fresh_q};
        right_next = '{vector_i[1], vector_q[1], vector_q[1], vector_i[1]};
      end
      step[37]: begin
        left_next = '{ratio_fresh_i, ratio_fresh_q, ratio_fresh_i, ratio_fresh_q};
        right_next = '{vector_i[2], vector_q[2], vector_q[2], vector_i[2]};
      end

      // squares and SINR terms
      step[31]: begin
        left_next = '{norm_result[0], norm_result[1], norm_result[2], norm_result[3]};
        right_next = '{norm_result[0], norm_result[1], norm_result[2], norm_result[3]};
      end
      step[32]: begin
        left_next = '{vector_i[2], vector_q[2], 18'd0, 18'd0};
        right_next = '{vector_i[2], vector_q[2], 18'd0, 18'd0};
      end
      step[34]: begin
        left_next = '{vector_i[0], vector_q[0], vector_i[1], vector_q[1]};
        right_next = '{inverse[0], inverse[0], inverse[1], inverse[1]};
      end
      step[35]: begin
        left_next = '{vector_i[2], vector_q[2], squares[0], squares[1]};
        right_next = '{inverse[2], inverse[2], inverse[0], inverse[1]};
      end
      step[36]: begin
        left_next[0] = squares[2];
        right_next[0] = inverse[2];
      end
      step[41]: begin
        left_next = '{norm_result[6], norm_result[7], 18'd0, 18'd0};
        right_next = '{norm_result[6], norm_result[7], 18'd0, 18'd0};
      end
      step[46]: begin
        left_next = '{last_i, last_q, squares[3], 18'd0};
        right_next = '{inverse[3], inverse[3], inverse[3], 18'd0};
      end

      // back substitution, conj(F_ki) x_k
      step[39]: begin
        left_next = '{ratio_i[1], ratio_q[1], ratio_i[1], ratio_q[1]};
        right_next = '{norm_result[4], norm_result[5], norm_result[5], norm_result[4]};
      end
      step[40]: begin
        left_next = '{ratio_i[3], ratio_q[3], ratio_i[3], ratio_q[3]};
        right_next = '{back_i[2], back_q[2], back_q[2], back_i[2]};
      end
      step[44]: begin
        left_next = '{ratio_i[0], ratio_q[0], ratio_i[0], ratio_q[0]};
        right_next = '{norm_result[2], norm_result[3], norm_result[3], norm_result[2]};
      end

      // weights, beta_i x w_3
      step[50]: begin
        left_next = '{border_i[0], border_q[0], border_i[0], border_q[0]};
        right_next = '{norm_result[6], norm_result[7], norm_result[7], norm_result[6]};
      end
      step[51]: begin
        left_next = '{border_i[1], border_q[1], border_i[1], border_q[1]};
        right_next = '{scaled_i, scaled_q, scaled_q, scaled_i};
      end
      step[52]: begin
        left_next = '{border_i[2], border_q[2], border_i[2], border_q[2]};
        right_next = '{scaled_i, scaled_q, scaled_q, scaled_i};
      end
      default: begin
        left_next = '{default: '0};
        right_next = '{default: '0};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    left <= left_next;
    right <= right_next;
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

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------

  // Every step lifts all four elements by 15 - s_k and subtracts the product
  // from one target element, so one lift set and one subtractor serve all steps.
  // The selects and the lifted target are registered a cycle ahead.
  always_ff @(posedge clk) begin
    logic       back_next;
    logic [3:0] shift_next;
    logic [1:0] target_next;
    logic       conjugate_next;
    logic signed [17:0] minuend_source_i;
    logic signed [17:0] minuend_source_q;
    back_next = 1'b0;
    shift_next = shifts[0];
    target_next = 2'd0;
    conjugate_next = 1'b0;
    unique case (1'b1)
      step[16]: target_next = 2'd1;
      step[17]: target_next = 2'd2;
      step[18]: target_next = 2'd3;
      step[27]: begin
        shift_next = shifts[1];
        target_next = 2'd2;
      end
      step[28]: begin
        shift_next = shifts[1];
        target_next = 2'd3;
      end
      step[38]: begin
        shift_next = shifts[2];
        target_next = 2'd3;
      end
      step[40]: begin
        back_next = 1'b1;
        shift_next = shifts[2];
        conjugate_next = 1'b1;
      end
      step[41]: begin
        back_next = 1'b1;
        shift_next = shifts[2];
        target_next = 2'd1;
        conjugate_next = 1'b1;
      end
      step[45]: begin
        back_next = 1'b1;
        shift_next = shifts[1];
        conjugate_next = 1'b1;
      end
      step[52]: target_next = 2'd3;
      step[53]: target_next = 2'd0;
      step[54]: target_next = 2'd1;
      step[55]: target_next = 2'd2;
      default: begin
      end
    endcase
    lift_back <= back_next;
    lift_shift <= shift_next;
    target <= target_next;
    // The in-phase and quadrature adders each take their own copy of the
    // tail and conjugate selects, so that no register drives both 38-bit
    // operand rows (run 035: 'tail' drove about 230 selects through nine
    // buffers, -13.6 ps at SS into frame[293]; run 038: 'use_conjugate',
    // -16.6 ps into frame[188]). Synthesis keeps every solver register, so
    // the copies are not merged.
    use_conjugate <= conjugate_next;
    use_conjugate_q <= conjugate_next;
    tail <= step[52] || step[53] || step[54] || step[55];
    tail_q <= step[52] || step[53] || step[54] || step[55];
    tail_first <= step[52];
    tail_first_q <= step[52];
    if (back_next) begin
      minuend_source_i = (target_next == 2'd3) ? 18'sd0 : back_i[target_next];
      minuend_source_q = (target_next == 2'd3) ? 18'sd0 : back_q[target_next];
    end else begin
      minuend_source_i = vector_i[target_next];
      minuend_source_q = vector_q[target_next];
    end
    lifted_minuend_i <= lift(minuend_source_i, shift_next);
    lifted_minuend_q <= lift(minuend_source_q, shift_next);
  end

  always_comb begin
    logic signed [17:0] source_i;
    logic signed [17:0] source_q;
    for (int element = 0; element < 4; element++) begin
      source_i = vector_i[element];
      source_q = vector_q[element];
      if (lift_back) begin
        source_i = (element == 3) ? 18'sd0 : back_i[element % 3];
        source_q = (element == 3) ? 18'sd0 : back_q[element % 3];
      end
      lifted_i[element] = lift(source_i, lift_shift);
      lifted_q[element] = lift(source_q, lift_shift);
    end

    // The minuend less one or two products is formed as ~(~minuend + a + b + carry),
    // one carry-save row and one adder, so that no two adders follow the product
    // register in series
    if (tail) begin
      minuend_i = aligned_i;
      first_i = tail_first ? 38'sd0 : 38'(dropped_i);
      second_i = '0;
      carry_i = 1'b0;
    end else begin
      minuend_i = lifted_minuend_i;
      first_i = 38'(product[0]);
      second_i = use_conjugate ? 38'(product[1]) : ~38'(product[1]);
      carry_i = !use_conjugate;
    end
    if (tail_q) begin
      minuend_q = aligned_q;
      first_q = tail_first_q ? 38'sd0 : 38'(dropped_q);
      second_q = '0;
      carry_q = 1'b0;
    end else begin
      minuend_q = lifted_minuend_q;
      first_q = 38'(product[2]);
      second_q = use_conjugate_q ? ~38'(product[3]) : 38'(product[3]);
      carry_q = use_conjugate_q;
    end
    difference_i = ~add_three(~minuend_i, first_i, second_i, carry_i);
    difference_q = ~add_three(~minuend_q, first_q, second_q, carry_q);
  end

  // back substitution start, (y_i C_i) >> (s_m - s_i), two elements at a time
  always_comb begin
    logic [3:0] drop_first;
    logic [3:0] drop_second;
    drop_first = widest - (step[37] ? shifts[2] : shifts[0]);
    drop_second = widest - shifts[1];
    for (int part = 0; part < 2; part++) begin
      reduced[part] = 38'(product[part] >>> drop_first);
      reduced[2 + part] = 38'(product[2 + part] >>> drop_second);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && step[3]) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        frame[2 * antenna] <= 38'($signed(channel[antenna][15:0]));
        frame[2 * antenna + 1] <= 38'($signed(channel[antenna][31:16]));
      end
    end
    unique case (1'b1)
      // first cycle of a step: every element
      step[17], step[28], step[41], step[46]: begin
        for (int element = 0; element < 4; element++) begin
          frame[2 * element] <= lifted_i[element];
          frame[2 * element + 1] <= lifted_q[element];
        end
        unique case (1'b1)
          step[17]: begin
            frame[2] <= difference_i;
            frame[3] <= difference_q;
          end
          step[28]: begin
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
      step[18], step[19], step[29], step[42], step[53], step[54], step[55], step[56]: begin
        for (int element = 0; element < 4; element++) begin
          if (target == 2'(element)) begin
            frame[2 * element] <= difference_i;
            frame[2 * element + 1] <= difference_q;
          end
        end
      end

      // single elements: y_3 and w_3
      step[39], step[48]: begin
        for (int part = 0; part < 6; part++) begin
          frame[part] <= '0;
        end
        frame[6] <= step[39] ? difference_i : 38'(product[0]);
        frame[7] <= step[39] ? difference_q : 38'(product[1]);
      end

      step[36]: begin
        for (int part = 0; part < 4; part++) begin
          frame[part] <= reduced[part];
        end
        frame[6] <= '0;
        frame[7] <= '0;
      end
      step[37]: begin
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
    unique case (1'b1)
      step[20]:   frame_base = vector_exponent + 13'(shifts[0]) - 13'sd15;
      step[30]:   frame_base = vector_exponent + 13'(shifts[1]) - 13'sd15;
      step[38]:   frame_base = vector_exponent + 13'(widest) - 13'sd32;
      step[40]:   frame_base = vector_exponent + 13'(shifts[2]) - 13'sd15;
      step[43]:   frame_base = back_exponent + 13'(shifts[2]) - 13'sd15;
      step[47]:   frame_base = back_exponent + 13'(shifts[1]) - 13'sd15;
      step[49]:   frame_base = last_exponent + 13'({shifts[3], 1'b0}) - 13'sd32;
      step[57]: begin
        frame_base = final_exponent;
        frame_top_14 = 1'b1;
      end
      default: frame_base = '0;
    endcase

    // The weights are taken from the normalization result one antenna per cycle
    // in cycles 58 to 61. Its amount is registered every cycle, so top_14 must
    // stay raised through cycle 60 for the amount, and so the result, to hold.
    if (step[58] || step[59] || step[60]) begin
      frame_top_14 = 1'b1;
    end
  end

  solver_norm u_norm (
    .clk      (clk),
    .frame    (frame),
    .top_14   (frame_top_14),
    .base     (frame_base),
    .result   (norm_result),
    .exponent (norm_exponent),
    .amount   (norm_amount),
    .nonzero  (norm_nonzero)
  );

  always_ff @(posedge vector_clk) begin
    for (int element = 0; element < 4; element++) begin
      vector_i[element] <= norm_result[2 * element];
      vector_q[element] <= norm_result[2 * element + 1];
    end
    vector_exponent <= norm_exponent;
  end

  always_ff @(posedge back_clk) begin
    for (int element = 0; element < 3; element++) begin
      back_i[element] <= norm_result[2 * element];
      back_q[element] <= norm_result[2 * element + 1];
    end
    back_exponent <= norm_exponent;
  end

  always_ff @(posedge last_clk) begin
    last_i <= norm_result[6];
    last_q <= norm_result[7];
    last_exponent <= norm_exponent;
  end

  always_ff @(posedge scaled_clk) begin
    scaled_i <= norm_result[6];
    scaled_q <= norm_result[7];
    scaled_exponent <= norm_exponent;
  end

  // ---------------------------------------------------------------------------
  // SINR
  // ---------------------------------------------------------------------------

  // A square reaches 2^17 when both parts are -2^17, which the signed operand
  // cannot hold, so that term is formed as C << 17 instead of the product.

  always_ff @(posedge clk) begin
    logic signed [12:0] power;
    logic        [34:0] term;
    logic        [5:0]  drop;
    unique case (1'b1)
      step[33]: begin
        squares[0] <= 18'(conjugate_i >>> 18);
        squares[1] <= 18'((37'(product[2]) + 37'(product[3])) >>> 18);
      end
      step[34]:   squares[2] <= 18'(conjugate_i >>> 18);
      step[37]: begin
        terms[0] <= squares[0][17] ? 35'(inverse[0]) << 17 : 35'(product[2]);
        terms[1] <= squares[1][17] ? 35'(inverse[1]) << 17 : 35'(product[3]);
      end
      step[38]:   terms[2] <= squares[2][17] ? 35'(inverse[2]) << 17 : 35'(product[0]);
      step[43]:   squares[3] <= 18'(conjugate_i >>> 18);
      step[48]:   terms[3] <= squares[3][17] ? 35'(inverse[3]) << 17 : 35'(product[2]);
      default: begin
      end
    endcase

    // common exponent, then shifts clamped at 40
    // s_3 arrives in cycle 44, so the first three terms are compared a cycle earlier
    if (step[44]) begin
      vector_top <= 13'({vector_exponent, 1'b0}) + 13'({widest, 1'b0});
    end
    if (step[45]) begin
      term_top <= larger(vector_top, 13'({last_exponent, 1'b0}) + 13'({shifts[3], 1'b0})) - 13'sd14;
    end
    if (step[46]) begin
      for (int element = 0; element < 4; element++) begin
        power = term_top + 13'sd14 - 13'({element == 3 ? last_exponent : vector_exponent, 1'b0})
                - 13'({shifts[element], 1'b0});
        term_drop[element] <= (power > 13'sd40) ? 6'd40 : 6'(power);
      end
      sinr_scale <= term_top + 13'sd5 - 13'(exponent);
    end

    // accumulate one term per cycle, one shifter behind a one-hot select
    term = '0;
    drop = '0;
    for (int element = 0; element < 4; element++) begin
      if (step[47 + element]) begin
        term = term | terms[element];
        drop = drop | term_drop[element];
      end
    end
    if (step[47] || step[48] || step[49] || step[50]) begin
      term_shifted <= term >> drop;
    end
    if (step[48]) begin
      term_sum <= 37'(term_shifted);
    end else if (step[49] || step[50] || step[51]) begin
      term_sum <= term_sum + 37'(term_shifted);
    end

    // round and saturate
    if (step[47]) begin
      if (sinr_scale >= 0) begin
        sinr_round <= '0;
      end else if (sinr_scale < -13'sd40) begin
        sinr_round <= 41'd1 << 39;
      end else begin
        sinr_round <= 41'd1 << 6'(-sinr_scale - 13'sd1);
      end
    end
    if (step[52]) begin
      sinr_rounded <= 41'(term_sum) + sinr_round;
    end
  end

  // Sum x 2^t with t the scale clamped to -40 to 20. One shifter takes 16 bits
  // out of the sum with 20 zeros below it, and the result saturates when the sum
  // has a bit at or above 16 - t.
  always_ff @(posedge clk) begin
    logic signed [12:0] power;
    logic        [60:0] window;
    logic        [40:0] above;
    if (step[53]) begin
      power = (sinr_scale > 13'sd20) ? 13'sd20 : (sinr_scale < -13'sd40) ? -13'sd40 : sinr_scale;
      window = {sinr_rounded, 20'd0} >> 6'(13'sd20 - power);
      above = (power > 13'sd16) ? '1 : '1 << 6'(13'sd16 - power);
      sinr <= !active ? 16'd0 : ((sinr_rounded & above) != '0) ? 16'hffff : window[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Weights w = alpha - beta w_3
  // ---------------------------------------------------------------------------

  // Frame exponent while w_3 leaves the normalization, then shifts per element
  always_ff @(posedge clk) begin
    logic signed [12:0] power;

    // max(a, b + n, n - 18) as max(a, n + max(b, -18)), with a and b a cycle ahead
    if (step[49]) begin
      back_top <= back_exponent + 13'(widest) - 13'sd18;
      border_top <= larger(border_exponent_next + 13'(widest), -13'sd18);
    end
    if (step[50]) begin
      final_exponent <= larger(back_top, norm_exponent + border_top);
    end
    if (step[52]) begin
      output_base <= 13'sd8 + 13'(exponent) - final_exponent;
    end
    if (step[51]) begin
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
  end

  // One align and one drop shifter, their operands picked by the one-hot step.
  // The drop shifter loads in cycle 52 as well, which the first tail cycle
  // ignores (tail_first).
  always_ff @(posedge tail_clk) begin
    logic signed [17:0] source_i;
    logic signed [17:0] source_q;
    logic signed [5:0]  amount;
    logic        [5:0]  drop;
    source_i = step[52] ? scaled_i : '0;
    source_q = step[52] ? scaled_q : '0;
    amount = step[52] ? final_lift[3] : '0;
    drop = '0;
    for (int element = 0; element < 3; element++) begin
      if (step[53 + element]) begin
        source_i = source_i | back_i[element];
        source_q = source_q | back_q[element];
        amount = amount | final_lift[element];
        drop = drop | final_drop[element];
      end
    end

    aligned_i <= align(source_i, amount);
    aligned_q <= align(source_q, amount);
    dropped_i <= sum_i >>> drop;
    dropped_q <= sum_q >>> drop;
  end

  // 16-bit mantissas and the output shift, one antenna per cycle
  always_ff @(posedge clk) begin
    unique case (1'b1)
      step[58]: begin
        part_i <= norm_result[0][15:0];
        part_q <= norm_result[1][15:0];
      end
      step[59]: begin
        part_i <= norm_result[2][15:0];
        part_q <= norm_result[3][15:0];
      end
      step[60]: begin
        part_i <= norm_result[4][15:0];
        part_q <= norm_result[5][15:0];
      end
      default: begin
        part_i <= norm_result[6][15:0];
        part_q <= norm_result[7][15:0];
      end
    endcase
  end

  assign finished_i = finish(part_i, shift_adjust);
  assign finished_q = finish(part_q, shift_adjust);

  always_ff @(posedge clk) begin
    logic signed [12:0] raw;
    if (step[58]) begin
      // 8 - norm_exponent + E, with the frame exponent taken out ahead
      raw = norm_nonzero ? output_base - 13'(norm_amount) : 13'sd520 + 13'(exponent);
      shift_out <= (raw < 0) ? 6'd0 : (raw > 13'sd63) ? 6'd63 : 6'(raw);
      shift_adjust <= ((raw < 0) ? 13'sd0 : (raw > 13'sd63) ? 13'sd63 : raw) - raw;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_weight
    logic [31:0] value;

    always_ff @(posedge weight_clk[antenna]) begin
      value <= active ? {finished_q, finished_i} : 32'd0;
    end

    assign weight[antenna] = value;
  end

  always_ff @(posedge weight_clk[0]) begin
    weight_shift <= active ? shift_out : 6'd0;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (tail_q == tail && tail_first_q == tail_first && use_conjugate_q == use_conjugate)
        else $error("solver_lane: quadrature selects differ from their in-phase copies");
    end
  end

endmodule
