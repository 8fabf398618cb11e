// =============================================================================
// backend_tb.sv : llr_out and report_out under random back-pressure
// =============================================================================

`timescale 1ns / 1ps

module backend_tb;

  localparam int USERS     = 400;
  localparam int MAX_WORDS = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Resets, from the bench or from reset_pipe (+minimum_reset)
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
  // Devices under test
  // ===========================================================================

  logic            lw_valid = 1'b0;
  logic [1:0]      lw_seq = '0;
  logic            lw_sym = 1'b0;
  logic [3:0]      lw_prb = '0;
  logic            lw_half = 1'b0;
  logic [63:0]     lw_data = '0;
  logic            done_valid = 1'b0;
  logic [1:0]      done_seq = '0;
  logic            ctx_start_valid = 1'b0;
  logic [1:0]      ctx_start_seq = '0;
  logic [3:0][7:0] ctx_tag = '0;
  logic [3:0][3:0] ctx_cell = '0;
  logic [3:0]      ctx_reject = '0;
  logic [3:0]      ctx_two_sym = '0;
  logic [3:0][3:0] ctx_nprb_m1 = '0;
  logic            met_valid = 1'b0;
  logic [1:0]      met_seq = '0;
  logic [16:0]     met_sinr = '0;
  logic [19:0]     met_energy = '0;
  logic            met_clamped = 1'b0;
  logic            len_flag_valid = 1'b0;
  logic [1:0]      len_flag_seq = '0;
  logic [63:0]     llr_tdata;
  logic            llr_tvalid;
  logic            llr_tlast;
  logic            llr_tready = 1'b0;
  logic            out_done_valid;
  logic [1:0]      out_done_seq;
  logic [63:0]     rpt_tdata;
  logic            rpt_tvalid;
  logic            rpt_tready = 1'b0;
  logic            ctx_release;
  logic [1:0]      ctx_release_seq;

  llr_out u_llr_out (
    .clk             (clk),
    .reset           (reset),
    .reset_early     (reset_early),
    .scan_en         (scan_en),
    .lw_valid        (lw_valid),
    .lw_seq          (lw_seq),
    .lw_sym          (lw_sym),
    .lw_prb          (lw_prb),
    .lw_half         (lw_half),
    .lw_data         (lw_data),
    .done_valid      (done_valid),
    .done_seq        (done_seq),
    .ctx_start_valid (ctx_start_valid),
    .ctx_start_seq   (ctx_start_seq),
    .ctx_reject      (ctx_reject),
    .ctx_two_sym     (ctx_two_sym),
    .ctx_nprb_m1     (ctx_nprb_m1),
    .llr_tdata       (llr_tdata),
    .llr_tvalid      (llr_tvalid),
    .llr_tlast       (llr_tlast),
    .llr_tready      (llr_tready),
    .out_done_valid  (out_done_valid),
    .out_done_seq    (out_done_seq)
  );

  report_out u_report_out (
    .clk             (clk),
    .reset           (reset),
    .reset_early     (reset_early),
    .ctx_start_valid (ctx_start_valid),
    .ctx_start_seq   (ctx_start_seq),
    .ctx_tag         (ctx_tag),
    .ctx_cell        (ctx_cell),
    .ctx_reject      (ctx_reject),
    .met_valid       (met_valid),
    .met_seq         (met_seq),
    .met_sinr        (met_sinr),
    .met_energy      (met_energy),
    .met_clamped     (met_clamped),
    .len_flag_valid  (len_flag_valid),
    .len_flag_seq    (len_flag_seq),
    .out_done_valid  (out_done_valid),
    .out_done_seq    (out_done_seq),
    .rpt_tdata       (rpt_tdata),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq)
  );

  // ===========================================================================
  // Users
  // ===========================================================================

  logic [7:0]  user_tag [USERS];
  logic [3:0]  user_cell [USERS];
  logic        user_reject [USERS];
  logic        user_two_sym [USERS];
  logic [3:0]  user_nprb_m1 [USERS];
  logic        user_length [USERS];
  logic [16:0] user_sinr [USERS][16];
  logic [19:0] user_energy [USERS][16];
  logic        user_clamped [USERS][16];
  logic [63:0] user_word [USERS][MAX_WORDS];
  logic [63:0] user_report [USERS];
  int          user_words [USERS];

  int ready_percent;
  int report_ready_percent;
  int combiner_gap;

  task automatic make_users();
    for (int u = 0; u < USERS; u++) begin
      longint sinr_sum = 0;
      longint energy_sum = 0;
      logic clamped = 1'b0;
      int style = $urandom_range(9);
      user_tag[u]     = 8'($urandom);
      user_cell[u]    = 4'($urandom);
      user_reject[u]  = ($urandom_range(5) == 0);
      user_two_sym[u] = 1'($urandom);
      user_nprb_m1[u] = (style < 4) ? 4'd0 : (style < 6) ? 4'd15 : 4'($urandom);
      user_length[u]  = !user_reject[u] && ($urandom_range(7) == 0);
      user_words[u]   = user_reject[u] ? 0 : 2 * (int'(user_nprb_m1[u]) + 1) * (user_two_sym[u] ? 2 : 1);
      for (int p = 0; p < 16; p++) begin
        // Full-scale metrics in a few users give the largest sums
        user_sinr[u][p]    = (style == 9) ? 17'h1FFFF : 17'($urandom);
        user_energy[u][p]  = (style >= 8) ? 20'hFFFFF : 20'($urandom_range(20'h80000));
        user_clamped[u][p] = ($urandom_range(15) == 0);
        if (!user_reject[u] && p <= int'(user_nprb_m1[u])) begin
          sinr_sum   += user_sinr[u][p];
          energy_sum += user_energy[u][p];
          clamped |= user_clamped[u][p];
        end
      end
      for (int w = 0; w < MAX_WORDS; w++) begin
        user_word[u][w] = {$urandom, $urandom};
      end
      user_report[u] = {energy_sum[23:0], sinr_sum[23:0], 1'b0, clamped, user_length[u], user_reject[u],
                        user_cell[u], user_tag[u]};
    end
  endtask

  // ===========================================================================
  // Scheduler, combiner and ingest models
  // ===========================================================================

  logic [3:0] context_busy;
  int         start_user;
  int         combine_user;
  int         combine_word;
  int         combine_wait;
  int         llr_user;
  int         llr_word;
  int         report_user;
  int         cycle;
  int         idle_cycles;
  logic       table_write;
  int         table_user;
  logic [1:0] table_seq;
  logic       stream_open;
  logic [64:0] held_llr;
  logic [63:0] held_report;
  logic       stream_running;
  logic       report_open;
  int         reset_cycles;
  int         reset_step = 0;
  int         words_accepted;
  int         words_expected;
  logic [6:0] address;

  // Word w of a user: symbol 0 PRBs in order, then symbol 1, two halves each
  function automatic logic [6:0] word_address(input int u, input int w);
    int prbs = int'(user_nprb_m1[u]) + 1;
    int symbol = w / (2 * prbs);
    int prb = (w % (2 * prbs)) / 2;
    return {1'b0, symbol[0], prb[3:0], w[0]};
  endfunction

  always @(posedge clk) begin
    // Mid-traffic reset while both streams hold a word. reset_early leads
    // reset by one cycle, as the first stage of reset_pipe does.
    case (reset_step)
      0: ;
      1: begin
        if (llr_tvalid && !llr_tready && rpt_tvalid && !rpt_tready) begin
          $display("INFO reset after %0d reports, with an LLR word and a report held", report_user);
          if (from_pipe) begin
            reset_n <= 1'b0;
            reset_step = 10;
          end else begin
            bench_reset_early <= 1'b1;
            reset_step = 2;
          end
        end
      end
      2: begin
        bench_reset <= 1'b1;
        reset_step = 3;
      end
      5: begin
        bench_reset       <= 1'b0;
        bench_reset_early <= 1'b0;
        reset_step = 0;
      end
      default: reset_step++;
    endcase

    // Minimum reset: rst_core_n low in cycles 0 to 15, step 10 + c seeing cycle
    // c. The held words stay offered in cycles 0 and 1, both outputs are low in
    // cycles 2 to 18, and the ready inputs stay low until cycle 20.
    if (reset_step >= 11) begin
      if (reset_step == 26) begin
        reset_n <= 1'b1;
      end
      if (reset_step <= 29 && llr_tvalid !== (reset_step < 13)) begin
        fail($sformatf("minimum reset: llr_tvalid %b in cycle %0d", llr_tvalid, reset_step - 11));
      end
      if (reset_step <= 29 && rpt_tvalid !== (reset_step < 13)) begin
        fail($sformatf("minimum reset: rpt_tvalid %b in cycle %0d", rpt_tvalid, reset_step - 11));
      end
      if (reset_step == 31) begin
        reset_step = 0;
      end
    end

    if (reset) begin
      context_busy    = '0;
      start_user      = 0;
      combine_user    = 0;
      combine_word    = 0;
      combine_wait    = 0;
      llr_user        = 0;
      while (llr_user < USERS && user_reject[llr_user]) llr_user++;
      llr_word        = 0;
      report_user     = 0;
      idle_cycles     = 0;
      table_write     = 1'b0;
      stream_open     = 1'b0;
      ctx_start_valid <= 1'b0;
      lw_valid        <= 1'b0;
      done_valid      <= 1'b0;
      met_valid       <= 1'b0;
      len_flag_valid  <= 1'b0;
      llr_tready      <= 1'b0;
      rpt_tready      <= 1'b0;
      // reset_early leads reset, so the outputs are low in every reset cycle
      // but the first of the run
      reset_cycles++;
      if (cycle > 0 && llr_tvalid !== 1'b0) fail("llr_tvalid high in reset");
      if (cycle > 0 && rpt_tvalid !== 1'b0) fail("rpt_tvalid high in reset");
      words_accepted = 0;
      stream_running = 1'b0;
      report_open    = 1'b0;
      cycle++;
    end else begin
      cycle++;
      reset_cycles = 0;
      if ($isunknown(llr_tvalid) || $isunknown(rpt_tvalid) || $isunknown(out_done_valid) || $isunknown(ctx_release)
          || (llr_tvalid && $isunknown(llr_tlast))) begin
        fail("unknown control output");
      end

      // Context table, written a cycle after the start as user_ctrl does
      ctx_start_valid <= 1'b0;
      if (table_write) begin
        ctx_tag[table_seq]     <= user_tag[table_user];
        ctx_cell[table_seq]    <= user_cell[table_user];
        ctx_reject[table_seq]  <= user_reject[table_user];
        ctx_two_sym[table_seq] <= user_two_sym[table_user];
        ctx_nprb_m1[table_seq] <= user_nprb_m1[table_user];
        table_write = 1'b0;
      end
      if (ctx_release) begin
        if (!context_busy[ctx_release_seq]) fail("release of a free context");
        if (ctx_release_seq !== 2'((report_user - 1) % 4)) fail("release out of order");
        context_busy[ctx_release_seq] = 1'b0;
      end
      if (start_user < USERS && !context_busy[start_user % 4] && $urandom_range(3) == 0) begin
        context_busy[start_user % 4] = 1'b1;
        ctx_start_valid <= 1'b1;
        ctx_start_seq   <= 2'(start_user);
        table_write = 1'b1;
        table_user  = start_user;
        table_seq   = 2'(start_user);
        start_user++;
      end

      // Combiner: words, metrics and done of each started user in order
      lw_valid       <= 1'b0;
      met_valid      <= 1'b0;
      done_valid     <= 1'b0;
      len_flag_valid <= 1'b0;
      if (combine_wait > 0) begin
        combine_wait--;
      end else if (combine_user < start_user - 1 || (combine_user == start_user - 1 && !table_write)) begin
        if (user_reject[combine_user]) begin
          combine_user++;
        end else if (combine_word < user_words[combine_user]) begin
          address = word_address(combine_user, combine_word);
          lw_valid <= 1'b1;
          lw_seq   <= 2'(combine_user);
          lw_sym   <= address[5];
          lw_prb   <= address[4:1];
          lw_half  <= address[0];
          lw_data  <= user_word[combine_user][combine_word];
          if (combine_word < 2 * (int'(user_nprb_m1[combine_user]) + 1)) begin
            if (address[0]) begin
              met_valid   <= 1'b1;
              met_seq     <= 2'(combine_user);
              met_sinr    <= user_sinr[combine_user][address[4:1]];
              met_energy  <= user_energy[combine_user][address[4:1]];
              met_clamped <= user_clamped[combine_user][address[4:1]];
            end
          end
          if (combine_word == 0 && user_length[combine_user]) begin
            len_flag_valid <= 1'b1;
            len_flag_seq   <= 2'(combine_user);
          end
          combine_word++;
          combine_wait = $urandom_range(combiner_gap);
        end else begin
          done_valid <= 1'b1;
          done_seq   <= 2'(combine_user);
          combine_user++;
          combine_word = 0;
          combine_wait = $urandom_range(combiner_gap);
        end
      end

      // LLR stream: order, contents and AXI4-Stream rules
      if (stream_open && !(llr_tvalid && {llr_tlast, llr_tdata} === held_llr)) begin
        fail("LLR word changed or withdrawn before it was accepted");
      end
      stream_open = llr_tvalid && !llr_tready;
      held_llr    = {llr_tlast, llr_tdata};
      if (llr_tvalid && llr_tready) begin
        if (llr_user >= USERS) begin
          fail("LLR word beyond the last user");
        end else begin
          if (llr_tdata !== user_word[llr_user][llr_word]) begin
            fail($sformatf("user %0d word %0d: %h, expected %h", llr_user, llr_word, llr_tdata,
                           user_word[llr_user][llr_word]));
          end
          if (llr_tlast !== (llr_word == user_words[llr_user] - 1)) begin
            fail($sformatf("user %0d word %0d: tlast %b", llr_user, llr_word, llr_tlast));
          end
          if (ready_percent == 100 && llr_word > 0 && !stream_running) begin
            fail($sformatf("user %0d word %0d: stream paused with tready high", llr_user, llr_word));
          end
          llr_word++;
          words_accepted++;
          if (llr_word == user_words[llr_user]) begin
            llr_user++;
            llr_word = 0;
            while (llr_user < USERS && user_reject[llr_user]) llr_user++;
          end
        end
      end
      stream_running = llr_tvalid && llr_tready;
      llr_tready <= ($urandom_range(99) < ready_percent) && reset_step != 2 && reset_step < 10;

      // Report stream: order, contents, after the user's last LLR word
      if (report_open && !(rpt_tvalid && rpt_tdata === held_report)) begin
        fail("report changed or withdrawn before it was accepted");
      end
      report_open = rpt_tvalid && !rpt_tready;
      held_report = rpt_tdata;
      if (rpt_tvalid && rpt_tready) begin
        if (report_user >= USERS) begin
          fail("report beyond the last user");
        end else begin
          if (rpt_tdata !== user_report[report_user]) begin
            fail($sformatf("report %0d: %h, expected %h", report_user, rpt_tdata, user_report[report_user]));
          end
          if (!user_reject[report_user] && (llr_user <= report_user)) begin
            fail($sformatf("report %0d before its last LLR word", report_user));
          end
          if (user_reject[report_user] && llr_user < report_user) begin
            fail($sformatf("report %0d before the LLR words of an earlier user", report_user));
          end
        end
        report_user++;
      end
      rpt_tready <= ($urandom_range(99) < report_ready_percent) && reset_step != 2 && reset_step < 10;

      if ((llr_tvalid && llr_tready) || (rpt_tvalid && rpt_tready) || lw_valid || ctx_start_valid) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  int reset_at;

  initial begin
    cycle          = 0;
    reset_cycles   = 0;
    words_expected = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 50;
    if (!$value$plusargs("report_ready=%d", report_ready_percent)) report_ready_percent = 50;
    if (!$value$plusargs("gap=%d", combiner_gap)) combiner_gap = 2;
    make_users();
    for (int u = 0; u < USERS; u++) words_expected += user_words[u];
    from_pipe = $test$plusargs("minimum_reset");
    repeat (4) @(posedge clk);
    bench_reset       <= 1'b0;
    bench_reset_early <= 1'b0;

    // Optional reset in mid-traffic, after which every user runs again
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge clk);
      reset_step = 1;
      for (int waited = 0; waited < 20000 && reset_step != 0; waited++) @(posedge clk);
      if (reset_step != 0) begin
        fail("no cycle with an LLR word and a report both held");
        reset_step = 0;
      end
    end

    wait (report_user >= USERS || idle_cycles > 5000);
    repeat (20) @(posedge clk);
    if (report_user != USERS) fail($sformatf("%0d of %0d reports", report_user, USERS));
    if (words_accepted != words_expected) fail($sformatf("%0d of %0d LLR words", words_accepted, words_expected));
    if (context_busy != '0) fail("contexts still held at the end");
    $display("INFO %0d users, tready %0d%%, report tready %0d%%, %0d cycles", USERS, ready_percent,
             report_ready_percent, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
