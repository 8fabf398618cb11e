// =============================================================================
// combiner_tb.sv : combiner against the reference model
// =============================================================================

`timescale 1ns / 1ps

module combiner_tb;

  parameter int COMB_LANES = 2;

  localparam int MAX_JOBS  = 2048;
  localparam int MAX_WORDS = 4 * MAX_JOBS;
  localparam int MAX_USERS = MAX_JOBS;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                  w_valid = 1'b0;
  logic [1:0]            w_seq = '0;
  logic                  w_slot = 1'b0;
  logic [3:0]            w_prb = '0;
  logic                  w_two_sym = 1'b0;
  logic                  w_last = 1'b0;
  logic                  w_clamped = 1'b0;
  logic [1:0][3:0][31:0] w_weight = '0;
  logic [1:0][5:0]       w_shift = '0;
  logic [1:0][15:0]      w_sinr = '0;
  logic                  w_credit;
  logic [3:0][3:0]       ctx_cell = '0;
  logic [15:0][15:0]     cfg_llr_scale = '0;
  logic [1:0]            rr_valid;
  logic                  rr_slot;
  logic [1:0][7:0]       rr_row;
  logic [1:0][127:0]     rr_data;
  logic                  rel_valid;
  logic                  rel_slot;
  logic [3:0]            rel_prb;
  logic                  lw_valid;
  logic [1:0]            lw_seq;
  logic                  lw_sym;
  logic [3:0]            lw_prb;
  logic                  lw_half;
  logic [63:0]           lw_data;
  logic                  done_valid;
  logic [1:0]            done_seq;
  logic                  met_valid;
  logic [1:0]            met_seq;
  logic [16:0]           met_sinr;
  logic [19:0]           met_energy;
  logic                  met_clamped;

  combiner #(
    .COMB_LANES (COMB_LANES)
  ) u_combiner (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .w_valid       (w_valid),
    .w_seq         (w_seq),
    .w_slot        (w_slot),
    .w_prb         (w_prb),
    .w_two_sym     (w_two_sym),
    .w_last        (w_last),
    .w_clamped     (w_clamped),
    .w_weight      (w_weight),
    .w_shift       (w_shift),
    .w_sinr        (w_sinr),
    .w_credit      (w_credit),
    .ctx_cell      (ctx_cell),
    .cfg_llr_scale (cfg_llr_scale),
    .rr_valid      (rr_valid),
    .rr_slot       (rr_slot),
    .rr_row        (rr_row),
    .rr_data       (rr_data),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .rel_prb       (rel_prb),
    .lw_valid      (lw_valid),
    .lw_seq        (lw_seq),
    .lw_sym        (lw_sym),
    .lw_prb        (lw_prb),
    .lw_half       (lw_half),
    .lw_data       (lw_data),
    .done_valid    (done_valid),
    .done_seq      (done_seq),
    .met_valid     (met_valid),
    .met_seq       (met_seq),
    .met_sinr      (met_sinr),
    .met_energy    (met_energy),
    .met_clamped   (met_clamped)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0]  counts [3];
  logic [15:0]  scale_mem [16];
  logic [319:0] job_mem [MAX_JOBS];
  logic [127:0] re_mem [24 * MAX_JOBS];
  logic [71:0]  word_mem [MAX_WORDS];
  logic [39:0]  metric_mem [MAX_JOBS];
  logic [4:0]   release_mem [MAX_JOBS];
  logic [1:0]   done_mem [MAX_USERS];
  int           user_words [MAX_USERS];
  int           user_first_job [MAX_USERS];
  int           job_count;
  int           word_count;
  int           user_count;
  string        vectors;
  string        mode;
  int           latency;
  int           to_solver;
  int           limit;
  bit           limit_set;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/backend/combiner_mixed";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "fast";
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 66;
    end
    if (!$value$plusargs("to_solver=%d", to_solver)) begin
      to_solver = 12;
    end
    limit_set = $value$plusargs("limit=%d", limit);
    if (mode != "fast" && mode != "solver" && mode != "ingest") begin
      $display("ERROR: unknown mode %s", mode);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    job_count  = int'(counts[0]);
    word_count = int'(counts[1]);
    user_count = int'(counts[2]);
    if (job_count < 1 || job_count > MAX_JOBS || word_count > MAX_WORDS || user_count > MAX_USERS) begin
      $display("ERROR: vector counts %0d %0d %0d missing or beyond the bench arrays", job_count, word_count,
               user_count);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({vectors, "/scale.hex"}, scale_mem);
    $readmemh({vectors, "/job.hex"}, job_mem, 0, job_count - 1);
    $readmemh({vectors, "/re.hex"}, re_mem, 0, 24 * job_count - 1);
    $readmemh({vectors, "/word.hex"}, word_mem, 0, word_count - 1);
    $readmemh({vectors, "/metric.hex"}, metric_mem, 0, job_count - 1);
    $readmemh({vectors, "/release.hex"}, release_mem, 0, job_count - 1);
    $readmemh({vectors, "/done.hex"}, done_mem, 0, user_count - 1);
    begin
      int words = 0;
      int user = 0;
      for (int j = 0; j < job_count; j++) begin
        if (j == 0 || job_mem[j - 1][308]) begin
          user_first_job[user] = j;
        end
        words += job_mem[j][307] ? 4 : 2;
        if (job_mem[j][308]) begin
          user_words[user] = words;
          user++;
        end
      end
      if (user != user_count || words != word_count) begin
        fail("vector files disagree on users or words");
      end
    end
    for (int c = 0; c < 16; c++) begin
      cfg_llr_scale[c] = scale_mem[c];
    end
  end

  // ===========================================================================
  // Ingest, solver, RE buffer and output checks
  // ===========================================================================

  logic [127:0] ram [4][256];
  logic [127:0] read_stage [2];
  logic [1:0]   read_pending;
  logic prb_free [2][16];
  logic [6:0] controls;
  int credits;
  int solver_count;
  int start_job;
  int send_job;
  int word_index;
  int metric_index;
  int release_index;
  int done_index;
  int cycle;
  int idle_cycles;
  int mark_cycle;
  int mark_index;
  int last_metric_cycle;

  // Ingest model state
  int           ready_cycle [MAX_JOBS];
  int           ingest_user;
  int           ingest_symbol;
  int           ingest_prb;
  int           ingest_subcarrier;
  bit           write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  int           write_job;
  bit           write_prb_done;

  task automatic load_prb(input int job);
    logic       slot;
    logic [3:0] prb;
    slot = job_mem[job][302];
    prb  = job_mem[job][306:303];
    for (int s = 0; s < 2; s++) begin
      for (int sc = 0; sc < 12; sc++) begin
        ram[2 * slot + s][12 * prb + sc] = re_mem[24 * job + 12 * s + sc];
      end
    end
  endtask

  task automatic scribble_prb(input logic slot, input logic [3:0] prb);
    for (int s = 0; s < 2; s++) begin
      for (int sc = 0; sc < 12; sc++) begin
        ram[2 * slot + s][12 * prb + sc] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  // One RE beat per cycle in stream order (symbol 0 over all PRBs, then symbol
  // 1). The first beat of a PRB claims its rows, and waits while they are not
  // free. A write waits in every cycle in which the combiner reads its bank.
  task automatic ingest_step();
    int   job;
    int   prb_count;
    logic slot;
    logic two_sym;

    if (write_valid && !(rr_valid[write_bank[0]] && rr_slot == write_bank[1])) begin
      ram[write_bank][write_row] = write_data;
      write_valid = 1'b0;
      if (write_prb_done) begin
        ready_cycle[write_job] = cycle + to_solver;
      end
    end

    if (!write_valid && ingest_user < user_count) begin
      job       = user_first_job[ingest_user] + ingest_prb;
      prb_count = ((ingest_user + 1 < user_count) ? user_first_job[ingest_user + 1] : job_count)
                  - user_first_job[ingest_user];
      slot      = job_mem[job][302];
      two_sym   = job_mem[job][307];
      if (ingest_symbol != 0 || ingest_subcarrier != 0 || prb_free[slot][ingest_prb]) begin
        if (ingest_symbol == 0 && ingest_subcarrier == 0) begin
          prb_free[slot][ingest_prb] = 1'b0;
        end
        write_valid    = 1'b1;
        write_bank     = {slot, 1'(ingest_symbol)};
        write_row      = 8'(12 * ingest_prb + ingest_subcarrier);
        write_data     = re_mem[24 * job + 12 * ingest_symbol + ingest_subcarrier];
        write_job      = job;
        write_prb_done = (ingest_subcarrier == 11) && (ingest_symbol == (two_sym ? 1 : 0));
        if (ingest_subcarrier < 11) begin
          ingest_subcarrier++;
        end else if (ingest_prb < prb_count - 1) begin
          ingest_subcarrier = 0;
          ingest_prb++;
        end else if (two_sym && ingest_symbol == 0) begin
          ingest_subcarrier = 0;
          ingest_prb        = 0;
          ingest_symbol     = 1;
        end else begin
          ingest_subcarrier = 0;
          ingest_prb        = 0;
          ingest_symbol     = 0;
          ingest_user++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      credits       = 2;
      solver_count  = 0;
      start_job     = 0;
      send_job      = 0;
      word_index    = 0;
      metric_index  = 0;
      release_index = 0;
      done_index    = 0;
      mark_cycle    = 0;
      mark_index    = 0;
      idle_cycles   = 0;
      ingest_user       = 0;
      ingest_symbol     = 0;
      ingest_prb        = 0;
      ingest_subcarrier = 0;
      write_valid       = 1'b0;
      for (int j = 0; j < job_count; j++) begin
        ready_cycle[j] = (mode == "ingest") ? 32'h7fffffff : 0;
      end
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 16; p++) begin
          prb_free[b][p] = 1'b1;
        end
      end
      read_pending <= '0;
      w_valid      <= 1'b0;
    end else begin
      cycle++;

      // Control outputs are never unknown once reset has been applied, and the
      // comparisons below use !== so that an unknown field fails as well
      controls = {w_credit, rr_valid, rel_valid, lw_valid, done_valid, met_valid};
      if ($isunknown(controls)) begin
        fail($sformatf("unknown control output %b", controls));
      end

      // RE buffer reads, port s on bank 2 x slot + s. The data is driven only
      // in the second cycle after the read, and is random otherwise.
      for (int s = 0; s < 2; s++) begin
        if (rr_valid[s]) begin
          if (rr_row[s] >= 8'd192 || prb_free[rr_slot][rr_row[s] / 12]) begin
            fail($sformatf("read of bank %0d row %0d outside a claimed PRB", 2 * rr_slot + s, rr_row[s]));
          end
          read_stage[s] <= ram[2 * rr_slot + s][rr_row[s]];
        end
        rr_data[s] <= read_pending[s] ? read_stage[s] : {$urandom, $urandom, $urandom, $urandom};
      end
      read_pending <= rr_valid;

      // Ingest sees a release in the cycle after it, as the free bits are
      // registered, so it runs ahead of the release check
      if (mode == "ingest") begin
        ingest_step();
      end

      // Releases, in PRB order
      if (rel_valid) begin
        if (release_index >= job_count) begin
          fail("release beyond the last PRB");
        end else if ({rel_slot, rel_prb} !== release_mem[release_index]) begin
          fail($sformatf("release %0d: slot %0d PRB %0d, expected %h", release_index, rel_slot, rel_prb,
                         release_mem[release_index]));
        end
        if (prb_free[rel_slot][rel_prb]) begin
          fail("release of a free PRB");
        end
        prb_free[rel_slot][rel_prb] = 1'b1;
        scribble_prb(rel_slot, rel_prb);
        release_index++;
      end

      // Solver: one PRB at a time, each spends a credit
      if (w_credit) begin
        credits++;
        if (credits > 2) begin
          fail("more than two credits returned");
        end
      end
      // A PRB's weights leave its start by the latency, and the next PRB may
      // start in that cycle. Without the ingest model, a PRB's rows are claimed
      // and loaded when its weights leave.
      w_valid <= 1'b0;
      if (solver_count > 0) begin
        solver_count--;
      end else if (send_job < start_job) begin
        if (mode == "ingest" || prb_free[job_mem[send_job][302]][job_mem[send_job][306:303]]) begin
          if (mode != "ingest") begin
            prb_free[job_mem[send_job][302]][job_mem[send_job][306:303]] = 1'b0;
            load_prb(send_job);
          end
          ctx_cell[job_mem[send_job][301:300]] <= job_mem[send_job][313:310];
          w_valid   <= 1'b1;
          w_weight  <= job_mem[send_job][255:0];
          w_shift   <= job_mem[send_job][267:256];
          w_sinr    <= job_mem[send_job][299:268];
          w_seq     <= job_mem[send_job][301:300];
          w_slot    <= job_mem[send_job][302];
          w_prb     <= job_mem[send_job][306:303];
          w_two_sym <= job_mem[send_job][307];
          w_last    <= job_mem[send_job][308];
          w_clamped <= job_mem[send_job][309];
          send_job++;
        end
      end
      if (credits > 0 && start_job < job_count && send_job == start_job && cycle >= ready_cycle[start_job]) begin
        credits--;
        start_job++;
        if (mode == "fast") begin
          solver_count = $urandom_range(3);
        end else begin
          solver_count = latency - 1;
        end
      end

      // LLR words
      if (lw_valid) begin
        if (word_index >= word_count) begin
          fail("LLR word beyond the last one");
        end else if ({lw_seq, lw_sym, lw_prb, lw_half, lw_data} !== word_mem[word_index]) begin
          fail($sformatf("word %0d: seq %0d sym %0d prb %0d half %0d data %h, expected %h", word_index, lw_seq,
                         lw_sym, lw_prb, lw_half, lw_data, word_mem[word_index]));
        end
        word_index++;
      end

      // Metrics
      if (met_valid) begin
        if (metric_index >= job_count) begin
          fail("metric beyond the last PRB");
        end else if ({met_seq, met_clamped, met_sinr, met_energy} !== metric_mem[metric_index]) begin
          fail($sformatf("metric %0d: seq %0d clamped %0d sinr %0d energy %0d, expected %h", metric_index,
                         met_seq, met_clamped, met_sinr, met_energy, metric_mem[metric_index]));
        end
        metric_index++;
        last_metric_cycle = cycle;
        if (metric_index == job_count / 4) begin
          mark_cycle = cycle;
          mark_index = metric_index;
        end
      end

      // User done, after every word of the user
      if (done_valid) begin
        if (done_index >= user_count) begin
          fail("done beyond the last user");
        end else begin
          if (done_seq !== done_mem[done_index]) begin
            fail($sformatf("done %0d: seq %0d, expected %0d", done_index, done_seq, done_mem[done_index]));
          end
          if (word_index != user_words[done_index]) begin
            fail($sformatf("done %0d after %0d words, expected %0d", done_index, word_index,
                           user_words[done_index]));
          end
        end
        done_index++;
      end

      if (lw_valid || met_valid || rel_valid || w_valid || rr_valid != 2'b00) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  int  reset_at;
  real rate;

  initial begin
    cycle = 0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // Optional reset in mid-traffic, after which the whole set runs again
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge clk);
      $display("INFO reset after %0d words", word_index);
      reset <= 1'b1;
      repeat (3) @(posedge clk);
      reset <= 1'b0;
    end
    wait (done_index >= user_count || idle_cycles > 2000);
    repeat (50) @(posedge clk);

    if (word_index != word_count) fail($sformatf("%0d of %0d words", word_index, word_count));
    if (metric_index != job_count) fail($sformatf("%0d of %0d metrics", metric_index, job_count));
    if (release_index != job_count) fail($sformatf("%0d of %0d releases", release_index, job_count));
    if (done_index != user_count) fail($sformatf("%0d of %0d users done", done_index, user_count));
    if (credits != 2) fail($sformatf("%0d credits after the run", credits));

    $display("INFO lanes %0d, mode %s, %0d PRBs, %0d words, %0d users", COMB_LANES, mode, job_count, word_count,
             user_count);
    if (metric_index > mark_index + 1 && mark_index > 0) begin
      rate = real'(last_metric_cycle - mark_cycle) / real'(metric_index - mark_index);
      $display("FIGURE cycles_per_prb %0.2f", rate);
      if (limit_set && rate > real'(limit)) begin
        fail($sformatf("%0.2f cycles per PRB, above the limit of %0d", rate, limit));
      end
    end else if (limit_set) begin
      fail("too few PRBs to measure the rate against the limit");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
