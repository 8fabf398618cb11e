// =============================================================================
// zero_flag_lane.sv : solver lane against its zero-flag mutant
// =============================================================================

module zero_flag_lane #(
  parameter int Channel = 2,
  parameter int Target = 0
) (
  input  logic                    clk,
  input  logic [3:0][31:0]        channel,
  input  logic signed [17:0]      ratio_i [6],
  input  logic signed [17:0]      ratio_q [6],
  input  logic signed [17:0]      ratio_fresh_i,
  input  logic signed [17:0]      ratio_fresh_q,
  input  logic signed [17:0]      inverse [4],
  input  logic        [3:0][3:0]  shifts,
  input  logic signed [5:0]       exponent,
  input  logic signed [17:0]      border_i [4],
  input  logic signed [17:0]      border_q [4],
  input  logic signed [12:0]      border_exponent,
  input  logic signed [12:0]      border_exponent_next
);

  logic [3:0][31:0] design_weight;
  logic [5:0]       design_shift;
  logic [15:0]      design_sinr;
  logic [3:0][31:0] mutant_weight;
  logic [5:0]       mutant_shift;
  logic [15:0]      mutant_sinr;

  // One PRB: reset in cycle 0, start in cycle 1. The column outputs are free
  // in every cycle, within the bounds assumed below.
  logic [1:0] count = 2'd0;
  logic       reset;
  logic       start;

  always_ff @(posedge clk) begin
    if (count != 2'd3) begin
      count <= count + 2'd1;
    end
  end

  assign reset = (count == 2'd0);
  assign start = (count == 2'd1);

  // Channel vector of lane 0, read in step 3: free, all zero, or not all zero
  logic [3:0][31:0] lane_channel;

  assign lane_channel = (Channel == 1) ? '0 : channel;

  always_comb begin
    if (Channel == 2 && !reset && u_design.step[3]) begin
      assume (channel != '0);
    end
  end

  solver_lane u_design (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .start                (start),
    .data_valid           (1'b1),
    .active               (1'b1),
    .channel              (lane_channel),
    .ratio_i              (ratio_i),
    .ratio_q              (ratio_q),
    .ratio_fresh_i        (ratio_fresh_i),
    .ratio_fresh_q        (ratio_fresh_q),
    .inverse              (inverse),
    .shifts               (shifts),
    .exponent             (exponent),
    .border_i             (border_i),
    .border_q             (border_q),
    .border_exponent      (border_exponent),
    .border_exponent_next (border_exponent_next),
    .weight               (design_weight),
    .weight_shift         (design_shift),
    .sinr                 (design_sinr)
  );

  // scripts/prove_zero_flag.sh mutates this copy's normalization unit
  solver_lane u_mutant (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .start                (start),
    .data_valid           (1'b1),
    .active               (1'b1),
    .channel              (lane_channel),
    .ratio_i              (ratio_i),
    .ratio_q              (ratio_q),
    .ratio_fresh_i        (ratio_fresh_i),
    .ratio_fresh_q        (ratio_fresh_q),
    .inverse              (inverse),
    .shifts               (shifts),
    .exponent             (exponent),
    .border_i             (border_i),
    .border_q             (border_q),
    .border_exponent      (border_exponent),
    .border_exponent_next (border_exponent_next),
    .weight               (mutant_weight),
    .weight_shift         (mutant_shift),
    .sinr                 (mutant_sinr)
  );

  // Column outputs as the column writes them, proved by zero_flag_column.sv:
  // each is bounded and held from the cycle after its write to the end of the
  // PRB
  logic [63:0]       from;
  logic [3:0][3:0]   shifts_q;
  logic signed [5:0] exponent_q;

  always_comb begin
    from[63] = u_design.step[63];
    for (int cycle = 62; cycle >= 0; cycle--) begin
      from[cycle] = from[cycle + 1] | u_design.step[cycle];
    end
  end

  always_ff @(posedge clk) begin
    shifts_q <= shifts;
    exponent_q <= exponent;
  end

  always_comb begin
    if (!reset) begin
      if (from[3]) begin
        assume (exponent >= -6'sd16);
      end
      if (from[4]) begin
        assume (exponent == exponent_q);
      end
      for (int element = 0; element < 4; element++) begin
        if (from[12 + 11 * element]) begin
          assume (shifts[element] <= 4'd8);
        end
        if (from[13 + 11 * element]) begin
          assume (shifts[element] == shifts_q[element]);
          assume (inverse[element] >= 18'sd32768);
        end
      end
      if (u_design.step[49]) begin
        assume (border_exponent_next <= 13'sd31);
      end
    end
  end

  // Residual conditions on the design copy. The weight frame is all zero only
  // for an all-zero channel vector, and the y_3 frame is all zero only with
  // the alpha term at or over the exponent that the mutant gives the w_3 term.
  logic               frame_zero;
  logic               channel_zero;
  logic               last_zero;
  logic signed [15:0] alpha_top;
  logic signed [15:0] border_top;
  logic signed [15:0] spurious_top;

  always_comb begin
    frame_zero = 1'b1;
    for (int part = 0; part < 8; part++) begin
      if (u_design.frame[part] != '0) begin
        frame_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_design.step[4]) begin
      channel_zero <= frame_zero;
    end
    if (u_design.step[40]) begin
      last_zero <= frame_zero;
    end
  end

  always_comb begin
    alpha_top = 16'(u_design.back_exponent) + 16'(u_design.widest) - 16'sd18;
    border_top = 16'(border_exponent_next) + 16'(u_design.widest);
    if (border_top < -16'sd18) begin
      border_top = -16'sd18;
    end
    spurious_top = 16'(u_design.vector_exponent) + 16'(shifts[2]) + 16'({shifts[3], 1'b0}) - 16'sd81
                   + border_top;
  end

  if (Channel == 2) begin : g_assumed
    always_comb begin
      if (!reset && u_design.step[57] && frame_zero) begin
        assume (channel_zero);
      end
      if (!reset && u_design.step[49] && last_zero) begin
        assume (alpha_top >= spurious_top);
      end
    end
  end

  // Steps of the proof. Step n asserts its relation and assumes those of the
  // steps before it, each proved in a run of its own. Steps 8 to 10 prove
  // relation 8 in three cases that together cover every PRB.
  logic        back_zero;
  logic        last_now_zero;
  logic        scaled_zero;
  logic [15:1] relation;
  logic [15:1] relation_step;
  logic        terms_held;
  logic        lifts_held;
  logic        frame_held;
  logic [10:8] case_holds;
  int          asserted;

  always_comb begin
    back_zero = 1'b1;
    for (int element = 0; element < 3; element++) begin
      if (u_design.back_i[element] != '0 || u_design.back_q[element] != '0) begin
        back_zero = 1'b0;
      end
    end
    last_now_zero = (u_design.last_i == '0 && u_design.last_q == '0);
    scaled_zero = (u_design.scaled_i == '0 && u_design.scaled_q == '0);

    relation[1] = (u_mutant.vector_exponent == u_design.vector_exponent)
                  && u_design.vector_exponent >= -13'sd100 && u_design.vector_exponent <= 13'sd100;
    relation[2] = (u_mutant.back_exponent == u_design.back_exponent) || back_zero;
    relation[3] = relation[2];
    relation[4] = relation[2];
    relation[5] = (u_mutant.last_exponent == u_design.last_exponent) || last_now_zero;
    relation[6] = !frame_zero || last_now_zero;
    relation[7] = (u_mutant.scaled_exponent == u_design.scaled_exponent) || scaled_zero;
    relation[8] = (u_mutant.final_exponent == u_design.final_exponent) || (back_zero && scaled_zero);
    relation[9] = relation[8];
    relation[10] = relation[8];
    terms_held = (u_mutant.term_top == u_design.term_top) && (u_mutant.sinr_scale == u_design.sinr_scale);
    for (int element = 0; element < 4; element++) begin
      if (u_mutant.term_drop[element] != u_design.term_drop[element] && u_design.terms[element] != '0) begin
        terms_held = 1'b0;
      end
    end
    lifts_held = (u_mutant.output_base == u_design.output_base);
    for (int element = 0; element < 3; element++) begin
      if (u_mutant.final_lift[element] != u_design.final_lift[element]
          && (u_design.back_i[element] != '0 || u_design.back_q[element] != '0)) begin
        lifts_held = 1'b0;
      end
      if (u_mutant.final_drop[element] != u_design.final_drop[element] && !scaled_zero) begin
        lifts_held = 1'b0;
      end
    end
    if (u_mutant.final_lift[3] != u_design.final_lift[3] && !scaled_zero) begin
      lifts_held = 1'b0;
    end
    frame_held = 1'b1;
    for (int part = 0; part < 8; part++) begin
      if (u_mutant.frame[part] != u_design.frame[part]) begin
        frame_held = 1'b0;
      end
    end

    relation[11] = terms_held;
    relation[12] = (mutant_sinr == design_sinr);
    relation[13] = lifts_held;
    relation[14] = frame_held;
    relation[15] = (mutant_sinr == design_sinr) && (mutant_weight == design_weight)
                   && (mutant_shift == design_shift);

    relation_step[1] = u_design.step[32];
    relation_step[2] = u_design.step[40];
    relation_step[3] = u_design.step[45];
    relation_step[4] = u_design.step[49];
    relation_step[5] = u_design.step[42];
    relation_step[6] = u_design.step[49];
    relation_step[7] = u_design.step[51];
    relation_step[8] = u_design.step[51];
    relation_step[9] = u_design.step[51];
    relation_step[10] = u_design.step[51];
    relation_step[11] = u_design.step[50];
    relation_step[12] = u_design.step[63];
    relation_step[13] = u_design.step[53];
    relation_step[14] = u_design.step[57];
    relation_step[15] = u_design.step[63];

    case_holds[8] = back_zero;
    case_holds[9] = !back_zero && last_zero;
    case_holds[10] = !back_zero && !last_zero;

    // Steps 8 to 10 prove relation 8 case by case, so none of them assumes it
    asserted = (Target >= 8 && Target <= 10) ? 8 : Target;
  end

  always_comb begin
    if (!reset) begin
      for (int number = 1; number <= 15; number++) begin
        if (relation_step[number] && number == Target) begin
          assert (relation[number]);
        end
        if (relation_step[number] && number < asserted) begin
          assume (relation[number]);
        end
      end
      for (int number = 8; number <= 10; number++) begin
        if (relation_step[number] && number == Target) begin
          assume (case_holds[number]);
        end
      end
      if (Target == 0 && relation_step[15]) begin
        assert (relation[15]);
      end
    end
  end

endmodule
