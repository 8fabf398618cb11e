// =============================================================================
// solver_tb.sv : solver against the model, every output bit
// =============================================================================

module solver_tb;

  localparam int MaxRows = 2048;
  localparam int Limit = 72;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic [17:0]           cfg_pivot_floor = '0;
  logic                  pr_valid = 1'b0;
  logic                  pr_ready;
  logic [1:0]            pr_seq = '0;
  logic                  pr_slot = 1'b0;
  logic [3:0]            pr_prb = '0;
  logic                  pr_two_sym = 1'b0;
  logic                  pr_last = 1'b0;
  logic                  sr_valid;
  logic [5:0]            sr_row;
  logic                  sr_data_valid;
  logic [511:0]          rd_data;
  logic                  w_valid;
  logic [1:0]            w_seq;
  logic                  w_slot;
  logic [3:0]            w_prb;
  logic                  w_two_sym;
  logic                  w_last;
  logic                  w_clamped;
  logic [1:0][3:0][31:0] w_weight;
  logic [1:0][5:0]       w_shift;
  logic [1:0][15:0]      w_sinr;
  logic                  w_credit = 1'b0;

  // Vectors
  logic [17:0]           floor_in [MaxRows];
  logic                  two_sym_in [MaxRows];
  logic [15:0][31:0]     terms_in [MaxRows];
  logic [1:0][3:0][31:0] channel_in [MaxRows];
  logic [1:0][3:0][31:0] weight_out [MaxRows];
  logic [1:0][5:0]       shift_out [MaxRows];
  logic [1:0][15:0]      sinr_out [MaxRows];
  logic                  clamped_out [MaxRows];
  logic [1:0]            seq_sent [MaxRows];
  logic                  slot_sent [MaxRows];
  logic [3:0]            prb_sent [MaxRows];
  logic                  last_sent [MaxRows];

  logic [63:0][511:0]    memory;
  logic [511:0]          read_pipe [2];
  logic [1:0]            read_valid = '0;
  logic [1:0]            solver_pipe = '0;

  int rows = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int latency = -1;
  int latency_start = 0;
  int read_count = 0;
  int cycle_count = 0;
  int credit_due [$];
  logic [5:0] first_row;

  always #5 clk = ~clk;

  solver dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .cfg_pivot_floor (cfg_pivot_floor),
    .pr_valid        (pr_valid),
    .pr_ready        (pr_ready),
    .pr_seq          (pr_seq),
    .pr_slot         (pr_slot),
    .pr_prb          (pr_prb),
    .pr_two_sym      (pr_two_sym),
    .pr_last         (pr_last),
    .sr_valid        (sr_valid),
    .sr_row          (sr_row),
    .sr_data_valid   (sr_data_valid),
    .rd_data         (rd_data),
    .w_valid         (w_valid),
    .w_seq           (w_seq),
    .w_slot          (w_slot),
    .w_prb           (w_prb),
    .w_two_sym       (w_two_sym),
    .w_last          (w_last),
    .w_clamped       (w_clamped),
    .w_weight        (w_weight),
    .w_shift         (w_shift),
    .w_sinr          (w_sinr),
    .w_credit        (w_credit)
  );

  // ---------------------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------------------

  initial begin
    int file;
    int fields;
    string path;
    logic [31:0] word;
    logic [17:0] floor_value;
    logic        two_sym_value;
    logic [7:0]  shift_value;
    logic [15:0] sinr_value;
    logic        clamp_value;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "solver_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("no vector file %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (!$feof(file) && rows < MaxRows) begin
      fields = $fscanf(file, "%h %h", floor_value, two_sym_value);
      if (fields != 2) begin
        break;
      end
      floor_in[rows] = floor_value;
      two_sym_in[rows] = two_sym_value;
      for (int term = 0; term < 16; term++) begin
        fields += $fscanf(file, "%h", word);
        terms_in[rows][term] = word;
      end
      for (int index = 0; index < 8; index++) begin
        fields += $fscanf(file, "%h", word);
        channel_in[rows][index / 4][index % 4] = word;
      end
      for (int index = 0; index < 8; index++) begin
        fields += $fscanf(file, "%h", word);
        weight_out[rows][index / 4][index % 4] = word;
      end
      for (int symbol = 0; symbol < 2; symbol++) begin
        fields += $fscanf(file, "%h", shift_value);
        shift_out[rows][symbol] = shift_value[5:0];
      end
      for (int symbol = 0; symbol < 2; symbol++) begin
        fields += $fscanf(file, "%h", sinr_value);
        sinr_out[rows][symbol] = sinr_value;
      end
      fields += $fscanf(file, "%h\n", clamp_value);
      clamped_out[rows] = clamp_value;
      if (fields != 39) begin
        $display("row %0d: %0d fields", rows, fields);
        $display("BENCH FAIL");
        $finish;
      end
      rows++;
    end
    if (!$feof(file)) begin
      $display("more than %0d rows in %s", MaxRows, path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    if (rows == 0) begin
      $display("no rows in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Covariance store: 64 rows, two-cycle read, shared bus
  // ---------------------------------------------------------------------------

  // Other reads fill the bus with noise, so only sr_data_valid cycles hold solver data
  always @(posedge clk) begin
    logic other;
    other = !sr_valid && ($urandom_range(0, 2) != 0);
    read_valid <= {read_valid[0], sr_valid || other};
    solver_pipe <= {solver_pipe[0], sr_valid};
    read_pipe[0] <= sr_valid ? memory[sr_row] : {16{$urandom()}};
    read_pipe[1] <= read_pipe[0];
  end

  always_comb begin
    sr_data_valid = solver_pipe[1];
    rd_data = read_valid[1] ? read_pipe[1] : {16{32'hdeadbeef}};
  end

  // ---------------------------------------------------------------------------
  // PRB ready source
  // ---------------------------------------------------------------------------

  task automatic load_rows(input int row, input logic slot, input logic [3:0] prb);
    logic [511:0] channel_row;
    memory[{1'b0, slot, prb}] = terms_in[row];
    for (int bank = 0; bank < 8; bank++) begin
      channel_row[64 * bank +: 64] = {$urandom(), channel_in[row][bank / 4][bank % 4]};
    end
    memory[{1'b1, slot, prb}] = channel_row;
  endtask

  initial begin
    repeat (20) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    while (sent < rows) begin
      logic slot;
      logic [3:0] prb;
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 90)) @(posedge clk);
      end
      slot = 1'($urandom());
      prb = 4'($urandom());
      load_rows(sent, slot, prb);
      seq_sent[sent] = 2'(sent);
      slot_sent[sent] = slot;
      prb_sent[sent] = prb;
      last_sent[sent] = 1'($urandom());
      // drive between edges, so that pr_ready is read where the solver samples it
      @(negedge clk);
      pr_valid = 1'b1;
      pr_seq = 2'(sent);
      pr_slot = slot;
      pr_prb = prb;
      pr_two_sym = two_sym_in[sent];
      pr_last = last_sent[sent];
      while (!pr_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      @(negedge clk);
      cfg_pivot_floor = floor_in[sent];
      pr_valid = 1'b0;
      pr_seq = 'x;
      pr_slot = 'x;
      pr_prb = 'x;
      pr_two_sym = 'x;
      pr_last = 'x;
      sent++;
      // rows of the next PRB are written only after this one's reads
      repeat (6) @(posedge clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Combiner side: credits come back after a random delay
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    w_credit <= 1'b0;
    if (w_valid) begin
      credit_due.push_back(cycle_count + int'($urandom_range(1, 150)));
      credit_due.sort();
    end
    if (credit_due.size() != 0 && credit_due[0] <= cycle_count) begin
      void'(credit_due.pop_front());
      w_credit <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    // reads: covariance row, channel row, covariance row three times
    if (!reset && sr_valid) begin
      if (read_count == 0 || read_count == 5) begin
        read_count = 0;
        latency_start = cycle_count;
        first_row = sr_row;
        if (sr_row != {1'b0, slot_sent[checked], prb_sent[checked]}) begin
          $display("PRB %0d: covariance row %0d", checked, sr_row);
          errors++;
        end
      end else if (sr_row != {read_count == 1, first_row[4:0]} || cycle_count != latency_start + read_count) begin
        $display("PRB %0d: read %0d of row %0d in cycle %0d, after row %0d", checked, read_count, sr_row,
                 cycle_count - latency_start, first_row);
        errors++;
      end
      read_count++;
    end else if (!reset && read_count != 0 && read_count != 5) begin
      $display("PRB %0d: %0d reads, expected 5", checked, read_count);
      errors++;
      read_count = 0;
    end
    if (!reset && w_valid) begin
      logic bad;
      if (latency < 0) begin
        latency = cycle_count - latency_start;
      end else if (latency != cycle_count - latency_start) begin
        $display("PRB %0d: latency %0d, earlier %0d", checked, cycle_count - latency_start, latency);
        errors++;
      end
      bad = (w_seq !== seq_sent[checked]) || (w_slot !== slot_sent[checked]) || (w_prb !== prb_sent[checked])
            || (w_two_sym !== two_sym_in[checked]) || (w_last !== last_sent[checked])
            || (w_clamped !== clamped_out[checked]);
      for (int symbol = 0; symbol < 2; symbol++) begin
        bad = bad || (w_weight[symbol] !== weight_out[checked][symbol]) || (w_shift[symbol] !== shift_out[checked][symbol])
              || (w_sinr[symbol] !== sinr_out[checked][symbol]);
      end
      if (bad) begin
        if (errors < 10) begin
          $display("PRB %0d mismatch", checked);
          for (int symbol = 0; symbol < 2; symbol++) begin
            $display("  symbol %0d got %h q %0d sinr %h, expected %h q %0d sinr %h", symbol, w_weight[symbol],
                     w_shift[symbol], w_sinr[symbol], weight_out[checked][symbol], shift_out[checked][symbol],
                     sinr_out[checked][symbol]);
          end
          $display("  fields got %0d %0d %0d %0d %0d clamped %0d, expected %0d %0d %0d %0d %0d clamped %0d",
                   w_seq, w_slot, w_prb, w_two_sym, w_last, w_clamped, seq_sent[checked], slot_sent[checked],
                   prb_sent[checked], two_sym_in[checked], last_sent[checked], clamped_out[checked]);
        end
        errors++;
      end
      checked++;
    end
    if (!reset) begin
      if (!w_valid && (w_clamped !== 1'b0)) begin
        $display("w_clamped high outside w_valid");
        errors++;
      end
      if (w_valid === 1'bx || sr_valid === 1'bx || pr_ready === 1'bx) begin
        $display("control output unknown");
        errors++;
      end
    end
  end

  initial begin
    int timeout;
    wait (rows > 0);
    timeout = 0;
    while (checked < rows && timeout < 400 * rows + 1000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (200) @(posedge clk);
    if (latency > Limit) begin
      $display("latency %0d above %0d", latency, Limit);
      errors++;
    end
    $display("FIGURE solver_latency %0d", latency);
    $display("checked %0d of %0d PRBs, %0d errors", checked, rows, errors);
    if (rows == 0 || checked != rows || errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
