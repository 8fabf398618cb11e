// =============================================================================
// ingest_tb.sv : ingest unit testbench against reference vectors
// =============================================================================

`timescale 1ns / 1ps

module ingest_tb;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  reset_early;

  logic                  start_valid = 1'b0;
  logic                  start_ready;
  logic [1:0]            start_seq = '0;
  logic                  start_slot = 1'b0;
  logic                  start_reject = 1'b0;
  logic                  start_two_sym = 1'b0;
  logic [3:0]            start_nprb_m1 = '0;
  logic [3:0]            start_first_sym = '0;
  logic [5:0]            start_slot_num = '0;
  logic [15:0]           start_scr_id = '0;
  logic [8:0]            start_prb = '0;
  logic                  start_irc = 1'b0;
  logic [127:0]          re_tdata = '0;
  logic                  re_tvalid = 1'b0;
  logic                  re_tlast = 1'b0;
  logic                  re_tready;
  logic                  re_wr_valid;
  logic                  re_wr_ready = 1'b0;
  logic [1:0]            re_wr_bank;
  logic [7:0]            re_wr_row;
  logic [127:0]          re_wr_data;
  logic [1:0][15:0]      prb_free = '1;
  logic                  claim_valid;
  logic                  claim_slot;
  logic [3:0]            claim_prb;
  logic                  est_valid;
  logic                  est_ready = 1'b0;
  logic [1:0]            est_seq;
  logic                  est_slot;
  logic [3:0]            est_prb;
  logic                  est_sym;
  logic                  est_last_prb;
  logic                  est_two_sym;
  logic                  est_irc;
  logic [3:0][3:0][31:0] est_h;
  logic [30:0]           est_nf;
  logic [2:0]            est_bin;
  logic                  len_flag_valid;
  logic [1:0]            len_flag_seq;

  // The port registers clear one cycle after the bench's reset, which the
  // reset checks below allow for
  assign reset_early = reset;

  ingest dut (.*);

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  typedef struct {
    int seq;
    int slot;
    int reject;
    int two_sym;
    int nprb_m1;
    int first_sym;
    int slot_num;
    int scr_id;
    int start_prb;
    int irc;
  } user_t;

  // {seq, slot, prb, sym, last_prb, two_sym, irc, nf, bin, h}
  typedef logic [2+1+4+1+1+1+1+31+3+512-1:0] estimate_t;

  user_t        users[$];
  logic [128:0] beats[$];
  logic [137:0] writes[$];
  estimate_t    estimates[$];
  int           lengths[$];

  task automatic read_vectors(input string path);
    int file;
    string kind;
    user_t user;
    int last;
    logic [127:0] data;
    int bank;
    int row;
    int fields [7];
    logic [30:0] noise;
    int snr_bin;
    logic [511:0] h;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    forever begin
      if ($fscanf(file, "%s", kind) != 1) begin
        $display("BENCH FAIL: vector file ends without X");
        $finish;
      end
      if (kind == "X") begin
        break;
      end else if (kind == "U") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d", user.seq, user.slot, user.reject, user.two_sym,
                      user.nprb_m1, user.first_sym, user.slot_num, user.scr_id, user.start_prb, user.irc));
        users.push_back(user);
      end else if (kind == "B") begin
        void'($fscanf(file, "%d %h", last, data));
        beats.push_back({1'(last), data});
      end else if (kind == "W") begin
        void'($fscanf(file, "%d %d %h", bank, row, data));
        writes.push_back({2'(bank), 8'(row), data});
      end else if (kind == "L") begin
        void'($fscanf(file, "%d", last));
        lengths.push_back(last);
      end else if (kind == "E") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d %h %d %h", fields[0], fields[1], fields[2], fields[3],
                      fields[4], fields[5], fields[6], noise, snr_bin, h));
        estimates.push_back({2'(fields[0]), 1'(fields[1]), 4'(fields[2]), 1'(fields[3]), 1'(fields[4]),
                             1'(fields[5]), 1'(fields[6]), noise, 3'(snr_bin), h});
      end else begin
        $display("BENCH FAIL: unknown record %s", kind);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Agents and checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int user_index;
  int beat_index;
  int write_index;
  int estimate_index;
  int length_index;
  int started;
  int closed;
  int prb_written;
  bit agents_on = 1'b0;
  bit [1:0][15:0] claimed;
  int stress;
  bit full_rate;
  int release_permille [4] = '{500, 40, 8, 2};
  int cycle;
  estimate_t held_estimate;
  bit estimate_held;

  function automatic estimate_t observed_estimate();
    return {est_seq, est_slot, est_prb, est_sym, est_last_prb, est_two_sym, est_irc, est_nf, est_bin, est_h};
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_indices();
    user_index     = 0;
    beat_index     = 0;
    write_index    = 0;
    estimate_index = 0;
    length_index   = 0;
    started        = 0;
    closed         = 0;
    prb_written    = 0;
    claimed        = '0;
    estimate_held  = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle++;
    // Stress level changes every 200 cycles: 0 runs at full rate
    if (cycle % 200 == 0 && !full_rate) begin
      stress = $urandom_range(0, 3);
    end

    if (reset || !agents_on) begin
      start_valid <= 1'b0;
      re_tvalid   <= 1'b0;
      estimate_held = 1'b0;
    end else begin
      // Ready only while a user stream is open
      if (re_tready && started == closed) begin
        fail("re_tready high while no user is started");
      end

      // User start
      if (start_valid && start_ready) begin
        if (users[user_index].reject == 0) begin
          claimed[users[user_index].slot] = '0;
        end
        user_index++;
        started++;
      end
      if ((!start_valid || start_ready) && user_index < users.size() && (stress == 0 || chance(30))) begin
        start_valid     <= 1'b1;
        start_seq       <= 2'(users[user_index].seq);
        start_slot      <= 1'(users[user_index].slot);
        start_reject    <= 1'(users[user_index].reject);
        start_two_sym   <= 1'(users[user_index].two_sym);
        start_nprb_m1   <= 4'(users[user_index].nprb_m1);
        start_first_sym <= 4'(users[user_index].first_sym);
        start_slot_num  <= 6'(users[user_index].slot_num);
        start_scr_id    <= 16'(users[user_index].scr_id);
        start_prb       <= 9'(users[user_index].start_prb);
        start_irc       <= 1'(users[user_index].irc);
      end else if (start_valid && start_ready) begin
        start_valid <= 1'b0;
      end

      // RE stream
      if (re_tvalid && re_tready) begin
        if (beat_index >= started + 1000000) begin
          fail("beat taken out of order");
        end
        if (re_tlast) begin
          closed++;
        end
        beat_index++;
      end
      if (!re_tvalid || re_tready) begin
        if (beat_index < beats.size() && (stress == 0 || chance(70))) begin
          re_tvalid <= 1'b1;
          re_tlast  <= beats[beat_index][128];
          re_tdata  <= beats[beat_index][127:0];
        end else begin
          re_tvalid <= 1'b0;
        end
      end

      // PRB claims against a released bit, at the latest with the first write
      for (int slot = 0; slot < 2; slot++) begin
        for (int prb = 0; prb < 16; prb++) begin
          if (!prb_free[slot][prb] && $urandom_range(0, 999) < release_permille[stress]) begin
            prb_free[slot][prb] <= 1'b1;
          end
        end
      end
      if (claim_valid) begin
        if (!prb_free[claim_slot][claim_prb]) begin
          fail($sformatf("claim of slot %0d PRB %0d while not free", claim_slot, claim_prb));
        end
        if (claimed[claim_slot][claim_prb]) begin
          fail($sformatf("second claim of slot %0d PRB %0d", claim_slot, claim_prb));
        end
        claimed[claim_slot][claim_prb] = 1'b1;
        prb_free[claim_slot][claim_prb] <= 1'b0;
      end

      // RE writes
      if (re_wr_valid && re_wr_ready) begin
        if (write_index >= writes.size()) begin
          fail("unexpected RE write");
        end else if ({re_wr_bank, re_wr_row, re_wr_data} !== writes[write_index]) begin
          fail($sformatf("RE write %0d: bank %0d row %0d data %032x, expected bank %0d row %0d data %032x",
                         write_index, re_wr_bank, re_wr_row, re_wr_data, writes[write_index][137:136],
                         writes[write_index][135:128], writes[write_index][127:0]));
        end
        if (!claimed[re_wr_bank[1]][re_wr_row/12]) begin
          fail($sformatf("RE write to bank %0d row %0d before its PRB was claimed", re_wr_bank, re_wr_row));
        end
        if (re_wr_row % 12 == 11) begin
          prb_written++;
        end
        write_index++;
      end

      // Estimates, held under back-pressure
      if (estimate_held && (!est_valid || observed_estimate() !== held_estimate)) begin
        fail("estimate changed or withdrawn before it was taken");
      end
      estimate_held = est_valid && !est_ready;
      held_estimate = observed_estimate();
      if (est_valid && est_ready) begin
        if (estimate_index >= prb_written) begin
          fail($sformatf("estimate %0d sent before the last RE of its PRB was written", estimate_index));
        end
        if (estimate_index >= estimates.size()) begin
          fail("unexpected estimate");
        end else if (observed_estimate() !== estimates[estimate_index]) begin
          fail($sformatf("estimate %0d: seq %0d prb %0d sym %0d nf %0d bin %0d, expected nf %0d bin %0d%s",
                         estimate_index, est_seq, est_prb, est_sym, est_nf, est_bin,
                         estimates[estimate_index][545:515], estimates[estimate_index][514:512],
                         est_h !== estimates[estimate_index][511:0] ? ", pilots differ" : ""));
        end
        estimate_index++;
      end

      // Length flags
      if (len_flag_valid) begin
        if (length_index >= lengths.size()) begin
          fail("unexpected length flag");
        end else if (int'(len_flag_seq) != lengths[length_index]) begin
          fail($sformatf("length flag for seq %0d, expected %0d", len_flag_seq, lengths[length_index]));
        end
        length_index++;
      end
    end

    re_wr_ready <= stress == 0 ? 1'b1 : chance(stress == 3 ? 40 : 80);
    est_ready   <= stress == 0 ? 1'b1 : chance(stress == 3 ? 20 : 70);
  end

  function automatic bit all_done();
    return user_index == users.size() && beat_index == beats.size() && write_index == writes.size() &&
           estimate_index == estimates.size() && length_index == lengths.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int pass_cycles [2];

  task automatic run_pass(input int pass);
    int start_cycle;
    int limit;
    start_cycle = cycle;
    limit = cycle + 40 * beats.size() + 10000;
    agents_on = 1'b1;
    while (!all_done() && cycle < limit) begin
      @(posedge clk);
    end
    if (!all_done()) begin
      fail($sformatf("pass %0d timed out: users %0d/%0d beats %0d/%0d writes %0d/%0d estimates %0d/%0d",
                     pass, user_index, users.size(), beat_index, beats.size(), write_index, writes.size(),
                     estimate_index, estimates.size()));
    end
    pass_cycles[pass] = cycle - start_cycle;
    // Nothing more may come out
    repeat (50) @(posedge clk);
    agents_on = 1'b0;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/ingest/ingest.vec";
    end
    read_vectors(path);
    if (users.size() == 0 || writes.size() == 0 || estimates.size() == 0) begin
      $display("BENCH FAIL: empty vectors");
      $finish;
    end
    // Full rate: every ready and valid high, for the throughput figure
    full_rate = $test$plusargs("full_rate");
    stress = full_rate ? 0 : 1;
    clear_indices();
    repeat (4) @(posedge clk);
    #0.1 reset = 1'b0;

    run_pass(0);

    // Reset in mid-traffic: start the first user again, then cut it off
    clear_indices();
    prb_free = '1;
    agents_on = 1'b1;
    repeat (23) @(posedge clk);
    #0.1 reset = 1'b1;
    repeat (2) @(posedge clk);
    for (int count = 0; count < 6; count++) begin
      #0.1;
      if (re_tready || start_ready || re_wr_valid || claim_valid || est_valid || len_flag_valid) begin
        fail("output active in reset");
      end
      @(posedge clk);
    end

    // Second pass from a clean state, with a start offered in the first cycle after reset
    clear_indices();
    prb_free = '1;
    #0.1 reset = 1'b0;
    run_pass(1);

    $display("ingest: %0d users, %0d beats, %0d writes, %0d estimates, %0d length flags per pass",
             users.size(), beats.size(), writes.size(), estimates.size(), lengths.size());
    $display("ingest: pass cycles %0d and %0d, %0d errors", pass_cycles[0], pass_cycles[1], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
