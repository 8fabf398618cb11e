// =============================================================================
// reset_four_state_tb.v : control outputs known after reset, netlist
// =============================================================================

`timescale 1ps / 1fs

module reset_four_state_tb;

  localparam real CORE_HALF_PS      = 508.625;
  localparam      CORE_RESET_CYCLES = 16;
  localparam      RUN_CYCLES        = 200;
  localparam      PORTS             = 10;

  reg          clk_core    = 1'b0;
  reg          clk_cfg     = 1'b0;
  reg          rst_core_n  = 1'b0;
  reg          rst_cfg_n   = 1'b0;
  reg  [127:0] re_tdata    = 128'd0;
  reg          re_tvalid   = 1'b0;
  reg          re_tlast    = 1'b0;
  wire         re_tready;
  reg  [63:0]  desc_tdata  = 64'd0;
  reg          desc_tvalid = 1'b0;
  wire         desc_tready;
  wire [63:0]  llr_tdata;
  wire         llr_tvalid;
  wire         llr_tlast;
  reg          llr_tready  = 1'b1;
  wire [63:0]  rpt_tdata;
  wire         rpt_tvalid;
  reg          rpt_tready  = 1'b1;
  reg  [11:0]  cfg_awaddr  = 12'd0;
  reg          cfg_awvalid = 1'b0;
  wire         cfg_awready;
  reg  [31:0]  cfg_wdata   = 32'd0;
  reg  [3:0]   cfg_wstrb   = 4'd0;
  reg          cfg_wvalid  = 1'b0;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  reg          cfg_bready  = 1'b1;
  reg  [11:0]  cfg_araddr  = 12'd0;
  reg          cfg_arvalid = 1'b0;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  reg          cfg_rready  = 1'b1;
  reg          scan_clk    = 1'b0;
  reg          test_mode   = 1'b0;
  reg          scan_en     = 1'b0;
  reg  [7:0]   scan_in     = 8'd0;
  wire [7:0]   scan_out;

  pucch_demod dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .re_tdata    (re_tdata),
    .re_tvalid   (re_tvalid),
    .re_tlast    (re_tlast),
    .re_tready   (re_tready),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .llr_tdata   (llr_tdata),
    .llr_tvalid  (llr_tvalid),
    .llr_tlast   (llr_tlast),
    .llr_tready  (llr_tready),
    .rpt_tdata   (rpt_tdata),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (rpt_tready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Data outputs (llr_tdata, rpt_tdata, cfg_rdata, cfg_bresp, cfg_rresp and
  // scan_out) are qualified by a valid or by scan_en and may stay unknown.
  wire [PORTS-1:0] control = {re_tready, desc_tready, llr_tvalid, llr_tlast, rpt_tvalid,
                              cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid};

  reg [8*12-1:0] name [0:PORTS-1];

  initial begin
    name[9] = "re_tready";
    name[8] = "desc_tready";
    name[7] = "llr_tvalid";
    name[6] = "llr_tlast";
    name[5] = "rpt_tvalid";
    name[4] = "cfg_awready";
    name[3] = "cfg_wready";
    name[2] = "cfg_bvalid";
    name[1] = "cfg_arready";
    name[0] = "cfg_rvalid";
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one process, so that every clk_cfg rising edge falls
  // in the same time step as a clk_core rising edge, as they do in the system.
  initial begin
    forever begin
      #(CORE_HALF_PS);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(CORE_HALF_PS);
      clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and samples
  // ---------------------------------------------------------------------------

  integer cycle;
  integer port;
  integer unknown [0:PORTS-1];
  integer first_known [0:PORTS-1];
  reg     unknown_at_start [0:PORTS-1];
  integer failures;

  initial begin
    for (port = 0; port < PORTS; port = port + 1) begin
      unknown[port] = 0;
      first_known[port] = -1;
    end
    failures = 0;

    // 16 clk_core edges with both resets low hold rst_cfg_n for 8 clk_cfg edges
    for (cycle = 0; cycle < CORE_RESET_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (port = 0; port < PORTS; port = port + 1) begin
        if (cycle == 0) unknown_at_start[port] = (control[port] !== 1'b0 && control[port] !== 1'b1);
        if (first_known[port] < 0 && (control[port] === 1'b0 || control[port] === 1'b1)) first_known[port] = cycle;
      end
    end
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;

    for (cycle = CORE_RESET_CYCLES; cycle < CORE_RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (port = 0; port < PORTS; port = port + 1) begin
        if (control[port] !== 1'b0 && control[port] !== 1'b1) begin
          unknown[port] = unknown[port] + 1;
        end else if (first_known[port] < 0) begin
          first_known[port] = cycle;
        end
      end
    end

    $display("%-12s %-8s %-11s %-16s %s", "Port", "Cycle 0", "Known from", "Unknown samples", "Result");
    for (port = PORTS - 1; port >= 0; port = port - 1) begin
      $display("%-12s %-8s %-11d %-16d %s", name[port], unknown_at_start[port] ? "unknown" : "known",
               first_known[port], unknown[port], unknown[port] == 0 ? "pass" : "FAIL");
      if (unknown[port] != 0) failures = failures + 1;
    end
    $display("%0d clk_core cycles sampled after release, resets held %0d clk_core and %0d clk_cfg cycles",
             RUN_CYCLES, CORE_RESET_CYCLES, CORE_RESET_CYCLES / 2);
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
