// =============================================================================
// zero_flag_column.sv : column output bounds that the lane check assumes
// =============================================================================

module zero_flag_column (
  input  logic         clk,
  input  logic [17:0]  pivot_floor,
  input  logic [511:0] rd_data
);

  logic signed [17:0] ratio_i [6];
  logic signed [17:0] ratio_q [6];
  logic signed [17:0] ratio_next_i;
  logic signed [17:0] ratio_next_q;
  logic signed [17:0] inverse [4];
  logic [3:0][3:0]    shifts;
  logic signed [5:0]  exponent;
  logic signed [17:0] border_i [4];
  logic signed [17:0] border_q [4];
  logic signed [12:0] border_exponent;
  logic signed [12:0] border_exponent_next;
  logic               clamped;

  // One PRB: reset in cycle 0, start in cycle 1, read data free in every cycle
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

  solver_column u_column (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .start                (start),
    .data_valid           (1'b1),
    .rd_data              (rd_data),
    .pivot_floor          (pivot_floor),
    .ratio_i              (ratio_i),
    .ratio_q              (ratio_q),
    .ratio_next_i         (ratio_next_i),
    .ratio_next_q         (ratio_next_q),
    .inverse              (inverse),
    .shifts               (shifts),
    .exponent             (exponent),
    .border_i             (border_i),
    .border_q             (border_q),
    .border_exponent      (border_exponent),
    .border_exponent_next (border_exponent_next),
    .clamped              (clamped)
  );

  // Steps from each one on to the end of the PRB
  logic [63:0] step;
  logic [63:0] from;

  assign step = u_column.step;

  always_comb begin
    from[63] = step[63];
    for (int cycle = 62; cycle >= 0; cycle--) begin
      from[cycle] = from[cycle + 1] | step[cycle];
    end
  end

  // Each bound from the cycle after the column writes the output, and the
  // output held from then on
  logic [3:0][3:0]   shifts_q;
  logic signed [5:0] exponent_q;

  always_ff @(posedge clk) begin
    shifts_q <= shifts;
    exponent_q <= exponent;
  end

  always_comb begin
    if (!reset) begin
      if (from[3]) begin
        assert (exponent >= -6'sd16);
      end
      if (from[4]) begin
        assert (exponent == exponent_q);
      end
      for (int element = 0; element < 4; element++) begin
        if (from[12 + 11 * element]) begin
          assert (shifts[element] <= 4'd8);
        end
        if (from[13 + 11 * element]) begin
          assert (shifts[element] == shifts_q[element]);
          assert (inverse[element] >= 18'sd32768);
        end
      end
      if (step[49]) begin
        assert (border_exponent_next <= 13'sd31);
      end
    end
  end

endmodule
