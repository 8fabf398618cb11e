// =============================================================================
// solver_rsqrt_tb.sv : pivot unit against the model table
// =============================================================================

module solver_rsqrt_tb;

  localparam int LATENCY = 6;
  localparam int MAX_ROWS = 32768;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               start = 1'b0;
  logic signed [17:0] pivot = '0;
  logic        [17:0] floor = '0;
  logic               done;
  logic        [17:0] mantissa;
  logic        [3:0]  shift;
  logic               clamped;

  logic [17:0] pivot_in [MAX_ROWS];
  logic [17:0] floor_in [MAX_ROWS];
  logic [17:0] mantissa_out [MAX_ROWS];
  logic [3:0]  shift_out [MAX_ROWS];
  logic        clamped_out [MAX_ROWS];
  int          rows = 0;
  int          checked = 0;
  int          errors = 0;
  int          issued = 0;

  always #5 clk = ~clk;

  solver_rsqrt dut (
    .clk      (clk),
    .reset    (reset),
    .start    (start),
    .pivot    (pivot),
    .floor    (floor),
    .done     (done),
    .mantissa (mantissa),
    .shift    (shift),
    .clamped  (clamped)
  );

  // Vectors
  initial begin
    int file;
    int fields;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "rsqrt_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("no vector file %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (!$feof(file) && rows < MAX_ROWS) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", pivot_in[rows], floor_in[rows], mantissa_out[rows],
                       shift_out[rows], clamped_out[rows]);
      if (fields == 5) begin
        rows++;
      end
    end
    $fclose(file);
  end

  // Stimulus, one pivot per cycle
  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int row = 0; row < rows; row++) begin
      start <= 1'b1;
      pivot <= pivot_in[row];
      floor <= floor_in[row];
      issued++;
      @(posedge clk);
    end
    start <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    if (rows == 0 || checked != rows || errors != 0) begin
      $display("checked %0d of %0d rows, %0d errors", checked, rows, errors);
      $display("BENCH FAIL");
    end else begin
      $display("checked %0d rows", checked);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Check
  always @(posedge clk) begin
    if (done) begin
      if (mantissa !== mantissa_out[checked] || shift !== shift_out[checked] || clamped !== clamped_out[checked]) begin
        if (errors < 10) begin
          $display("row %0d pivot %0d floor %0d: got %0d %0d %0d, expected %0d %0d %0d", checked,
                   $signed(pivot_in[checked]), floor_in[checked], mantissa, shift, clamped,
                   mantissa_out[checked], shift_out[checked], clamped_out[checked]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
