// =============================================================================
// llr_out.sv : LLR buffer and output stream
// =============================================================================

module llr_out (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_early,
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

  assign llr_tvalid = output_valid;

  // Reads in flight, queue entries and the output register together never
  // exceed four words, which covers the two-cycle read latency at full rate.
  localparam int QUEUE_DEPTH = 3;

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
  // Output queue and register
  // ===========================================================================

  // Every word read is written to the queue. The output register takes the
  // oldest word, straight from the read data while the queue is empty. Only
  // the output register, the read pointer and the count depend on llr_tready,
  // each through one select on the port, so the port never reaches the queue
  // entries.
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic [1:0]             queue_seq [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [1:0]             queue_write;
  logic [1:0]             queue_read;
  logic [1:0]             queue_count;
  logic [1:0]             output_seq;
  logic                   word_ready;
  logic [63:0]            word_data;
  logic                   word_last;
  logic [1:0]             word_seq;
  logic                   output_closed;
  logic                   valid_loaded;
  logic                   valid_waiting;
  logic [1:0]             read_loaded;
  logic [1:0]             read_waiting;
  logic [1:0]             count_loaded;
  logic [1:0]             count_waiting;
  logic [63:0]            data_waiting;
  logic                   last_waiting;
  logic [1:0]             seq_waiting;

  assign occupancy = {2'b0, output_valid} + {1'b0, queue_count} + {2'b0, read_valid[0]} + {2'b0, read_valid[1]};

  function automatic logic [1:0] queue_step(input logic [1:0] index);
    return (index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // Queue writes
  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      queue_data[queue_write] <= arrival_data;
      queue_seq[queue_write]  <= read_seq[1];
      queue_last[queue_write] <= read_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
    end else if (read_valid[1]) begin
      queue_write <= queue_step(queue_write);
    end
  end

  // Next word for the output register
  assign word_ready = (queue_count != 2'd0) | read_valid[1];
  assign word_data  = (queue_count != 2'd0) ? queue_data[queue_read] : arrival_data;
  assign word_last  = (queue_count != 2'd0) ? queue_last[queue_read] : read_valid[1] & read_last[1];
  assign word_seq   = (queue_count != 2'd0) ? queue_seq[queue_read] : read_seq[1];

  // State when the output register is loaded (llr_tready high, or the register
  // empty) and when it waits. The reset terms close the port from the first
  // reset cycle on, so a waiting word never meets reset.
  assign output_closed = reset | reset_early;
  assign valid_loaded  = ~output_closed & word_ready;
  assign valid_waiting = ~output_closed & (output_valid | word_ready);
  assign read_loaded   = reset ? 2'd0 : (word_ready ? queue_step(queue_read) : queue_read);
  assign count_loaded  = reset ? 2'd0 : queue_count + {1'b0, read_valid[1]} - {1'b0, word_ready};
  assign read_waiting  = output_valid ? queue_read : read_loaded;
  assign count_waiting = output_valid ? queue_count + {1'b0, read_valid[1]} : count_loaded;
  assign data_waiting  = output_valid ? llr_tdata : word_data;
  assign last_waiting  = output_valid ? llr_tlast : word_last;
  assign seq_waiting   = output_valid ? output_seq : word_seq;

  always_ff @(posedge clk) begin
    if (llr_tready) begin
      output_valid <= valid_loaded;
      queue_read   <= read_loaded;
      queue_count  <= count_loaded;
      llr_tdata    <= word_data;
      llr_tlast    <= word_last;
      output_seq   <= word_seq;
    end else begin
      output_valid <= valid_waiting;
      queue_read   <= read_waiting;
      queue_count  <= count_waiting;
      llr_tdata    <= data_waiting;
      llr_tlast    <= last_waiting;
      output_seq   <= seq_waiting;
    end
  end

  // ===========================================================================
  // User done
  // ===========================================================================

  logic       done_if_taken;
  logic       done_reject;
  logic [1:0] seq_if_taken;

  assign done_if_taken = ~reset & output_valid & llr_tlast;
  assign done_reject   = ~reset & reject_user;
  assign seq_if_taken  = output_valid ? output_seq : next_seq;

  always_ff @(posedge clk) begin
    out_done_valid <= (llr_tready & done_if_taken) | done_reject;
    out_done_seq   <= llr_tready ? seq_if_taken : next_seq;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid[1] & (queue_count == 2'(QUEUE_DEPTH))))
        else $error("llr_out: output queue overflow");
      assert (!(done_valid & ~user_pending[done_seq]))
        else $error("llr_out: done for a user that is not pending");
    end
  end

endmodule
