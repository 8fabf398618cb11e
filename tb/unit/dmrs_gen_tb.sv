// =============================================================================
// dmrs_gen_tb.sv : dmrs_gen unit testbench against reference vectors
// =============================================================================

`timescale 1ns / 1ps

module dmrs_gen_tb;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            load = 1'b0;
  logic [5:0]      slot_num = '0;
  logic [3:0]      first_sym = '0;
  logic [15:0]     scr_id = '0;
  logic [8:0]      start_prb = '0;
  logic [1:0]      advance = '0;
  logic [1:0]      bits_valid;
  logic [1:0][7:0] bits;

  dmrs_gen dut (.*);

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  int case_slot[$];
  int case_first[$];
  int case_scr[$];
  int case_prb[$];
  int case_count[$];
  logic [1:0][7:0] expected[$];

  task automatic read_vectors(input string path);
    int file;
    int total;
    int fields [5];
    logic [7:0] byte0;
    logic [7:0] byte1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%d", total));
    for (int index = 0; index < total; index++) begin
      void'($fscanf(file, "%d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4]));
      case_slot.push_back(fields[0]);
      case_first.push_back(fields[1]);
      case_scr.push_back(fields[2]);
      case_prb.push_back(fields[3]);
      case_count.push_back(fields[4]);
      for (int prb = 0; prb < fields[4]; prb++) begin
        void'($fscanf(file, "%h %h", byte0, byte1));
        expected.push_back({byte1, byte0});
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int max_latency = 0;

  initial begin
    string path;
    int base;
    bit early_load;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/ingest/dmrs_gen.vec";
    end
    early_load = $test$plusargs("early_load");
    read_vectors(path);
    if (case_count.size() == 0) begin
      $display("BENCH FAIL: no vectors");
      $finish;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    base = 0;

    for (int index = 0; index < case_count.size(); index++) begin
      int pointer [2];
      bit checked [2];
      int latency;
      repeat ($urandom_range(0, 2)) @(negedge clk);
      load      = 1'b1;
      slot_num  = 6'(case_slot[index]);
      first_sym = 4'(case_first[index]);
      scr_id    = 16'(case_scr[index]);
      start_prb = 9'(case_prb[index]);
      @(negedge clk);
      load = 1'b0;
      if (early_load && index == 3) begin
        load = 1'b1;
        @(negedge clk);
        load = 1'b0;
      end
      pointer = '{0, 0};
      checked = '{0, 0};
      latency = 1;
      while (pointer[0] < case_count[index] || pointer[1] < case_count[index]) begin
        advance = '0;
        for (int sym = 0; sym < 2; sym++) begin
          if (bits_valid[sym] && pointer[sym] < case_count[index] && !checked[sym]) begin
            checks++;
            if (bits[sym] !== expected[base+pointer[sym]][sym]) begin
              errors++;
              if (errors < 10) begin
                $display("ERROR case %0d symbol %0d PRB %0d: got %02x, expected %02x", index, sym,
                         pointer[sym], bits[sym], expected[base+pointer[sym]][sym]);
              end
            end
            checked[sym] = 1'b1;
          end
          if (checked[sym] && $urandom_range(0, 2) != 0) begin
            advance[sym] = 1'b1;
            pointer[sym]++;
            checked[sym] = 1'b0;
          end
        end
        if (!bits_valid[0]) begin
          latency++;
        end
        if (latency > 40) begin
          $display("BENCH FAIL: case %0d never became valid", index);
          $finish;
        end
        @(negedge clk);
      end
      advance = '0;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      base += case_count[index];
    end

    $display("dmrs_gen: %0d cases, %0d PRB checks, %0d errors, load to symbol 0 valid %0d cycles",
             case_count.size(), checks, errors, max_latency);
    if (errors == 0 && checks == expected.size() * 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
