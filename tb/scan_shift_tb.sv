// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int    CHAINS    = 8;
  localparam int    TAIL      = 128;
  localparam real   PERIOD_NS = 10.0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic             scan_clk = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional inputs stay low; in shift the flops take SI only
  pucch_demod dut (
    .clk_core    (1'b0),
    .clk_cfg     (1'b0),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .re_tdata    (128'b0),
    .re_tvalid   (1'b0),
    .re_tlast    (1'b0),
    .re_tready   (),
    .desc_tdata  (64'b0),
    .desc_tvalid (1'b0),
    .desc_tready (),
    .llr_tdata   (),
    .llr_tvalid  (),
    .llr_tlast   (),
    .llr_tready  (1'b0),
    .rpt_tdata   (),
    .rpt_tvalid  (),
    .rpt_tready  (1'b0),
    .cfg_awaddr  (12'b0),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_wdata   (32'b0),
    .cfg_wstrb   (4'b0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_bresp   (),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_araddr  (12'b0),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  int lengths [CHAINS];
  int longest;
  int cycles;
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;
  int seed;
  int length;
  logic [CHAINS-1:0] applied [$];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) longest = lengths[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = longest + TAIL;

    // Inputs change at the falling edge. The bit shifted in at rising edge t
    // leaves the last flop at edge t + length - 1, inverted once per flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $random(seed);
      applied.push_back(scan_in);
      #(PERIOD_NS / 2) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic [CHAINS-1:0] word;
        logic expected;
        first = cycle - lengths[chain] + 1;
        if (first < 0) continue;
        word = applied[first];
        expected = word[chain] ^ (lengths[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3)
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %5d: %5d bits checked, %0d wrong, %s", chain, lengths[chain],
               checked[chain], errors[chain], (errors[chain] == 0 && checked[chain] > 0) ? "pass" : "FAIL");
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed) $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else        $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
