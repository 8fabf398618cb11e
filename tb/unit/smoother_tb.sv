// =============================================================================
// smoother_tb.sv : smoother unit testbench against model vectors
// =============================================================================

`timescale 1ns / 1ps

module smoother_tb;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  est_valid = 1'b0;
  logic                  est_ready;
  logic [1:0]            est_seq = '0;
  logic                  est_slot = 1'b0;
  logic [3:0]            est_prb = '0;
  logic                  est_sym = 1'b0;
  logic                  est_last_prb = 1'b0;
  logic                  est_two_sym = 1'b0;
  logic                  est_irc = 1'b0;
  logic [3:0][3:0][31:0] est_h = '0;
  logic [30:0]           est_nf = '0;
  logic [2:0]            est_bin = '0;
  logic                  res_valid;
  logic                  res_ready = 1'b0;
  logic [1:0]            res_seq;
  logic                  res_slot;
  logic [3:0]            res_prb;
  logic                  res_sym;
  logic                  res_last_prb;
  logic                  res_two_sym;
  logic                  res_irc;
  logic [3:0][3:0][33:0] res_r;
  logic [3:0][31:0]      res_hbar;
  logic [30:0]           res_nf;
  logic [2:0]            res_bin;
  logic                  taps_wr_valid = 1'b0;
  logic [4:0]            taps_wr_row = '0;
  logic [45:0]           taps_wr_data = '0;

  smoother dut (.*);

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // {seq, slot, prb, sym, last_prb, two_sym, irc, nf, bin}
  typedef logic [2+1+4+1+1+1+1+31+3-1:0] fields_t;

  int           segment_taps[$];
  int           segment_estimates[$];
  int           segment_results[$];
  int           segment_burst[$];
  logic [4:0]   tap_rows[$];
  logic [45:0]  tap_words[$];
  fields_t      estimate_fields[$];
  logic [511:0] estimate_h[$];
  fields_t      result_fields[$];
  logic [543:0] result_r[$];
  logic [127:0] result_hbar[$];

  task automatic read_vectors(input string path);
    int file;
    string kind;
    int values [7];
    logic [30:0] noise;
    int snr_bin;
    logic [511:0] h;
    logic [543:0] r;
    logic [127:0] hbar;
    logic [45:0] word;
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
        void'($fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]));
        segment_taps.push_back(values[0]);
        segment_estimates.push_back(values[1]);
        segment_results.push_back(values[2]);
        segment_burst.push_back(values[3]);
      end else if (kind == "T") begin
        void'($fscanf(file, "%d %h", values[0], word));
        tap_rows.push_back(5'(values[0]));
        tap_words.push_back(word);
      end else if (kind == "E" || kind == "R") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d %h %d", values[0], values[1], values[2], values[3],
                      values[4], values[5], values[6], noise, snr_bin));
        if (kind == "E") begin
          void'($fscanf(file, "%h", h));
          estimate_fields.push_back({2'(values[0]), 1'(values[1]), 4'(values[2]), 1'(values[3]),
                                     1'(values[4]), 1'(values[5]), 1'(values[6]), noise, 3'(snr_bin)});
          estimate_h.push_back(h);
        end else begin
          void'($fscanf(file, "%h %h", r, hbar));
          result_fields.push_back({2'(values[0]), 1'(values[1]), 4'(values[2]), 1'(values[3]),
                                   1'(values[4]), 1'(values[5]), 1'(values[6]), noise, 3'(snr_bin)});
          result_r.push_back(r);
          result_hbar.push_back(hbar);
        end
      end else begin
        $display("BENCH FAIL: unknown record %s", kind);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  localparam int Timeout = 20000;

  int  cycle;
  int  errors;
  int  segment_index;
  int  tap_index;
  int  tap_end;
  int  estimate_index;
  int  estimate_end;
  int  result_index;
  int  result_end;
  int  gap;
  int  ready_percent = 100;
  int  idle_cycles;
  int  burst_start;
  int  burst_results;
  bit  burst;
  bit  running;
  bit  finished;
  typedef enum {Drain, Taps, Estimates} phase_t;
  phase_t phase;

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
    if (cycle % 400 == 0 && !burst) begin
      case ($urandom_range(0, 3))
        0:       ready_percent = 100;
        1:       ready_percent = 70;
        2:       ready_percent = 30;
        default: ready_percent = 5;
      endcase
    end
    res_ready <= running && (burst || chance(ready_percent));

    if (running) begin
      taps_wr_valid <= 1'b0;

      // Estimate transfers, the data held until taken
      if (est_valid && est_ready) begin
        estimate_index++;
        est_valid <= 1'b0;
        gap = (burst || chance(50)) ? 0 : $urandom_range(1, 20);
      end

      case (phase)
        Drain: begin
          // Taps are written only while the smoother is idle
          if (result_index == result_end && !est_valid) begin
            if (burst && segment_index > 0) begin
              $display("FIGURE smoother_cycles_per_prb_symbol %0.2f",
                       real'(cycle - burst_start) / real'(burst_results));
            end
            if (segment_index == segment_taps.size()) begin
              running  <= 1'b0;
              finished <= 1'b1;
            end else begin
              tap_end        = tap_index + segment_taps[segment_index];
              estimate_end   = estimate_index + segment_estimates[segment_index];
              result_end     = result_index + segment_results[segment_index];
              burst          = segment_burst[segment_index] != 0;
              burst_results  = segment_results[segment_index];
              segment_index++;
              phase          = Taps;
            end
          end
        end
        Taps: begin
          if (tap_index == tap_end) begin
            phase       = Estimates;
            burst_start = cycle;
          end else if (chance(60)) begin
            taps_wr_valid <= 1'b1;
            taps_wr_row   <= tap_rows[tap_index];
            taps_wr_data  <= tap_words[tap_index];
            tap_index++;
          end
        end
        default: begin
          if (estimate_index == estimate_end) begin
            phase = Drain;
          end else if (!est_valid || est_ready) begin
            if (gap > 0) begin
              gap--;
            end else if (estimate_index < estimate_end) begin
              {est_seq, est_slot, est_prb, est_sym, est_last_prb, est_two_sym, est_irc, est_nf, est_bin}
                <= estimate_fields[estimate_index];
              est_h     <= estimate_h[estimate_index];
              est_valid <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  fields_t      held_fields;
  logic [543:0] held_r;
  logic [127:0] held_hbar;
  bit           held;

  always @(posedge clk) begin
    if (!reset) begin
      // An offered result stays unchanged until taken
      if (held && (!res_valid || held_fields != observed_fields() || held_r != res_r || held_hbar != res_hbar)) begin
        fail("res_* changed or withdrawn before res_ready");
      end
      held        <= res_valid && !res_ready;
      held_fields <= observed_fields();
      held_r      <= res_r;
      held_hbar   <= res_hbar;

      if (res_valid && res_ready) begin
        idle_cycles = 0;
        if (result_index >= result_end) begin
          fail("unexpected result");
        end else begin
          if (observed_fields() != result_fields[result_index]) begin
            fail($sformatf("result %0d fields %h, expected %h", result_index, observed_fields(),
                           result_fields[result_index]));
          end
          for (int k = 0; k < 4; k++) begin
            for (int a = 0; a < 4; a++) begin
              if (res_r[k][a] != result_r[result_index][34 * (4 * k + a) +: 34]) begin
                fail($sformatf("result %0d prb %0d sym %0d pilot %0d antenna %0d residual %h, expected %h",
                               result_index, res_prb, res_sym, k, a, res_r[k][a],
                               result_r[result_index][34 * (4 * k + a) +: 34]));
              end
            end
          end
          if (res_hbar != result_hbar[result_index]) begin
            fail($sformatf("result %0d channel vector %h, expected %h", result_index, res_hbar,
                           result_hbar[result_index]));
          end
          result_index++;
        end
      end else begin
        idle_cycles++;
      end
      if (running && idle_cycles > Timeout) begin
        fail("no result for too long");
        running  <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  function automatic fields_t observed_fields();
    return {res_seq, res_slot, res_prb, res_sym, res_last_prb, res_two_sym, res_irc, res_nf, res_bin};
  endfunction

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
    if (segment_taps.size() == 0 || result_r.size() == 0) begin
      $display("BENCH FAIL: empty vector file");
      $finish;
    end
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    running <= 1'b1;
    wait (finished);
    repeat (20) @(posedge clk);
    if (res_valid) begin
      fail("result left over at the end");
    end
    if (result_index != result_r.size() || estimate_index != estimate_h.size()) begin
      fail($sformatf("%0d of %0d results, %0d of %0d estimates", result_index, result_r.size(),
                     estimate_index, estimate_h.size()));
    end
    $display("smoother_tb: %0d estimates, %0d results, %0d taps rows written, %0d cycles",
             estimate_index, result_index, tap_index, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
