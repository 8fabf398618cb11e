// =============================================================================
// zero_flag_miter.sv : solver lane 0 against its zero-flag mutant
// =============================================================================

module zero_flag_miter (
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
  logic [3:0][31:0]      mutant_weight;
  logic [5:0]            mutant_shift;
  logic [15:0]           mutant_sinr;

  // One PRB: reset in cycle 0, the request in cycle 1. Every register without
  // a reset starts from a free value, independently in the two lane copies, so
  // this PRB stands for any later one. That holds only while no lane register
  // carries a value from one PRB into the next, which the unmutated copy shows
  // (--mutant none).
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

  // Second copy of lane 0 on the same inputs. scripts/prove_zero_flag.sh
  // mutates its normalization unit in the netlist.
  solver_lane u_mutant (
    .clk                  (u_solver.gated_clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .start                (u_solver.accept),
    .data_valid           (sr_data_valid),
    .active               (1'b1),
    .channel              (u_solver.g_lane[0].channel),
    .ratio_i              (u_solver.ratio_i),
    .ratio_q              (u_solver.ratio_q),
    .ratio_fresh_i        (u_solver.ratio_next_i),
    .ratio_fresh_q        (u_solver.ratio_next_q),
    .inverse              (u_solver.inverse),
    .shifts               (u_solver.shifts),
    .exponent             (u_solver.exponent),
    .border_i             (u_solver.border_i),
    .border_q             (u_solver.border_q),
    .border_exponent      (u_solver.border_exponent),
    .border_exponent_next (u_solver.border_exponent_next),
    .weight               (mutant_weight),
    .weight_shift         (mutant_shift),
    .sinr                 (mutant_sinr)
  );

  // Outputs compared once both lanes have given a result. The weight, shift and
  // SINR registers have no reset and all load before the first w_valid after
  // the first reset.
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (w_valid && !reset) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (loaded) begin
      assert (mutant_weight == w_weight[0]);
      assert (mutant_shift == w_shift[0]);
      assert (mutant_sinr == w_sinr[0]);
    end
  end

endmodule
