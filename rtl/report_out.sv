// =============================================================================
// report_out.sv : per-user report sums and report stream
// =============================================================================

module report_out (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_early,

  input  logic            ctx_start_valid,
  input  logic [1:0]      ctx_start_seq,
  input  logic [3:0][7:0] ctx_tag,
  input  logic [3:0][3:0] ctx_cell,
  input  logic [3:0]      ctx_reject,

  input  logic            met_valid,
  input  logic [1:0]      met_seq,
  input  logic [16:0]     met_sinr,
  input  logic [19:0]     met_energy,
  input  logic            met_clamped,
  input  logic            len_flag_valid,
  input  logic [1:0]      len_flag_seq,

  input  logic            out_done_valid,
  input  logic [1:0]      out_done_seq,

  output logic [63:0]     rpt_tdata,
  output logic            rpt_tvalid,
  input  logic            rpt_tready,

  output logic            ctx_release,
  output logic [1:0]      ctx_release_seq
);

  logic report_valid;

  assign rpt_tvalid = report_valid;

  // ===========================================================================
  // Sums and flags per context
  // ===========================================================================

  logic [3:0][23:0] sinr_sum;
  logic [3:0][23:0] energy_sum;
  logic [3:0]       length_flag;
  logic [3:0]       clamped_flag;
  logic [23:0]      sinr_next;
  logic [23:0]      energy_next;

  // One adder pair serves every context, as metrics come one PRB at a time.
  // Sixteen PRBs of 17-bit and 20-bit metrics stay below 2^24 - 1, so the
  // saturation of the report fields can never be reached and is not built.
  assign sinr_next   = sinr_sum[met_seq] + 24'(met_sinr);
  assign energy_next = energy_sum[met_seq] + 24'(met_energy);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (ctx_start_valid && ctx_start_seq == 2'(c)) begin
        sinr_sum[c]     <= '0;
        energy_sum[c]   <= '0;
        length_flag[c]  <= 1'b0;
        clamped_flag[c] <= 1'b0;
      end else begin
        if (met_valid && met_seq == 2'(c)) begin
          sinr_sum[c]     <= sinr_next;
          energy_sum[c]   <= energy_next;
          clamped_flag[c] <= clamped_flag[c] | met_clamped;
        end
        if (len_flag_valid && len_flag_seq == 2'(c)) begin
          length_flag[c] <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Reports in sequence order
  // ===========================================================================

  logic [3:0] report_due;
  logic [1:0] report_seq;
  logic       report_load;
  logic       report_closed;
  logic       valid_if_taken;
  logic       valid_if_held;
  logic [1:0] seq_if_taken;
  logic [1:0] seq_if_held;

  assign report_load = ~report_valid & report_due[report_seq];

  always_ff @(posedge clk) begin
    if (reset) begin
      report_due <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (out_done_valid && out_done_seq == 2'(c)) begin
          report_due[c] <= 1'b1;
        end else if (report_load && report_seq == 2'(c)) begin
          report_due[c] <= 1'b0;
        end
      end
    end
  end

  // rpt_tready reaches each register through one select. The reset terms
  // close the port from the first reset cycle on.
  assign report_closed  = reset | reset_early;
  assign valid_if_taken = ~report_closed & report_load;
  assign valid_if_held  = ~report_closed & (report_valid | report_load);
  assign seq_if_taken   = reset ? 2'd0 : report_seq + 2'(report_valid);
  assign seq_if_held    = reset ? 2'd0 : report_seq;

  always_ff @(posedge clk) begin
    report_valid <= rpt_tready ? valid_if_taken : valid_if_held;
    report_seq   <= rpt_tready ? seq_if_taken : seq_if_held;
    ctx_release  <= rpt_tready & report_valid & ~reset;
  end

  always_ff @(posedge clk) begin
    if (report_load) begin
      rpt_tdata <= {
        energy_sum[report_seq],
        sinr_sum[report_seq],
        1'b0,
        clamped_flag[report_seq],
        length_flag[report_seq],
        ctx_reject[report_seq],
        ctx_cell[report_seq],
        ctx_tag[report_seq]
      };
    end
    ctx_release_seq <= report_seq;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(out_done_valid & report_due[out_done_seq]))
        else $error("report_out: second done for a user");
    end
  end

endmodule
