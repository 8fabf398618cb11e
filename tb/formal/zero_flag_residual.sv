// =============================================================================
// zero_flag_residual.sv : lane 0 conditions that the lane check assumes
// =============================================================================

module zero_flag_residual #(
  parameter int Condition = 1
) (
  input  logic         clk,
  input  logic [17:0]  cfg_pivot_floor,
  input  logic [1:0]   pr_seq,
  input  logic         pr_slot,
  input  logic [3:0]   pr_prb,
  input  logic         pr_two_sym,
  input  logic         pr_last,
  input  logic [511:0] rd_data
);

  logic                  pr_ready;
  logic                  sr_valid;
  logic [5:0]            sr_row;
  logic                  sr_data_valid;
  logic [1:0]            read_pipe;
  logic                  w_valid;
  logic [1:0]            w_seq;
  logic                  w_slot;
  logic [3:0]            w_prb;
  logic                  w_two_sym;
  logic                  w_last;
  logic                  w_clamped;
  logic [1:0][3:0][31:0] w_weight;
  logic [1:0][5:0]       w_shift;
  logic [1:0][15:0]      w_sinr;

  // One PRB: reset in cycle 0, the request in cycle 1, every register without
  // a reset free at the start
  logic [1:0] count = 2'd0;
  logic       reset;
  logic       pr_valid;
  logic       w_credit;

  always_ff @(posedge clk) begin
    if (count != 2'd3) begin
      count <= count + 2'd1;
    end
  end

  assign reset = (count == 2'd0);
  assign pr_valid = (count == 2'd1);
  assign w_credit = 1'b0;

  // Solver as built
  solver u_solver (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .cfg_pivot_floor (cfg_pivot_floor),
    .pr_valid        (pr_valid),
    .pr_ready        (pr_ready),
    .pr_seq          (pr_seq),
    .pr_slot         (pr_slot),
    .pr_prb          (pr_prb),
    .pr_two_sym      (pr_two_sym),
    .pr_last         (pr_last),
    .sr_valid        (sr_valid),
    .sr_row          (sr_row),
    .sr_data_valid   (sr_data_valid),
    .rd_data         (rd_data),
    .w_valid         (w_valid),
    .w_seq           (w_seq),
    .w_slot          (w_slot),
    .w_prb           (w_prb),
    .w_two_sym       (w_two_sym),
    .w_last          (w_last),
    .w_clamped       (w_clamped),
    .w_weight        (w_weight),
    .w_shift         (w_shift),
    .w_sinr          (w_sinr),
    .w_credit        (w_credit)
  );

  // Read data two cycles after each solver read, as in cov_store
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], sr_valid};
    end
  end

  assign sr_data_valid = read_pipe[1];

  // Conditions on lane 0 of the design
  logic               frame_zero;
  logic               channel_zero;
  logic               last_zero;
  logic signed [15:0] alpha_top;
  logic signed [15:0] border_top;
  logic signed [15:0] spurious_top;

  always_comb begin
    frame_zero = 1'b1;
    for (int part = 0; part < 8; part++) begin
      if (u_solver.g_lane[0].u_lane.frame[part] != '0) begin
        frame_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_solver.g_lane[0].u_lane.step[4]) begin
      channel_zero <= frame_zero;
    end
    if (u_solver.g_lane[0].u_lane.step[40]) begin
      last_zero <= frame_zero;
    end
  end

  always_comb begin
    alpha_top = 16'(u_solver.g_lane[0].u_lane.back_exponent) + 16'(u_solver.g_lane[0].u_lane.widest) - 16'sd18;
    border_top = 16'(u_solver.border_exponent_next) + 16'(u_solver.g_lane[0].u_lane.widest);
    if (border_top < -16'sd18) begin
      border_top = -16'sd18;
    end
    spurious_top = 16'(u_solver.g_lane[0].u_lane.vector_exponent) + 16'(u_solver.shifts[2])
                   + 16'({u_solver.shifts[3], 1'b0}) - 16'sd81 + border_top;
  end

  // 1: the weight frame is all zero only for an all-zero channel vector.
  // 2: with the y_3 frame all zero, the alpha term is at or over the exponent
  // that the mutant gives the w_3 term.
  always_comb begin
    if (!reset) begin
      if (Condition == 1 && u_solver.g_lane[0].u_lane.step[57] && frame_zero) begin
        assert (channel_zero);
      end
      if (Condition == 2 && u_solver.g_lane[0].u_lane.step[49] && last_zero) begin
        assert (alpha_top >= spurious_top);
      end
    end
  end

endmodule
