// =============================================================================
// cov_accum_tb.sv : cov_accum unit testbench against model vectors
// =============================================================================

`timescale 1ns / 1ps

module cov_accum_tb;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic [31:0][15:0]     cfg_res_gain = '0;
  logic                  res_valid = 1'b0;
  logic                  res_ready;
  logic [1:0]            res_seq = '0;
  logic                  res_slot = 1'b0;
  logic [3:0]            res_prb = '0;
  logic                  res_sym = 1'b0;
  logic                  res_last_prb = 1'b0;
  logic                  res_two_sym = 1'b0;
  logic                  res_irc = 1'b0;
  logic [3:0][3:0][33:0] res_r = '0;
  logic [3:0][31:0]      res_hbar = '0;
  logic [30:0]           res_nf = '0;
  logic [2:0]            res_bin = '0;
  logic                  cw_valid;
  logic [5:0]            cw_row;
  logic [7:0]            cw_bank_mask;
  logic [511:0]          cw_data;
  logic                  ar_valid;
  logic [5:0]            ar_row;
  logic                  ar_ready = 1'b1;
  logic [511:0]          rd_data = '0;
  logic                  ar_data_valid = 1'b0;
  logic                  pr_valid;
  logic                  pr_ready = 1'b0;
  logic [1:0]            pr_seq;
  logic                  pr_slot;
  logic [3:0]            pr_prb;
  logic                  pr_two_sym;
  logic                  pr_last;

  cov_accum dut (.*);

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // {seq, slot, prb, sym, last_prb, two_sym, irc, nf, bin}
  typedef logic [2+1+4+1+1+1+1+31+3-1:0] fields_t;
  // {seq, slot, prb, two_sym, last}
  typedef logic [8:0] handoff_t;

  typedef struct {
    int inputs;
    int cov_writes;
    int chan_writes;
    int handoffs;
    int burst;
    logic [31:0][15:0] gains;
  } segment_t;

  segment_t     segments[$];
  fields_t      input_fields[$];
  logic [543:0] input_r[$];
  logic [127:0] input_hbar[$];
  logic [5:0]   cov_rows[$];
  logic [511:0] cov_words[$];
  logic [5:0]   chan_rows[$];
  logic [7:0]   chan_masks[$];
  logic [511:0] chan_words[$];
  handoff_t     handoffs[$];
  int           handoff_cov[$];
  int           handoff_chan[$];

  task automatic read_vectors(input string path);
    int file;
    string kind;
    int values [7];
    logic [30:0] noise;
    int snr_bin;
    logic [543:0] r;
    logic [127:0] hbar;
    logic [511:0] word;
    segment_t segment;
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
      end else if (kind == "S") begin
        void'($fscanf(file, "%d %d %d %d %d", segment.inputs, segment.cov_writes, segment.chan_writes,
                      segment.handoffs, segment.burst));
      end else if (kind == "C") begin
        for (int row = 0; row < 32; row++) begin
          void'($fscanf(file, "%d", values[0]));
          segment.gains[row] = 16'(values[0]);
        end
        segments.push_back(segment);
      end else if (kind == "I") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d %h %d %h %h", values[0], values[1], values[2], values[3],
                      values[4], values[5], values[6], noise, snr_bin, r, hbar));
        input_fields.push_back({2'(values[0]), 1'(values[1]), 4'(values[2]), 1'(values[3]), 1'(values[4]),
                                1'(values[5]), 1'(values[6]), noise, 3'(snr_bin)});
        input_r.push_back(r);
        input_hbar.push_back(hbar);
      end else if (kind == "W") begin
        void'($fscanf(file, "%d %d %h", values[0], values[1], word));
        if (values[0] >= 32) begin
          chan_rows.push_back(6'(values[0]));
          chan_masks.push_back(8'(values[1]));
          chan_words.push_back(word);
        end else begin
          cov_rows.push_back(6'(values[0]));
          cov_words.push_back(word);
        end
      end else if (kind == "P") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                      values[5], values[6]));
        handoffs.push_back({2'(values[0]), 1'(values[1]), 4'(values[2]), 1'(values[3]), 1'(values[4])});
        handoff_cov.push_back(values[5]);
        handoff_chan.push_back(values[6]);
      end else begin
        $display("BENCH FAIL: unknown record %s", kind);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Covariance store
  // ---------------------------------------------------------------------------
  // Rows start as noise, so a read of a row before its write shows. A read
  // of a row written in the same cycle returns the old word. The solver's
  // reads take the port in pairs and put their own data on rd_data.

  logic [511:0] memory [64];
  logic [511:0] read_stage;
  logic         read_stage_valid;
  int           solver_hold;
  int           stall_percent = 0;

  function automatic logic [511:0] noise_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32 * i +: 32] = $urandom();
    end
    return word;
  endfunction

  initial begin
    for (int row = 0; row < 64; row++) begin
      memory[row] = noise_word();
    end
  end

  always @(posedge clk) begin
    if (ar_valid && ar_ready) begin
      read_stage       <= memory[ar_row];
      read_stage_valid <= 1'b1;
    end else begin
      read_stage       <= noise_word();
      read_stage_valid <= 1'b0;
    end
    rd_data       <= read_stage;
    ar_data_valid <= read_stage_valid && !reset;

    if (cw_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (cw_bank_mask[b]) begin
          memory[cw_row][64 * b +: 64] = cw_data[64 * b +: 64];
        end
      end
    end

    if (solver_hold > 0) begin
      solver_hold--;
    end else if ($urandom_range(0, 99) < stall_percent) begin
      solver_hold = (stall_percent > 40) ? $urandom_range(2, 12) : 2;
    end
    ar_ready <= solver_hold == 0;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  localparam int Timeout = 20000;

  int  cycle;
  int  errors;
  int  segment_index;
  int  input_index;
  int  input_end;
  int  cov_index;
  int  chan_index;
  int  handoff_index;
  int  handoff_end;
  int  gap;
  int  pr_percent = 100;
  int  window_end;
  bit  sparse;
  int  idle_cycles;
  int  burst_start;
  int  burst_inputs;
  int  queued;
  int  queued_most;
  int  final_writes;
  bit  burst;
  bit  running;
  bit  finished;
  bit  feeding;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle >= window_end && !burst) begin
      window_end = cycle + $urandom_range(200, 1200);
      case ($urandom_range(0, 4))
        0:       pr_percent = 100;
        1:       pr_percent = 50;
        2:       pr_percent = 10;
        default: pr_percent = 0;
      endcase
      stall_percent = $urandom_range(0, 3) == 0 ? 60 : $urandom_range(0, 10);
      // Sparse inputs find the unit idle, at any step of its tail
      sparse        = $urandom_range(0, 2) == 0;
    end
    if (burst) begin
      stall_percent = 0;
    end
    pr_ready <= running && (burst || chance(pr_percent));

    if (running) begin
      if (res_valid && res_ready) begin
        input_index++;
        res_valid <= 1'b0;
        if (burst) begin
          gap = 0;
        end else if (sparse) begin
          gap = $urandom_range(0, 40);
        end else begin
          gap = chance(50) ? 0 : $urandom_range(1, 16);
        end
      end

      if (!feeding) begin
        // Gains change only while the unit is idle
        if (handoff_index == handoff_end && !res_valid) begin
          if (burst && segment_index > 0) begin
            $display("FIGURE cov_accum_cycles_per_prb_symbol %0.2f",
                     real'(cycle - burst_start) / real'(burst_inputs));
          end
          if (segment_index == segments.size()) begin
            running  <= 1'b0;
            finished <= 1'b1;
          end else begin
            cfg_res_gain  <= segments[segment_index].gains;
            input_end      = input_index + segments[segment_index].inputs;
            handoff_end    = handoff_index + segments[segment_index].handoffs;
            burst          = segments[segment_index].burst != 0;
            burst_inputs   = segments[segment_index].inputs;
            burst_start    = cycle;
            segment_index++;
            feeding        = 1'b1;
          end
        end
      end else if (input_index == input_end) begin
        feeding = 1'b0;
      end else if (!res_valid || res_ready) begin
        if (gap > 0) begin
          gap--;
        end else if (input_index < input_end) begin
          {res_seq, res_slot, res_prb, res_sym, res_last_prb, res_two_sym, res_irc, res_nf, res_bin}
            <= input_fields[input_index];
          res_r     <= input_r[input_index];
          res_hbar  <= input_hbar[input_index];
          res_valid <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  function automatic logic [511:0] bank_mask(input logic [7:0] mask);
    logic [511:0] bits;
    for (int b = 0; b < 8; b++) begin
      bits[64 * b +: 64] = {64{mask[b]}};
    end
    return bits;
  endfunction

  handoff_t     held_handoff;
  bit           held;

  always @(posedge clk) begin
    if (!reset) begin
      // An offered PRB stays unchanged until taken
      if (held && (!pr_valid || held_handoff != {pr_seq, pr_slot, pr_prb, pr_two_sym, pr_last})) begin
        fail("pr_* changed or withdrawn before pr_ready");
      end
      held         <= pr_valid && !pr_ready;
      held_handoff <= {pr_seq, pr_slot, pr_prb, pr_two_sym, pr_last};

      // Hand-off only a cycle after the PRB's last row writes
      if (pr_valid) begin
        if (handoff_index >= handoffs.size()) begin
          fail("unexpected PRB hand-off");
        end else if (cov_index <= handoff_cov[handoff_index] || chan_index <= handoff_chan[handoff_index]) begin
          fail($sformatf("PRB %0d offered before its rows were written", handoff_index));
        end
      end
      if (pr_valid && pr_ready && handoff_index < handoffs.size()) begin
        if ({pr_seq, pr_slot, pr_prb, pr_two_sym, pr_last} != handoffs[handoff_index]) begin
          fail($sformatf("hand-off %0d is %h, expected %h", handoff_index,
                         {pr_seq, pr_slot, pr_prb, pr_two_sym, pr_last}, handoffs[handoff_index]));
        end
        handoff_index++;
        queued--;
      end

      // Row writes, covariance and channel rows each in order
      if (cw_valid) begin
        idle_cycles = 0;
        if (cw_row[5]) begin
          if (chan_index >= chan_rows.size()) begin
            fail("unexpected channel row write");
          end else begin
            if (cw_row != chan_rows[chan_index] || cw_bank_mask != chan_masks[chan_index]
                || (cw_data & bank_mask(cw_bank_mask)) != chan_words[chan_index]) begin
              fail($sformatf("channel write %0d row %0d mask %h data %h, expected row %0d mask %h data %h",
                             chan_index, cw_row, cw_bank_mask, cw_data & bank_mask(cw_bank_mask),
                             chan_rows[chan_index], chan_masks[chan_index], chan_words[chan_index]));
            end
            chan_index++;
          end
        end else begin
          if (cov_index >= cov_rows.size()) begin
            fail("unexpected covariance row write");
          end else begin
            if (cw_row != cov_rows[cov_index] || cw_bank_mask != 8'hff || cw_data != cov_words[cov_index]) begin
              fail($sformatf("covariance write %0d row %0d mask %h", cov_index, cw_row, cw_bank_mask));
              for (int t = 0; t < 16; t++) begin
                if (cw_data[32 * t +: 32] != cov_words[cov_index][32 * t +: 32]) begin
                  $display("  term %0d: %h, expected %h", t, cw_data[32 * t +: 32],
                           cov_words[cov_index][32 * t +: 32]);
                end
              end
            end
            if (handoff_cov.size() > final_writes && handoff_cov[final_writes] == cov_index) begin
              final_writes++;
              queued++;
            end
            cov_index++;
          end
        end
      end else begin
        idle_cycles++;
      end
      if (queued > queued_most) begin
        queued_most = queued;
      end
      if (running && idle_cycles > Timeout) begin
        fail("no row write for too long");
        running  <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors= file");
      $finish;
    end
    read_vectors(path);
    if (segments.size() == 0 || handoffs.size() == 0) begin
      $display("BENCH FAIL: empty vector file");
      $finish;
    end
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    running <= 1'b1;
    wait (finished);
    repeat (50) @(posedge clk);
    if (pr_valid || cw_valid || ar_valid) begin
      fail("activity left over at the end");
    end
    if (input_index != input_r.size() || cov_index != cov_rows.size() || chan_index != chan_rows.size()
        || handoff_index != handoffs.size()) begin
      fail($sformatf("%0d of %0d inputs, %0d of %0d covariance writes, %0d of %0d channel writes, %0d of %0d PRBs",
                     input_index, input_r.size(), cov_index, cov_rows.size(), chan_index, chan_rows.size(),
                     handoff_index, handoffs.size()));
    end
    $display("cov_accum_tb: %0d inputs, %0d row writes, %0d PRBs, at most %0d PRBs waiting, %0d cycles",
             input_index, cov_index + chan_index, handoff_index, queued_most, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
