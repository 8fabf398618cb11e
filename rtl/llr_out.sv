// =============================================================================
// llr_out.sv : LLR buffer and output stream
// =============================================================================

module llr_out (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            lw_valid,
  input  logic [1:0]      lw_seq,
  input  logic            lw_sym,
  input  logic [3:0]      lw_prb,
  input  logic            lw_half,
  input  logic [63:0]     lw_data,
  input  logic            done_valid,
  input  logic [1:0]      done_seq,

  input  logic            ctx_start_valid,
  input  logic [1:0]      ctx_start_seq,
  input  logic [3:0]      ctx_reject,
  input  logic [3:0]      ctx_two_sym,
  input  logic [3:0][3:0] ctx_nprb_m1,

  output logic [63:0]     llr_tdata,
  output logic            llr_tvalid,
  output logic            llr_tlast,
  input  logic            llr_tready,

  output logic            out_done_valid,
  output logic [1:0]      out_done_seq
);

  logic output_valid;

  // Held low from the first cycle of reset, as the port rules require
  assign llr_tvalid = output_valid & ~reset;

  // Reads in flight, skid entries and the output register together never
  // exceed four words, which covers the two-cycle read latency at full rate.
  localparam int SKID_DEPTH = 3;

  // ===========================================================================
  // Users in sequence order
  // ===========================================================================

  logic [3:0] user_pending;
  logic [3:0] user_done;
  logic [1:0] next_seq;
  logic       next_ready;
  logic       take_user;
  logic       reject_user;
  logic       issuing;
  logic [1:0] issue_seq;
  logic       issue_sym;
  logic [3:0] issue_prb;
  logic       issue_half;
  logic       issue_two_sym;
  logic [3:0] issue_nprb_m1;
  logic       issue_last;
  logic       read_issue;
  logic [2:0] occupancy;
  logic       accept;

  assign next_ready  = user_pending[next_seq] & ~issuing;
  assign reject_user = next_ready & ctx_reject[next_seq] & (occupancy == 3'd0);
  assign take_user   = next_ready & ~ctx_reject[next_seq] & user_done[next_seq];

  always_ff @(posedge clk) begin
    if (reset) begin
      user_pending <= '0;
      user_done    <= '0;
      next_seq     <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (ctx_start_valid && ctx_start_seq == 2'(s)) begin
          user_pending[s] <= 1'b1;
          user_done[s]    <= 1'b0;
        end else begin
          if ((take_user || reject_user) && next_seq == 2'(s)) begin
            user_pending[s] <= 1'b0;
            user_done[s]    <= 1'b0;
          end
          if (done_valid && done_seq == 2'(s)) begin
            user_done[s] <= 1'b1;
          end
        end
      end
      if (take_user || reject_user) begin
        next_seq <= next_seq + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Read addresses
  // ===========================================================================

  assign read_issue = issuing & (occupancy < 3'd4);
  assign issue_last = (issue_sym == issue_two_sym) & (issue_prb == issue_nprb_m1) & issue_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (take_user) begin
      issuing <= 1'b1;
    end else if (read_issue && issue_last) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_user) begin
      issue_seq     <= next_seq;
      issue_sym     <= 1'b0;
      issue_prb     <= '0;
      issue_half    <= 1'b0;
      issue_two_sym <= ctx_two_sym[next_seq];
      issue_nprb_m1 <= ctx_nprb_m1[next_seq];
    end else if (read_issue) begin
      issue_half <= ~issue_half;
      if (issue_half) begin
        if (issue_prb == issue_nprb_m1) begin
          issue_prb <= '0;
          issue_sym <= 1'b1;
        end else begin
          issue_prb <= issue_prb + 4'd1;
        end
      end
    end
  end

  // ===========================================================================
  // LLR banks
  // ===========================================================================

  logic [1:0][63:0] bank_data;
  logic [1:0]       read_valid;
  logic [1:0]       read_last;
  logic [1:0][1:0]  read_seq;
  logic [63:0]      arrival_data;

  for (genvar B = 0; B < 2; B++) begin : g_bank
    rf_1r1w_128x64 u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read          (read_issue & (issue_seq[1] == 1'(B))),
      .read_address  ({issue_seq[0], issue_sym, issue_prb, issue_half}),
      .read_data     (bank_data[B]),
      .write         (lw_valid & (lw_seq[1] == 1'(B))),
      .write_address ({lw_seq[0], lw_sym, lw_prb, lw_half}),
      .write_data    (lw_data)
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_last[0] <= issue_last;
    read_last[1] <= read_last[0];
    read_seq[0]  <= issue_seq;
    read_seq[1]  <= read_seq[0];
  end

  assign arrival_data = bank_data[read_seq[1][1]];

  // ===========================================================================
  // Skid buffer and output register
  // ===========================================================================

  logic [63:0]           skid_data [SKID_DEPTH];
  logic [1:0]            skid_seq [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_last;
  logic [1:0]            skid_count;
  logic [1:0]            output_seq;
  logic                  load_output;
  logic                  skid_pop;
  logic                  skid_push;
  logic [1:0]            push_index;

  assign accept      = llr_tvalid & llr_tready;
  assign load_output = ~output_valid | llr_tready;
  assign skid_pop    = load_output & (skid_count != 2'd0);
  assign skid_push   = read_valid[1] & ~(load_output & (skid_count == 2'd0));
  assign push_index  = skid_count - {1'b0, skid_pop};
  assign occupancy   = {2'b0, output_valid} + {1'b0, skid_count} + {2'b0, read_valid[0]} + {2'b0, read_valid[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      for (int e = 0; e < SKID_DEPTH - 1; e++) begin
        skid_data[e] <= skid_data[e + 1];
        skid_seq[e]  <= skid_seq[e + 1];
        skid_last[e] <= skid_last[e + 1];
      end
    end
    if (skid_push) begin
      skid_data[push_index] <= arrival_data;
      skid_seq[push_index]  <= read_seq[1];
      skid_last[push_index] <= read_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      llr_tlast  <= 1'b0;
    end else if (load_output) begin
      if (skid_count != 2'd0) begin
        output_valid <= 1'b1;
        llr_tlast  <= skid_last[0];
      end else begin
        output_valid <= read_valid[1];
        llr_tlast  <= read_valid[1] & read_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      if (skid_count != 2'd0) begin
        llr_tdata  <= skid_data[0];
        output_seq <= skid_seq[0];
      end else begin
        llr_tdata  <= arrival_data;
        output_seq <= read_seq[1];
      end
    end
  end

  // ===========================================================================
  // User done
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      out_done_valid <= 1'b0;
    end else begin
      out_done_valid <= (accept & llr_tlast) | reject_user;
    end
  end

  always_ff @(posedge clk) begin
    out_done_seq <= accept ? output_seq : next_seq;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(skid_push & (push_index == 2'(SKID_DEPTH))))
        else $error("llr_out: skid buffer overflow");
      assert (!(done_valid & ~user_pending[done_seq]))
        else $error("llr_out: done for a user that is not pending");
    end
  end

endmodule
