// =============================================================================
// control_tb.sv : descriptor path, RE buffer and covariance store
// =============================================================================

`timescale 1ns / 1ps

module control_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Resets, from the bench or from reset_pipe
  logic bench_reset = 1'b1;
  logic bench_reset_early = 1'b1;
  logic reset_n = 1'b1;
  logic from_pipe = 1'b0;
  logic pipe_reset_early;
  logic pipe_reset;
  logic reset;
  logic reset_early;

  reset_pipe u_reset_pipe (
    .clk         (clk),
    .reset_n     (reset_n),
    .reset_early (pipe_reset_early),
    .reset       (pipe_reset)
  );

  assign reset       = from_pipe ? pipe_reset : bench_reset;
  assign reset_early = from_pipe ? pipe_reset_early : bench_reset_early;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ===========================================================================
  // Descriptor path
  // ===========================================================================

  logic [63:0]      desc_tdata = '0;
  logic             desc_tvalid = 1'b0;
  logic             desc_tready;
  logic             desc_valid;
  logic             desc_ready;
  logic [63:0]      desc_data;
  logic             cfg_enable = 1'b0;
  logic             start_valid;
  logic             start_ready = 1'b0;
  logic [1:0]       start_seq;
  logic             start_slot;
  logic             start_reject;
  logic             start_two_sym;
  logic [3:0]       start_nprb_m1;
  logic [3:0]       start_first_sym;
  logic [5:0]       start_slot_num;
  logic [15:0]      start_scr_id;
  logic [8:0]       start_prb;
  logic             start_irc;
  logic [3:0]       ctx_valid;
  logic [3:0][7:0]  ctx_tag;
  logic [3:0][3:0]  ctx_cell;
  logic [3:0]       ctx_irc;
  logic [3:0]       ctx_two_sym;
  logic [3:0][3:0]  ctx_nprb_m1;
  logic [3:0]       ctx_reject;
  logic             ctx_start_valid;
  logic [1:0]       ctx_start_seq;
  logic             ctx_release = 1'b0;
  logic [1:0]       ctx_release_seq = '0;
  logic             core_idle;

  desc_queue u_desc_queue (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data)
  );

  user_ctrl u_user_ctrl (
    .clk             (clk),
    .reset           (reset),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .cfg_enable      (cfg_enable),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_seq       (start_seq),
    .start_slot      (start_slot),
    .start_reject    (start_reject),
    .start_two_sym   (start_two_sym),
    .start_nprb_m1   (start_nprb_m1),
    .start_first_sym (start_first_sym),
    .start_slot_num  (start_slot_num),
    .start_scr_id    (start_scr_id),
    .start_prb       (start_prb),
    .start_irc       (start_irc),
    .ctx_valid       (ctx_valid),
    .ctx_tag         (ctx_tag),
    .ctx_cell        (ctx_cell),
    .ctx_irc         (ctx_irc),
    .ctx_two_sym     (ctx_two_sym),
    .ctx_nprb_m1     (ctx_nprb_m1),
    .ctx_reject      (ctx_reject),
    .ctx_start_valid (ctx_start_valid),
    .ctx_start_seq   (ctx_start_seq),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq),
    .core_idle       (core_idle)
  );

  // Reference descriptor check
  function automatic bit reference_reject(input logic [63:0] d);
    int first_prb;
    int prb_count;
    int first_sym;
    int last_sym;
    first_prb = int'(d[20:12]);
    prb_count = int'(d[24:21]) + 1;
    first_sym = int'(d[29:26]);
    last_sym  = first_sym + int'(d[25]);
    return (d[63:53] != 0) || (first_prb > 274) || (last_sym > 13) || (int'(d[35:30]) > 39)
           || (first_prb + prb_count > 275);
  endfunction

  function automatic logic [63:0] make_descriptor(input int tag, input int cell_number, input int first_prb,
                                                  input int nprb_m1, input int two_sym, input int first_sym,
                                                  input int slot_num, input int scr_id, input int irc,
                                                  input int reserved);
    logic [63:0] d;
    d = '0;
    d[7:0]   = 8'(tag);
    d[11:8]  = 4'(cell_number);
    d[20:12] = 9'(first_prb);
    d[24:21] = 4'(nprb_m1);
    d[25]    = 1'(two_sym);
    d[29:26] = 4'(first_sym);
    d[35:30] = 6'(slot_num);
    d[51:36] = 16'(scr_id);
    d[52]    = 1'(irc);
    d[63:53] = 11'(reserved);
    return d;
  endfunction

  function automatic logic [63:0] random_descriptor();
    int first_prb;
    int first_sym;
    int slot_num;
    int reserved;
    first_prb = ($urandom_range(0, 3) == 0) ? $urandom_range(255, 300) : $urandom_range(0, 274);
    first_sym = ($urandom_range(0, 3) == 0) ? $urandom_range(11, 15) : $urandom_range(0, 12);
    slot_num  = ($urandom_range(0, 7) == 0) ? $urandom_range(38, 63) : $urandom_range(0, 39);
    reserved  = ($urandom_range(0, 15) == 0) ? (1 << $urandom_range(0, 10)) : 0;
    return make_descriptor($urandom_range(0, 255), $urandom_range(0, 15), first_prb, $urandom_range(0, 15),
                           $urandom_range(0, 1), first_sym, slot_num, $urandom_range(0, 65535),
                           $urandom_range(0, 1), reserved);
  endfunction

  // Scoreboard state
  logic [63:0] send_queue[$];
  logic [63:0] accepted_queue[$];
  int          started_queue[$];
  logic [63:0] context_descriptor [4];
  bit          context_model [4];
  int          expected_sequence = 0;
  bit          expected_slot = 1'b0;
  int          accepted_count = 0;
  int          start_count = 0;
  int          reject_count = 0;
  int          release_percent = 30;
  int          ready_percent = 70;
  int          valid_percent = 80;
  bit          hold_release = 1'b0;
  bit          descriptor_flush = 1'b0;
  bit          offer_in_reset = 1'b0;

  // Scoreboard at each edge, then the stimulus for the next cycle
  always @(posedge clk) begin
    logic [63:0] d;
    int          s;
    if (reset) begin
      if (desc_tready !== 1'b0) begin
        fail("desc_tready high in reset");
      end
      accepted_queue.delete();
      started_queue.delete();
      for (int c = 0; c < 4; c++) begin
        context_model[c] = 1'b0;
      end
      expected_sequence = 0;
      expected_slot     = 1'b0;
    end else begin
      // Context table, written by earlier edges
      for (int c = 0; c < 4; c++) begin
        if (ctx_valid[c] !== context_model[c]) begin
          fail($sformatf("ctx_valid[%0d] %b, expected %b", c, ctx_valid[c], context_model[c]));
        end else if (ctx_valid[c]) begin
          d = context_descriptor[c];
          if (ctx_tag[c] != d[7:0] || ctx_cell[c] != d[11:8] || ctx_irc[c] != d[52] || ctx_two_sym[c] != d[25]
              || ctx_nprb_m1[c] != d[24:21] || ctx_reject[c] != reference_reject(d)) begin
            fail($sformatf("context %0d fields differ", c));
          end
        end
      end
      if (core_idle !== !(context_model[0] || context_model[1] || context_model[2] || context_model[3])) begin
        fail("core_idle differs from the context table");
      end

      // Start offer
      if (start_valid && !cfg_enable) begin
        fail("start offered while disabled");
      end
      if (start_valid !== (desc_valid && cfg_enable && !context_model[expected_sequence])) begin
        fail($sformatf("start_valid %b, expected %b", start_valid,
                       desc_valid && cfg_enable && !context_model[expected_sequence]));
      end
      if (ctx_start_valid !== (start_valid && start_ready)) begin
        fail("ctx_start_valid is not the start handshake");
      end

      if (desc_tvalid && desc_tready) begin
        accepted_queue.push_back(desc_tdata);
        accepted_count++;
        void'(send_queue.pop_front());
      end

      // Started user against the oldest accepted descriptor
      if (start_valid && start_ready) begin
        if (accepted_queue.size() == 0) begin
          fail("start without an accepted descriptor");
        end else begin
          d = accepted_queue.pop_front();
          if (start_seq != 2'(expected_sequence) || ctx_start_seq != 2'(expected_sequence)) begin
            fail($sformatf("sequence %0d, expected %0d", start_seq, expected_sequence));
          end
          if (start_reject != reference_reject(d)) begin
            fail($sformatf("reject %b for descriptor %h", start_reject, d));
          end
          if (!start_reject && start_slot != expected_slot) begin
            fail($sformatf("slot %b, expected %b", start_slot, expected_slot));
          end
          if (start_prb != d[20:12] || start_nprb_m1 != d[24:21] || start_two_sym != d[25]
              || start_first_sym != d[29:26] || start_slot_num != d[35:30] || start_scr_id != d[51:36]
              || start_irc != d[52]) begin
            fail($sformatf("start fields differ from descriptor %h", d));
          end
          context_model[expected_sequence]      = 1'b1;
          context_descriptor[expected_sequence] = d;
          started_queue.push_back(expected_sequence);
          if (!reference_reject(d)) begin
            expected_slot = !expected_slot;
          end else begin
            reject_count++;
          end
          expected_sequence = (expected_sequence + 1) % 4;
          start_count++;
        end
      end

      if (ctx_release) begin
        s = started_queue.pop_front();
        context_model[s] = 1'b0;
      end
    end

    // Stimulus
    if ((reset && !offer_in_reset) || descriptor_flush) begin
      desc_tvalid <= 1'b0;
      ctx_release <= 1'b0;
      start_ready <= 1'b0;
    end else begin
      if (desc_tvalid && !desc_tready) begin
        desc_tvalid <= 1'b1;
      end else if (send_queue.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
        desc_tvalid <= 1'b1;
        desc_tdata  <= send_queue[0];
      end else begin
        desc_tvalid <= 1'b0;
      end
      start_ready <= $urandom_range(0, 99) < ready_percent;
      if (!hold_release && started_queue.size() > 0 && $urandom_range(0, 99) < release_percent) begin
        ctx_release     <= 1'b1;
        ctx_release_seq <= 2'(started_queue[0]);
      end else begin
        ctx_release <= 1'b0;
      end
    end
  end

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((send_queue.size() > 0 || accepted_queue.size() > 0 || started_queue.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("not drained: %0d to send, %0d queued, %0d started", send_queue.size(), accepted_queue.size(),
                     started_queue.size()));
    end
  endtask

  // Boundary descriptors, expected outcome by the reference check
  task automatic queue_boundaries();
    send_queue.push_back(make_descriptor(1, 0, 274, 0, 0, 0, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(2, 0, 275, 0, 0, 0, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(3, 0, 259, 15, 1, 12, 39, 65535, 1, 0));
    send_queue.push_back(make_descriptor(4, 0, 260, 15, 1, 0, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(5, 0, 270, 15, 0, 0, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(6, 0, 0, 15, 0, 13, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(7, 0, 0, 15, 1, 13, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(8, 0, 0, 0, 0, 14, 0, 0, 0, 0));
    send_queue.push_back(make_descriptor(9, 0, 0, 0, 0, 0, 40, 0, 0, 0));
    send_queue.push_back(make_descriptor(10, 0, 511, 0, 0, 0, 0, 0, 0, 0));
    for (int b = 0; b < 11; b++) begin
      send_queue.push_back(make_descriptor(11 + b, 5, 10, 1, 1, 3, 7, 99, 1, 1 << b));
    end
    send_queue.push_back(make_descriptor(30, 15, 100, 3, 1, 5, 20, 1234, 0, 0));
  endtask

  // ===========================================================================
  // RE buffer
  // ===========================================================================

  logic             re_wr_valid = 1'b0;
  logic             re_wr_ready;
  logic [1:0]       re_wr_bank = '0;
  logic [7:0]       re_wr_row = '0;
  logic [127:0]     re_wr_data = '0;
  logic [1:0]        rr_valid = '0;
  logic              rr_slot = 1'b0;
  logic [1:0][7:0]   rr_row = '0;
  logic [1:0][127:0] rr_data;
  logic             rel_valid = 1'b0;
  logic             rel_slot = 1'b0;
  logic [3:0]       rel_prb = '0;
  logic             claim_valid = 1'b0;
  logic             claim_slot = 1'b0;
  logic [3:0]       claim_prb = '0;
  logic [1:0][15:0] prb_free;

  re_buffer u_re_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .re_wr_valid (re_wr_valid),
    .re_wr_ready (re_wr_ready),
    .re_wr_bank  (re_wr_bank),
    .re_wr_row   (re_wr_row),
    .re_wr_data  (re_wr_data),
    .rr_valid    (rr_valid),
    .rr_slot     (rr_slot),
    .rr_row      (rr_row),
    .rr_data     (rr_data),
    .rel_valid   (rel_valid),
    .rel_slot    (rel_slot),
    .rel_prb     (rel_prb),
    .claim_valid (claim_valid),
    .claim_slot  (claim_slot),
    .claim_prb   (claim_prb),
    .prb_free    (prb_free)
  );

  logic [127:0] re_model [4][256];
  bit           re_known [4][256];
  // Read pipeline by stage and lane, index 2 x stage + lane
  bit           re_read_pipe_valid [4];
  bit           re_read_pipe_known [4];
  logic [127:0] re_read_pipe_data [4];
  bit           free_model [32];
  logic [31:0]  free_vector;
  logic [1:0][127:0] read_data_lanes;
  bit           re_traffic = 1'b0;
  int           re_reads = 0;
  int           re_writes = 0;
  int           re_stalls = 0;
  int           claims = 0;
  int           releases = 0;

  always @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 32; i++) begin
        free_model[i] = 1'b1;
      end
      re_read_pipe_valid = '{0, 0, 0, 0};
    end else begin
      // Port priority
      if (re_wr_ready !== !(rr_valid[re_wr_bank[0]] && rr_slot == re_wr_bank[1])) begin
        fail("re_wr_ready is not the bank conflict");
      end

      // Read data two cycles after the read
      read_data_lanes = rr_data;
      for (int lane = 0; lane < 2; lane++) begin
        if (re_read_pipe_valid[2 + lane] && re_read_pipe_known[2 + lane]
            && read_data_lanes[lane] !== re_read_pipe_data[2 + lane]) begin
          fail($sformatf("RE read lane %0d data %h, expected %h", lane, read_data_lanes[lane],
                         re_read_pipe_data[2 + lane]));
        end
        re_read_pipe_valid[2 + lane] = re_read_pipe_valid[lane];
        re_read_pipe_known[2 + lane] = re_read_pipe_known[lane];
        re_read_pipe_data[2 + lane]  = re_read_pipe_data[lane];
        re_read_pipe_valid[lane] = rr_valid[lane];
        re_read_pipe_known[lane] = re_known[2 * rr_slot + lane][rr_row[lane]];
        re_read_pipe_data[lane]  = re_model[2 * rr_slot + lane][rr_row[lane]];
        if (rr_valid[lane]) begin
          re_reads++;
        end
      end
      if (re_wr_valid && re_wr_ready) begin
        re_writes++;
      end
      if (re_wr_valid && !re_wr_ready) begin
        re_stalls++;
      end

      // Free PRB vector
      free_vector = prb_free;
      for (int i = 0; i < 32; i++) begin
        if (free_vector[i] !== free_model[i]) begin
          fail($sformatf("prb_free[%0d][%0d] %b, expected %b", i / 16, i % 16, free_vector[i], free_model[i]));
        end
      end
      if (claim_valid) begin
        free_model[{claim_slot, claim_prb}] = 1'b0;
        claims++;
      end
      if (rel_valid) begin
        free_model[{rel_slot, rel_prb}] = 1'b1;
        releases++;
      end
    end

    // Memories keep their writes through a reset
    if (re_wr_valid && re_wr_ready) begin
      re_model[re_wr_bank][re_wr_row] = re_wr_data;
      re_known[re_wr_bank][re_wr_row] = 1'b1;
    end
  end

  // RE buffer stimulus, a write waits while its bank is read
  always @(posedge clk) begin
    int slot;
    int prb;
    if (reset || !re_traffic) begin
      re_wr_valid <= 1'b0;
      rr_valid    <= '0;
      claim_valid <= 1'b0;
      rel_valid   <= 1'b0;
    end else begin
      if (!(re_wr_valid && !re_wr_ready)) begin
        re_wr_valid <= $urandom_range(0, 99) < 70;
        re_wr_bank  <= 2'($urandom_range(0, 3));
        re_wr_row   <= 8'($urandom_range(0, 15));
        re_wr_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      rr_valid[0] <= $urandom_range(0, 99) < 40;
      rr_valid[1] <= $urandom_range(0, 99) < 40;
      rr_slot     <= 1'($urandom_range(0, 1));
      rr_row[0]   <= 8'($urandom_range(0, 15));
      rr_row[1]   <= 8'($urandom_range(0, 15));

      // Claim a free PRB and release a taken one, never the same bit
      claim_valid <= 1'b0;
      rel_valid   <= 1'b0;
      slot = $urandom_range(0, 1);
      prb  = $urandom_range(0, 15);
      if (free_model[slot * 16 + prb] && !(claim_valid && claim_slot == 1'(slot) && claim_prb == 4'(prb))
          && $urandom_range(0, 1) == 0) begin
        claim_valid <= 1'b1;
        claim_slot  <= 1'(slot);
        claim_prb   <= 4'(prb);
      end
      slot = $urandom_range(0, 1);
      prb  = $urandom_range(0, 15);
      if (!free_model[slot * 16 + prb] && !(rel_valid && rel_slot == 1'(slot) && rel_prb == 4'(prb))
          && !(claim_valid && claim_slot == 1'(slot) && claim_prb == 4'(prb)) && $urandom_range(0, 1) == 0) begin
        rel_valid <= 1'b1;
        rel_slot  <= 1'(slot);
        rel_prb   <= 4'(prb);
      end
    end
  end

  // ===========================================================================
  // Covariance store
  // ===========================================================================

  logic         cw_valid = 1'b0;
  logic [5:0]   cw_row = '0;
  logic [7:0]   cw_bank_mask = '0;
  logic [511:0] cw_data = '0;
  logic         sr_valid = 1'b0;
  logic [5:0]   sr_row = '0;
  logic         ar_valid = 1'b0;
  logic [5:0]   ar_row = '0;
  logic         ar_ready;
  logic [511:0] rd_data;
  logic         sr_data_valid;
  logic         ar_data_valid;

  cov_store u_cov_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cw_valid      (cw_valid),
    .cw_row        (cw_row),
    .cw_bank_mask  (cw_bank_mask),
    .cw_data       (cw_data),
    .sr_valid      (sr_valid),
    .sr_row        (sr_row),
    .ar_valid      (ar_valid),
    .ar_row        (ar_row),
    .ar_ready      (ar_ready),
    .rd_data       (rd_data),
    .sr_data_valid (sr_data_valid),
    .ar_data_valid (ar_data_valid)
  );

  logic [63:0]  cov_model [8][64];
  bit           cov_known [8][64];
  bit           cov_pipe_solver [2];
  bit           cov_pipe_accum [2];
  logic [511:0] cov_pipe_data [2];
  bit [7:0]     cov_pipe_known [2];
  bit           cov_traffic = 1'b0;
  int           solver_pairs = 0;
  int           accum_reads = 0;
  int           accum_waits = 0;
  int           accum_wait_run = 0;

  always @(posedge clk) begin
    logic [5:0] row;
    if (reset) begin
      cov_pipe_solver = '{0, 0};
      cov_pipe_accum  = '{0, 0};
    end else begin
      if (ar_ready !== !sr_valid) begin
        fail("ar_ready is not the inverse of sr_valid");
      end

      // Read data two cycles after the grant
      if (sr_data_valid !== cov_pipe_solver[1] || ar_data_valid !== cov_pipe_accum[1]) begin
        fail($sformatf("data valid %b %b, expected %b %b", sr_data_valid, ar_data_valid, cov_pipe_solver[1],
                       cov_pipe_accum[1]));
      end
      if (cov_pipe_solver[1] || cov_pipe_accum[1]) begin
        for (int b = 0; b < 8; b++) begin
          if (cov_pipe_known[1][b] && rd_data[64*b +: 64] !== cov_pipe_data[1][64*b +: 64]) begin
            fail($sformatf("cov bank %0d data %h, expected %h", b, rd_data[64*b +: 64], cov_pipe_data[1][64*b +: 64]));
          end
        end
      end
      cov_pipe_solver[1] = cov_pipe_solver[0];
      cov_pipe_accum[1]  = cov_pipe_accum[0];
      cov_pipe_data[1]   = cov_pipe_data[0];
      cov_pipe_known[1]  = cov_pipe_known[0];
      cov_pipe_solver[0] = sr_valid;
      cov_pipe_accum[0]  = ar_valid && !sr_valid;
      row = sr_valid ? sr_row : ar_row;
      for (int b = 0; b < 8; b++) begin
        cov_pipe_data[0][64*b +: 64] = cov_model[b][row];
        cov_pipe_known[0][b]         = cov_known[b][row];
      end
      if (ar_valid && sr_valid) begin
        accum_waits++;
      end
      if (ar_valid && !sr_valid) begin
        accum_reads++;
      end

    end

    // The old word is read when the row is written in the same cycle
    // Memories keep their writes through a reset
    if (cw_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (cw_bank_mask[b]) begin
          cov_model[b][cw_row] = cw_data[64*b +: 64];
          cov_known[b][cw_row] = 1'b1;
        end
      end
    end
  end

  // Covariance stimulus, solver pairs in consecutive cycles, accumulator held until granted
  bit solver_second = 1'b0;

  always @(posedge clk) begin
    if (reset || !cov_traffic) begin
      cw_valid      <= 1'b0;
      sr_valid      <= 1'b0;
      ar_valid      <= 1'b0;
      solver_second = 1'b0;
    end else begin
      cw_valid     <= $urandom_range(0, 99) < 50;
      cw_row       <= 6'($urandom_range(0, 7) | ($urandom_range(0, 1) << 5));
      cw_bank_mask <= 8'($urandom());
      cw_data      <= {16{$urandom()}} ^ {$urandom(), $urandom(), $urandom(), $urandom(), 384'd0};
      if (solver_second) begin
        sr_valid      <= 1'b1;
        sr_row        <= sr_row | 6'd32;
        solver_second = 1'b0;
        solver_pairs++;
      end else if ($urandom_range(0, 99) < 20) begin
        sr_valid      <= 1'b1;
        sr_row        <= 6'($urandom_range(0, 7));
        solver_second = 1'b1;
      end else begin
        sr_valid <= 1'b0;
      end
      if (!(ar_valid && !ar_ready)) begin
        ar_valid <= $urandom_range(0, 99) < 40;
        ar_row   <= 6'($urandom_range(0, 7) | ($urandom_range(0, 1) << 5));
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int accepted_before;
    int cycles;
    int starts_before;
    int first_start_cycle;

    repeat (4) @(posedge clk);
    @(negedge clk);
    bench_reset = 1'b0;
    bench_reset_early = 1'b0;
    @(posedge clk);

    // Boundary descriptors and random traffic
    @(negedge clk);
    cfg_enable  = 1'b1;
    re_traffic  = 1'b1;
    cov_traffic = 1'b1;
    queue_boundaries();
    wait_drained(2000);
    for (int i = 0; i < 600; i++) begin
      send_queue.push_back(random_descriptor());
    end
    wait_drained(20000);
    $display("phase random: %0d accepted, %0d started, %0d rejected", accepted_count, start_count, reject_count);

    // Disabled: nothing starts, queue fills to exactly 64, then drains in order
    @(negedge clk);
    cfg_enable = 1'b0;
    repeat (3) @(posedge clk);
    valid_percent = 100;
    accepted_before = accepted_count;
    starts_before = start_count;
    for (int i = 0; i < 70; i++) begin
      send_queue.push_back(random_descriptor());
    end
    repeat (200) @(posedge clk);
    if (accepted_count - accepted_before != 64) begin
      fail($sformatf("queue took %0d descriptors while disabled, expected 64", accepted_count - accepted_before));
    end
    if (desc_tready !== 1'b0) begin
      fail("desc_tready high with 64 queued");
    end
    if (start_count != starts_before) begin
      fail("a user started while disabled");
    end
    $display("phase full: %0d queued, desc_tready %b", accepted_count - accepted_before, desc_tready);

    // Full rate: one start per cycle while contexts free in time
    hold_release = 1'b1;
    repeat (20) @(posedge clk);
    hold_release = 1'b0;
    release_percent = 100;
    ready_percent = 100;
    starts_before = start_count;
    @(negedge clk);
    cfg_enable = 1'b1;
    cycles = 0;
    while (start_count - starts_before < 60 && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    $display("phase rate: 60 starts in %0d cycles", cycles);
    if (cycles > 100) begin
      fail("descriptor rate too low");
    end
    wait_drained(5000);

    // Reset in mid-traffic
    release_percent = 20;
    ready_percent = 50;
    valid_percent = 80;
    for (int i = 0; i < 100; i++) begin
      send_queue.push_back(random_descriptor());
    end
    repeat (60) @(posedge clk);
    // The early reset leads by one cycle, as the first stage of reset_pipe does.
    // Descriptors stop a cycle before it, so that desc_tready must close with
    // desc_tvalid low.
    @(negedge clk);
    descriptor_flush = 1'b1;
    @(negedge clk);
    bench_reset_early = 1'b1;
    @(negedge clk);
    bench_reset = 1'b1;
    @(posedge clk);
    send_queue.delete();
    repeat (15) @(posedge clk);
    if (desc_tready !== 1'b0 || desc_valid !== 1'b0 || ctx_valid !== 4'b0 || start_valid !== 1'b0) begin
      fail("state not cleared in reset");
    end
    if (prb_free !== '1 || sr_data_valid !== 1'b0 || ar_data_valid !== 1'b0) begin
      fail("RE or covariance state not cleared in reset");
    end
    // The first descriptor after reset is offered at once and must start first
    @(negedge clk);
    bench_reset = 1'b0;
    bench_reset_early = 1'b0;
    descriptor_flush = 1'b0;
    valid_percent = 100;
    send_queue.push_back(make_descriptor(200, 1, 5, 0, 1, 0, 1, 2, 0, 0));
    for (int i = 0; i < 100; i++) begin
      send_queue.push_back(random_descriptor());
    end
    wait_drained(20000);
    $display("phase reset: %0d started in all", start_count);

    // Minimum reset through reset_pipe, with a descriptor offered in every cycle.
    // rst_core_n is low in cycles 0 to 15, so it is sampled low at edges 1 to 16
    // and high at edge 17. Descriptors are taken at edges 1 and 2, desc_tready
    // is low in cycles 2 to 18, and the next descriptor is taken at edge 20.
    @(negedge clk);
    from_pipe = 1'b1;
    offer_in_reset = 1'b1;
    valid_percent = 100;
    for (int i = 0; i < 100; i++) begin
      send_queue.push_back(random_descriptor());
    end
    repeat (4) @(negedge clk);
    reset_n = 1'b0;
    for (int cycle = 0; cycle < 22; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      if (cycle == 16) begin
        reset_n = 1'b1;
      end
      if (desc_tvalid !== 1'b1) begin
        fail($sformatf("minimum reset: no descriptor offered in cycle %0d", cycle));
      end
      if (desc_tready !== ((cycle < 2) || (cycle > 18))) begin
        fail($sformatf("minimum reset: desc_tready %b in cycle %0d", desc_tready, cycle));
      end
    end
    offer_in_reset = 1'b0;
    wait_drained(20000);
    $display("phase minimum reset: %0d started in all", start_count);

    // Results
    $display("RE buffer: %0d reads, %0d writes, %0d stalls, %0d claims, %0d releases", re_reads, re_writes, re_stalls,
             claims, releases);
    $display("covariance: %0d solver pairs, %0d accumulator reads, %0d waits", solver_pairs, accum_reads, accum_waits);
    if (re_stalls == 0 || solver_pairs == 0 || accum_waits == 0 || reject_count == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS control_tb");
    end else begin
      $display("BENCH FAIL control_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL control_tb: timeout");
    $finish;
  end

endmodule
