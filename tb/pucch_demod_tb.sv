// =============================================================================
// pucch_demod_tb.sv : top-level self-checking testbench
// =============================================================================

`timescale 1ns / 1ps

module pucch_demod_tb;

  // ===========================================================================
  // Limits and register map
  // ===========================================================================

  localparam int MAX_CFG  = 128;
  localparam int MAX_DESC = 64;
  localparam int MAX_RE   = 8192;
  localparam int MAX_LLR  = 4096;
  localparam int MAX_RPT  = 64;

  localparam int     CORE_RESET_CYCLES = 16;
  localparam int     CFG_RESET_CYCLES  = 8;
  localparam longint IDLE_LIMIT        = 20000;
  localparam longint CYCLE_LIMIT       = 3000000;
  localparam int     ERROR_LIMIT       = 10;

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_TAPS_LOADED = 12'h008;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h00C;
  localparam logic [11:0] ADDR_TAPS_LOW    = 12'h010;
  localparam logic [11:0] ADDR_LLR_SCALE   = 12'h080;
  localparam logic [11:0] ADDR_TAPS        = 12'h100;
  localparam logic [11:0] ADDR_RES_GAIN    = 12'h180;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_LOST   = -1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;

  logic [127:0] re_tdata = '0;
  logic         re_tvalid = 1'b0;
  logic         re_tlast = 1'b0;
  logic         re_tready;

  logic [63:0]  desc_tdata = '0;
  logic         desc_tvalid = 1'b0;
  logic         desc_tready;

  logic [63:0]  llr_tdata;
  logic         llr_tvalid;
  logic         llr_tlast;
  logic         llr_tready = 1'b0;

  logic [63:0]  rpt_tdata;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;

  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;

  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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

  // ===========================================================================
  // Options and errors
  // ===========================================================================

  string       test_name = "basic";
  string       case_root = "tests/cases";
  real         period_ns = 1.01725;
  int unsigned seed = 1;
  int          error_count = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL: %s (at %0t ps)", message, $realtime);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", error_count, test_name);
      $finish;
    end
  endfunction

  // Two generators, so that the core side and the sequencer draw independent streams
  int unsigned core_random_state = 32'h1234_5678;
  int unsigned sequence_random_state = 32'h8765_4321;

  function automatic int unsigned core_random();
    core_random_state = core_random_state ^ (core_random_state << 13);
    core_random_state = core_random_state ^ (core_random_state >> 17);
    core_random_state = core_random_state ^ (core_random_state << 5);
    return core_random_state;
  endfunction

  function automatic int unsigned sequence_random();
    sequence_random_state = sequence_random_state ^ (sequence_random_state << 13);
    sequence_random_state = sequence_random_state ^ (sequence_random_state >> 17);
    sequence_random_state = sequence_random_state ^ (sequence_random_state << 5);
    return sequence_random_state;
  endfunction

  function automatic int sequence_range(input int low, input int high);
    return low + int'(sequence_random() % (high - low + 1));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_cfg rises with every second clk_core edge
  real drive_skew = 0.1;

  initial begin
    real half_period;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    drive_skew = period_ns / 8.0;
    forever begin
      #(half_period);
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(half_period);
      clk_core = 1'b0;
      #(half_period);
      clk_core = 1'b1;
      #(half_period);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
  end

  // ===========================================================================
  // Case memories
  // ===========================================================================

  // One spare bit above each word marks entries that no file line filled
  logic [32:0]  count_memory [0:4];
  logic [44:0]  cfg_memory [0:MAX_CFG];
  logic [44:0]  cfg_other_memory [0:MAX_CFG];
  logic [64:0]  desc_memory [0:MAX_DESC];
  logic [129:0] re_memory [0:MAX_RE];
  logic [65:0]  llr_memory [0:MAX_LLR];
  logic [64:0]  rpt_memory [0:MAX_RPT];

  int cfg_count = 0;
  int cfg_other_count = 0;
  int desc_count = 0;
  int re_count = 0;
  int llr_count = 0;
  int rpt_count = 0;

  // LLR words that must have been accepted before report j may be offered
  int llr_before_report [0:MAX_RPT];
  int prb_symbols = 0;

  function automatic string case_file(input string name, input string file);
    return $sformatf("%s/%s/%s", case_root, name, file);
  endfunction

  task automatic read_counts(input string name, output int counts [5]);
    for (int i = 0; i < 5; i++) begin
      count_memory[i] = {1'b1, 32'h0};
    end
    $readmemh(case_file(name, "counts.hex"), count_memory);
    for (int i = 0; i < 5; i++) begin
      if (count_memory[i][32]) begin
        fail($sformatf("case %s: counts.hex is missing or has fewer than five lines", name));
        finish_run();
      end
      counts[i] = int'(count_memory[i][31:0]);
    end
  endtask

  task automatic check_count(input string name, input string file, input int count, input int limit);
    if (count < 0 || count > limit) begin
      fail($sformatf("case %s: %s holds %0d entries, the bench holds at most %0d", name, file, count, limit));
      finish_run();
    end
  endtask

  logic [44:0] cfg_load_memory [0:MAX_CFG];

  // Loads cfg.hex of a case as the setup to program, or as the one to compare with
  task automatic load_cfg(input string name, input bit other);
    int counts [5];
    read_counts(name, counts);
    check_count(name, "cfg.hex", counts[0], MAX_CFG);
    for (int i = 0; i <= MAX_CFG; i++) begin
      cfg_load_memory[i] = {1'b1, 44'h0};
    end
    $readmemh(case_file(name, "cfg.hex"), cfg_load_memory);
    for (int i = 0; i <= MAX_CFG; i++) begin
      if (cfg_load_memory[i][44] != (i >= counts[0])) begin
        fail($sformatf("case %s: cfg.hex does not hold exactly %0d lines", name, counts[0]));
        finish_run();
      end
    end
    for (int i = 0; i <= MAX_CFG; i++) begin
      if (other) begin
        cfg_other_memory[i] = cfg_load_memory[i];
      end else begin
        cfg_memory[i] = cfg_load_memory[i];
      end
    end
    if (other) begin
      cfg_other_count = counts[0];
    end else begin
      cfg_count = counts[0];
    end
  endtask

  task automatic load_traffic(input string name);
    int counts [5];
    int llr_position;
    int words;
    read_counts(name, counts);
    check_count(name, "desc.hex", counts[1], MAX_DESC);
    check_count(name, "re.hex", counts[2], MAX_RE);
    check_count(name, "llr.hex", counts[3], MAX_LLR);
    check_count(name, "rpt.hex", counts[4], MAX_RPT);

    for (int i = 0; i <= MAX_DESC; i++) desc_memory[i] = {1'b1, 64'h0};
    for (int i = 0; i <= MAX_RE; i++) re_memory[i] = {1'b1, 129'h0};
    for (int i = 0; i <= MAX_LLR; i++) llr_memory[i] = {1'b1, 65'h0};
    for (int i = 0; i <= MAX_RPT; i++) rpt_memory[i] = {1'b1, 64'h0};
    $readmemh(case_file(name, "desc.hex"), desc_memory);
    $readmemh(case_file(name, "re.hex"), re_memory);
    $readmemh(case_file(name, "llr.hex"), llr_memory);
    $readmemh(case_file(name, "rpt.hex"), rpt_memory);

    for (int i = 0; i <= MAX_DESC; i++) begin
      if (desc_memory[i][64] != (i >= counts[1])) begin
        fail($sformatf("case %s: desc.hex does not hold exactly %0d lines", name, counts[1]));
        finish_run();
      end
    end
    for (int i = 0; i <= MAX_RE; i++) begin
      if (re_memory[i][129] != (i >= counts[2])) begin
        fail($sformatf("case %s: re.hex does not hold exactly %0d lines", name, counts[2]));
        finish_run();
      end
    end
    for (int i = 0; i <= MAX_LLR; i++) begin
      if (llr_memory[i][65] != (i >= counts[3])) begin
        fail($sformatf("case %s: llr.hex does not hold exactly %0d lines", name, counts[3]));
        finish_run();
      end
    end
    for (int i = 0; i <= MAX_RPT; i++) begin
      if (rpt_memory[i][64] != (i >= counts[4])) begin
        fail($sformatf("case %s: rpt.hex does not hold exactly %0d lines", name, counts[4]));
        finish_run();
      end
    end

    // Case consistency: one report per descriptor, 2 x NPRB x NSYM words per accepted user
    if (counts[4] != counts[1]) begin
      fail($sformatf("case %s: %0d reports for %0d descriptors", name, counts[4], counts[1]));
      finish_run();
    end
    llr_position = 0;
    prb_symbols = 0;
    for (int j = 0; j < counts[4]; j++) begin
      if (rpt_memory[j][7:0] != desc_memory[j][7:0]) begin
        fail($sformatf("case %s: report %0d carries tag %02x, descriptor has %02x",
                       name, j, rpt_memory[j][7:0], desc_memory[j][7:0]));
        finish_run();
      end
      if (!rpt_memory[j][12]) begin
        words = 2 * (int'(desc_memory[j][24:21]) + 1) * (int'(desc_memory[j][25]) + 1);
        prb_symbols = prb_symbols + (int'(desc_memory[j][24:21]) + 1) * (int'(desc_memory[j][25]) + 1);
        for (int w = 0; w < words; w++) begin
          if (llr_position + w >= counts[3] || llr_memory[llr_position + w][64] != (w == words - 1)) begin
            fail($sformatf("case %s: LLR words of user %0d do not match its descriptor", name, j));
            finish_run();
          end
        end
        llr_position = llr_position + words;
      end
      llr_before_report[j] = llr_position;
    end
    if (llr_position != counts[3]) begin
      fail($sformatf("case %s: llr.hex holds %0d words, the reports account for %0d", name, counts[3], llr_position));
      finish_run();
    end

    desc_count = counts[1];
    re_count = counts[2];
    llr_count = counts[3];
    rpt_count = counts[4];
    $display("case %s: %0d descriptors, %0d RE beats, %0d LLR words, %0d reports",
             name, desc_count, re_count, llr_count, rpt_count);
  endtask

  // ===========================================================================
  // Stream drivers and output checks (clk_core)
  // ===========================================================================

  // Set by the sequencer
  logic   stream_run = 1'b0;
  logic   stream_stop = 1'b0;
  logic   random_activity = 1'b0;
  logic   llr_hold = 1'b0;
  logic   rpt_hold = 1'b0;
  logic   desc_stray = 1'b0;
  logic [63:0] stray_descriptor = '0;
  logic   pressure = 1'b0;
  int     restart_token = 0;
  int     desc_gap_percent = 0;
  int     re_gap_percent = 0;
  int     llr_ready_percent = 100;
  int     rpt_ready_percent = 100;

  // Owned by the clk_core process
  int     restart_seen = 0;
  int     desc_sent = 0;
  int     re_sent = 0;
  int     llr_seen = 0;
  int     llr_seen_previous = 0;
  int     rpt_seen = 0;
  longint core_cycle = 0;
  longint first_re_cycle = -1;
  longint last_llr_cycle = -1;
  longint first_tlast_cycle = -1;
  longint core_progress_cycle = 0;
  longint cfg_progress_cycle = 0;
  logic   core_history_1 = 1'b1;
  logic   core_history_2 = 1'b1;
  logic   core_armed = 1'b0;

  function automatic logic core_chance(input int percent);
    return int'(core_random() % 100) < percent;
  endfunction

  always @(posedge clk_core) begin
    logic   core_in_reset;
    logic   restart;
    logic   checking;
    logic   desc_accept;
    logic   re_accept;
    logic   llr_accept;
    logic   rpt_accept;
    int     desc_next;
    int     re_next;
    logic [64:0] llr_word;

    core_cycle <= core_cycle + 1;
    core_history_1 <= rst_core_n;
    core_history_2 <= core_history_1;

    // The core logic sees the port two cycles late
    core_in_reset = !core_history_2;
    if (core_in_reset) begin
      core_armed <= 1'b1;
    end

    restart = restart_token != restart_seen;
    restart_seen <= restart_token;
    checking = core_armed && !random_activity;

    desc_accept = desc_tvalid && desc_tready;
    re_accept = re_tvalid && re_tready;
    llr_accept = llr_tvalid && llr_tready;
    rpt_accept = rpt_tvalid && rpt_tready;
    if (desc_accept || re_accept || llr_accept || rpt_accept) begin
      core_progress_cycle <= core_cycle;
    end

    // LLR and report words against the case
    llr_word = {llr_tlast, llr_tdata};
    if (checking && llr_accept) begin
      if (llr_seen >= llr_count) begin
        fail($sformatf("LLR word %0d beyond the %0d expected: %017x", llr_seen, llr_count, llr_word));
      end else if (llr_word != llr_memory[llr_seen][64:0]) begin
        fail($sformatf("LLR word %0d: expected %017x, received %017x",
                       llr_seen, llr_memory[llr_seen][64:0], llr_word));
      end
      last_llr_cycle <= core_cycle;
      if (llr_tlast && first_tlast_cycle < 0) begin
        first_tlast_cycle <= core_cycle;
      end
    end
    // A report rises at the earliest one edge after its user's last LLR word is taken
    if (checking && rpt_tvalid && rpt_seen < rpt_count && llr_seen_previous < llr_before_report[rpt_seen]) begin
      fail($sformatf("report %0d offered with %0d LLR words taken by the edge before, its user ends at word %0d",
                     rpt_seen, llr_seen_previous, llr_before_report[rpt_seen]));
    end
    if (checking && rpt_accept) begin
      if (rpt_seen >= rpt_count) begin
        fail($sformatf("report %0d beyond the %0d expected: %016x", rpt_seen, rpt_count, rpt_tdata));
      end else if (rpt_tdata != rpt_memory[rpt_seen][63:0]) begin
        fail($sformatf("report %0d: expected %016x, received %016x",
                       rpt_seen, rpt_memory[rpt_seen][63:0], rpt_tdata));
      end
    end

    // Counters
    if (restart) begin
      desc_next = 0;
      re_next = 0;
      llr_seen <= 0;
      llr_seen_previous <= 0;
      rpt_seen <= 0;
      first_re_cycle <= -1;
      last_llr_cycle <= -1;
      first_tlast_cycle <= -1;
    end else begin
      desc_next = desc_sent + int'(desc_accept && stream_run);
      re_next = re_sent + int'(re_accept && stream_run);
      llr_seen <= llr_seen + int'(checking && llr_accept);
      llr_seen_previous <= llr_seen;
      rpt_seen <= rpt_seen + int'(checking && rpt_accept);
      if (re_accept && stream_run && first_re_cycle < 0) begin
        first_re_cycle <= core_cycle;
      end
    end
    desc_sent <= desc_next;
    re_sent <= re_next;

    // Descriptor driver
    if (random_activity) begin
      desc_tvalid <= core_chance(50);
      desc_tdata <= {core_random(), core_random()};
    end else if (desc_stray) begin
      desc_tvalid <= 1'b1;
      desc_tdata <= stray_descriptor;
    end else if (stream_stop || !stream_run) begin
      desc_tvalid <= 1'b0;
    end else if (desc_tvalid && !desc_tready && !restart) begin
      desc_tvalid <= 1'b1;
    end else if (desc_next < desc_count && !core_chance(desc_gap_percent)) begin
      desc_tvalid <= 1'b1;
      desc_tdata <= desc_memory[desc_next][63:0];
    end else begin
      desc_tvalid <= 1'b0;
      desc_tdata <= {core_random(), core_random()};
    end

    // RE driver
    if (random_activity) begin
      re_tvalid <= core_chance(50);
      re_tlast <= core_chance(10);
      re_tdata <= {core_random(), core_random(), core_random(), core_random()};
    end else if (stream_stop || !stream_run) begin
      re_tvalid <= 1'b0;
    end else if (re_tvalid && !re_tready && !restart) begin
      re_tvalid <= 1'b1;
    end else if (re_next < re_count && !core_chance(re_gap_percent)) begin
      re_tvalid <= 1'b1;
      re_tlast <= re_memory[re_next][128];
      re_tdata <= re_memory[re_next][127:0];
    end else begin
      re_tvalid <= 1'b0;
      re_tlast <= core_chance(50);
      re_tdata <= {core_random(), core_random(), core_random(), core_random()};
    end

    // Output ready, in bursts of changing pressure
    if (pressure && core_cycle % 256 == 0) begin
      llr_ready_percent <= 10 + int'(core_random() % 91);
      rpt_ready_percent <= 10 + int'(core_random() % 91);
    end
    if (random_activity) begin
      llr_tready <= core_chance(50);
      rpt_tready <= core_chance(50);
    end else begin
      llr_tready <= !llr_hold && core_chance(llr_ready_percent);
      rpt_tready <= !rpt_hold && core_chance(rpt_ready_percent);
    end

    // Watchdogs
    if (core_cycle - core_progress_cycle > IDLE_LIMIT && core_cycle - cfg_progress_cycle > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles; descriptors %0d/%0d, RE beats %0d/%0d, LLR words %0d/%0d, reports %0d/%0d",
                     IDLE_LIMIT, desc_sent, desc_count, re_sent, re_count, llr_seen, llr_count, rpt_seen, rpt_count));
      finish_run();
    end
    if (core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ===========================================================================
  // Stream ports around a clk_core reset
  // ===========================================================================

  // Edges are numbered by core_cycle. n is the first edge that samples
  // rst_core_n low, m the first that samples it high again (-1 until then).
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  int     core_reset_count = 0;
  logic   core_port_sample = 1'b1;
  logic   core_ports_defined = 1'b0;

  // Transfers that the reset runs place against n and m
  longint last_tlast_edge = -1;
  longint last_rpt_edge = -1;
  longint last_desc_edge = -1;
  longint first_desc_edge = -1;

  logic        llr_stalled = 1'b0;
  logic        rpt_stalled = 1'b0;
  logic [64:0] llr_stalled_word = '0;
  logic [63:0] rpt_stalled_word = '0;

  always @(posedge clk_core) begin
    longint edge_number;
    logic   closed;
    logic   withdraw_edge;
    logic   desc_accept;
    logic   re_accept;
    logic   llr_accept;
    logic   rpt_accept;

    edge_number = core_cycle;
    desc_accept = desc_tvalid && desc_tready;
    re_accept = re_tvalid && re_tready;
    llr_accept = llr_tvalid && llr_tready;
    rpt_accept = rpt_tvalid && rpt_tready;

    core_port_sample <= rst_core_n;
    if (!rst_core_n && core_port_sample) begin
      reset_low_edge <= edge_number;
      reset_high_edge <= -1;
      first_desc_edge <= -1;
      core_reset_count <= core_reset_count + 1;
    end
    if (rst_core_n && !core_port_sample) begin
      reset_high_edge <= edge_number;
      core_ports_defined <= 1'b1;
    end

    // Low in cycles n + 1 to m + 1, so no transfer at edges n + 2 to m + 2
    closed = reset_low_edge >= 0 && edge_number >= reset_low_edge + 2
             && (reset_high_edge < 0 || edge_number <= reset_high_edge + 2);
    if (closed && (re_tready || desc_tready || llr_tvalid || rpt_tvalid)) begin
      fail($sformatf("cycle n + %0d of clk_core reset %0d: re_tready %b desc_tready %b llr_tvalid %b rpt_tvalid %b%s",
                     edge_number - 1 - reset_low_edge, core_reset_count, re_tready, desc_tready, llr_tvalid,
                     rpt_tvalid, (re_accept || desc_accept || llr_accept || rpt_accept) ? ", with a transfer" : ""));
    end

    // The queue is empty after the reset, so desc_tready is high in cycle m + 2
    if (reset_high_edge >= 0 && edge_number == reset_high_edge + 3 && !desc_tready) begin
      fail($sformatf("desc_tready low in cycle m + 2 of clk_core reset %0d", core_reset_count));
    end

    // A held output falls without a transfer only at edge n + 1
    withdraw_edge = reset_low_edge >= 0 && edge_number - 1 == reset_low_edge + 1;
    if (core_ports_defined && llr_stalled && !withdraw_edge) begin
      if (!llr_tvalid) begin
        fail("llr_tvalid fell without a handshake");
      end else if ({llr_tlast, llr_tdata} != llr_stalled_word) begin
        fail($sformatf("LLR word changed while stalled: %017x to %017x", llr_stalled_word, {llr_tlast, llr_tdata}));
      end
    end
    if (core_ports_defined && rpt_stalled && !withdraw_edge) begin
      if (!rpt_tvalid) begin
        fail("rpt_tvalid fell without a handshake");
      end else if (rpt_tdata != rpt_stalled_word) begin
        fail($sformatf("report word changed while stalled: %016x to %016x", rpt_stalled_word, rpt_tdata));
      end
    end
    llr_stalled <= llr_tvalid && !llr_tready;
    rpt_stalled <= rpt_tvalid && !rpt_tready;
    llr_stalled_word <= {llr_tlast, llr_tdata};
    rpt_stalled_word <= rpt_tdata;

    if (llr_accept && llr_tlast) last_tlast_edge <= edge_number;
    if (rpt_accept) last_rpt_edge <= edge_number;
    if (desc_accept) begin
      last_desc_edge <= edge_number;
      if (reset_high_edge >= 0 && edge_number > reset_high_edge && first_desc_edge < 0) begin
        first_desc_edge <= edge_number;
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite checks (clk_cfg)
  // ===========================================================================

  logic   cfg_history_1 = 1'b1;
  logic   cfg_history_2 = 1'b1;
  logic   cfg_armed = 1'b0;
  int     aw_count = 0;
  int     w_count = 0;
  int     b_count = 0;
  int     ar_count = 0;
  int     r_count = 0;
  logic   b_stalled = 1'b0;
  logic   r_stalled = 1'b0;
  logic [1:0]  b_stalled_resp = '0;
  logic [33:0] r_stalled_word = '0;

  always @(posedge clk_cfg) begin
    logic cfg_in_reset;

    cfg_history_1 <= rst_cfg_n;
    cfg_history_2 <= cfg_history_1;
    cfg_in_reset = !cfg_history_2;
    if (cfg_in_reset) begin
      cfg_armed <= 1'b1;
    end

    if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) || (cfg_bvalid && cfg_bready)
        || (cfg_arvalid && cfg_arready) || (cfg_rvalid && cfg_rready)) begin
      cfg_progress_cycle <= core_cycle;
    end

    if (cfg_in_reset) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        fail($sformatf("cfg in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
      end
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      ar_count <= 0;
      r_count <= 0;
    end else if (cfg_armed) begin
      if (cfg_bvalid && (aw_count <= b_count || w_count <= b_count)) begin
        fail("cfg_bvalid without a write that awaits its response");
      end
      if (cfg_rvalid && ar_count <= r_count) begin
        fail("cfg_rvalid without a read that awaits its data");
      end
      if (b_stalled && (!cfg_bvalid || cfg_bresp != b_stalled_resp)) begin
        fail("write response fell or changed without a handshake");
      end
      if (r_stalled && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != r_stalled_word)) begin
        fail("read data fell or changed without a handshake");
      end
      aw_count <= aw_count + int'(cfg_awvalid && cfg_awready);
      w_count <= w_count + int'(cfg_wvalid && cfg_wready);
      b_count <= b_count + int'(cfg_bvalid && cfg_bready);
      ar_count <= ar_count + int'(cfg_arvalid && cfg_arready);
      r_count <= r_count + int'(cfg_rvalid && cfg_rready);
    end
    b_stalled <= cfg_armed && !cfg_in_reset && cfg_bvalid && !cfg_bready;
    r_stalled <= cfg_armed && !cfg_in_reset && cfg_rvalid && !cfg_rready;
    b_stalled_resp <= cfg_bresp;
    r_stalled_word <= {cfg_rresp, cfg_rdata};
  end

  // ===========================================================================
  // Transfers around a clk_cfg reset
  // ===========================================================================

  // Edges are numbered by core_cycle, as for the clk_core reset. cfg_low_edge is
  // N, the clk_cfg edge that first samples rst_cfg_n low, and cfg_high_edge the
  // first that samples it high again (-1 until then).
  longint cfg_low_edge = -1;
  longint cfg_high_edge = -1;
  logic   cfg_port_sample = 1'b1;
  int     aw_taken = 0;
  int     w_taken = 0;
  int     b_taken = 0;
  longint last_aw_edge = -1;
  longint last_w_edge = -1;
  int     last_b_response = RESP_LOST;

  always @(posedge clk_cfg) begin
    cfg_port_sample <= rst_cfg_n;
    if (!rst_cfg_n && cfg_port_sample) begin
      cfg_low_edge <= core_cycle;
      cfg_high_edge <= -1;
    end
    if (rst_cfg_n && !cfg_port_sample) begin
      cfg_high_edge <= core_cycle;
    end

    if (cfg_awvalid && cfg_awready) begin
      aw_taken <= aw_taken + 1;
      last_aw_edge <= core_cycle;
    end
    if (cfg_wvalid && cfg_wready) begin
      w_taken <= w_taken + 1;
      last_w_edge <= core_cycle;
    end
    if (cfg_bvalid && cfg_bready) begin
      b_taken <= b_taken + 1;
      last_b_response <= int'(cfg_bresp);
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  logic cfg_abort = 1'b0;
  int   axi_delay_percent = 0;

  function automatic int axi_delay();
    if (int'(sequence_random() % 100) < axi_delay_percent) begin
      return sequence_range(1, 3);
    end
    return 0;
  endfunction

  // Called at the drive point of a clk_cfg cycle, and returns at the drive
  // point after the response. Inputs change a skew after the clock edge,
  // because Verilator runs a non-blocking assignment of an initial process
  // as a blocking one.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, output int cycles);
    int   aw_wait;
    int   w_wait;
    int   b_wait;
    logic aw_done;
    logic w_done;
    logic b_done;
    aw_wait = axi_delay();
    w_wait = axi_delay();
    b_wait = axi_delay();
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    cycles = 0;
    response = RESP_LOST;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_awvalid = aw_wait == 0;
    cfg_wvalid = w_wait == 0;
    cfg_bready = b_wait == 0;
    while (!b_done) begin
      @(posedge clk_cfg);
      cycles = cycles + 1;
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      if (cfg_bvalid && cfg_bready) begin
        b_done = 1'b1;
        response = int'(cfg_bresp);
      end
      #(drive_skew);
      if (!b_done && cfg_abort) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_bready = 1'b0;
        return;
      end
      cfg_awvalid = !aw_done && cycles >= aw_wait;
      cfg_wvalid = !w_done && cycles >= w_wait;
      cfg_bready = !b_done && cycles >= b_wait;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int   ar_wait;
    int   r_wait;
    int   cycles;
    logic ar_done;
    logic r_done;
    ar_wait = axi_delay();
    r_wait = axi_delay();
    ar_done = 1'b0;
    r_done = 1'b0;
    cycles = 0;
    data = '0;
    response = RESP_LOST;
    cfg_araddr = address;
    cfg_arvalid = ar_wait == 0;
    cfg_rready = r_wait == 0;
    while (!r_done) begin
      @(posedge clk_cfg);
      cycles = cycles + 1;
      if (cfg_arvalid && cfg_arready) ar_done = 1'b1;
      if (cfg_rvalid && cfg_rready) begin
        r_done = 1'b1;
        response = int'(cfg_rresp);
        data = cfg_rdata;
      end
      #(drive_skew);
      if (!r_done && cfg_abort) begin
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b0;
        return;
      end
      cfg_arvalid = !ar_done && cycles >= ar_wait;
      cfg_rready = !r_done && cycles >= r_wait;
    end
  endtask

  // ===========================================================================
  // Register model
  // ===========================================================================

  logic        model_ctrl = 1'b0;
  logic [31:0] model_taps_loaded = '0;
  logic [17:0] model_pivot_floor = 18'd16;
  logic [31:0] model_taps_low = '0;
  logic [15:0] model_res_gain [0:31];
  logic [15:0] model_llr_scale [0:15];
  logic [45:0] model_taps [0:31];

  function automatic void model_reset();
    model_ctrl = 1'b0;
    model_taps_loaded = '0;
    model_pivot_floor = 18'd16;
    model_taps_low = '0;
    for (int r = 0; r < 32; r++) model_res_gain[r] = 16'd4096;
    for (int c = 0; c < 16; c++) model_llr_scale[c] = 16'd256;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_CTRL) begin
      model_ctrl = data[0];
    end else if (address == ADDR_PIVOT_FLOOR) begin
      model_pivot_floor = data[17:0];
    end else if (address == ADDR_TAPS_LOW) begin
      model_taps_low = data;
    end else if (address >= ADDR_LLR_SCALE && address < ADDR_LLR_SCALE + 64) begin
      model_llr_scale[address[5:2]] = data[15:0];
    end else if (address >= ADDR_TAPS && address < ADDR_TAPS + 128) begin
      model_taps[address[6:2]] = {data[13:0], model_taps_low};
      model_taps_loaded[address[6:2]] = 1'b1;
    end else if (address >= ADDR_RES_GAIN && address < ADDR_RES_GAIN + 128) begin
      model_res_gain[address[6:2]] = data[15:0];
    end
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected);
    int response;
    int cycles;
    axi_write(address, data, 4'hF, response, cycles);
    if (response != expected) begin
      fail($sformatf("write %03x = %08x: response %0d, expected %0d", address, data, response, expected));
    end
    if (response == RESP_OKAY) begin
      model_write(address, data);
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input int expected);
    int          response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != expected) begin
      fail($sformatf("read %03x: response %0d, expected %0d", address, response, expected));
    end else if (expected == RESP_OKAY && data != expected_data) begin
      fail($sformatf("read %03x: %08x, expected %08x", address, data, expected_data));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    int response;
    axi_read(ADDR_STATUS, status, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read STATUS: response %0d", response));
    end
  endtask

  task automatic check_registers();
    logic [31:0] status;
    read_expect(ADDR_CTRL, {31'b0, model_ctrl}, RESP_OKAY);
    read_expect(ADDR_TAPS_LOADED, model_taps_loaded, RESP_OKAY);
    read_expect(ADDR_PIVOT_FLOOR, {14'b0, model_pivot_floor}, RESP_OKAY);
    read_expect(ADDR_TAPS_LOW, model_taps_low, RESP_OKAY);
    for (int c = 0; c < 16; c++) begin
      read_expect(ADDR_LLR_SCALE + 12'(4 * c), {16'b0, model_llr_scale[c]}, RESP_OKAY);
    end
    for (int r = 0; r < 32; r++) begin
      read_expect(ADDR_RES_GAIN + 12'(4 * r), {16'b0, model_res_gain[r]}, RESP_OKAY);
    end
    read_status(status);
    if (status[1] != model_ctrl || status[2] || status[31:3] != 0) begin
      fail($sformatf("STATUS %08x with the block %s and clk_core out of reset",
                     status, model_ctrl ? "enabled" : "disabled"));
    end
  endtask

  // Polls until clk_core has left reset
  task automatic wait_core_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_status(status);
      if (!status[2]) return;
    end
    fail("STATUS still shows clk_core in reset");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      read_status(status);
      if (status[0]) return;
    end
    fail("STATUS never shows the block idle");
  endtask

  // Writes the case configuration; the last line (CTRL = 1) only when asked
  task automatic program_cfg(input bit enable);
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < cfg_count; i++) begin
      address = cfg_memory[i][43:32];
      data = cfg_memory[i][31:0];
      if (i == cfg_count - 1) begin
        if (address != ADDR_CTRL || data != 32'd1) begin
          fail($sformatf("cfg.hex does not end with CTRL = 1 (%03x = %08x)", address, data));
        end
        if (!enable) break;
      end
      write_expect(address, data, RESP_OKAY);
    end
    check_res_gain_programmed();
  endtask

  // Every RES_GAIN row must read back the case's last value for it
  task automatic check_res_gain_programmed();
    logic [31:0] data;
    int          response;
    int          written;
    for (int r = 0; r < 32; r++) begin
      written = -1;
      for (int i = 0; i < cfg_count; i++) begin
        if (cfg_memory[i][43:32] == ADDR_RES_GAIN + 12'(4 * r)) written = i;
      end
      if (written < 0) begin
        fail($sformatf("cfg.hex does not program RES_GAIN[%0d]", r));
        continue;
      end
      axi_read(ADDR_RES_GAIN + 12'(4 * r), data, response);
      if (response != RESP_OKAY || data != {16'b0, cfg_memory[written][15:0]}) begin
        fail($sformatf("RES_GAIN[%0d] reads %08x (response %0d) after programming, the case wrote %08x",
                       r, data, response, cfg_memory[written][31:0]));
      end
    end
  endtask

  function automatic bit cfg_same();
    if (cfg_count != cfg_other_count) return 1'b0;
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg_memory[i] != cfg_other_memory[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compares the RES_GAIN writes of the loaded setup with those of another case
  function automatic bit cfg_res_gain_same(input string name);
    logic [44:0] other [0:MAX_CFG];
    for (int i = 0; i <= MAX_CFG; i++) other[i] = {1'b1, 44'h0};
    $readmemh(case_file(name, "cfg.hex"), other);
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg_memory[i][43:32] >= ADDR_RES_GAIN && cfg_memory[i][43:32] < ADDR_RES_GAIN + 128) begin
        for (int j = 0; j <= MAX_CFG; j++) begin
          if (!other[j][44] && other[j][43:32] == cfg_memory[i][43:32] && other[j][15:0] != cfg_memory[i][15:0]) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // Case values of one taps row, from cfg.hex
  function automatic logic [45:0] cfg_taps_row(input int row);
    logic [31:0] low;
    logic [45:0] value;
    low = '0;
    value = '0;
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg_memory[i][43:32] == ADDR_TAPS_LOW) begin
        low = cfg_memory[i][31:0];
      end else if (cfg_memory[i][43:32] == ADDR_TAPS + 12'(4 * row)) begin
        value = {cfg_memory[i][13:0], low};
      end
    end
    return value;
  endfunction

  // ===========================================================================
  // Sequencer tasks
  // ===========================================================================

  // Both return at the drive point after the last edge
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    if (count > 0) #(drive_skew);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    if (count > 0) #(drive_skew);
  endtask

  // Both resets from a clk_cfg edge, longer than either minimum
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_cycles(CFG_RESET_CYCLES + 4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    model_reset();
    cfg_cycles(2);
    wait_core_ready();
  endtask

  // Port low for exactly the minimum length, from the next cycle
  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    rst_cfg_n = 1'b0;
    cfg_cycles(CFG_RESET_CYCLES);
    rst_cfg_n = 1'b1;
  endtask

  task automatic start_traffic();
    restart_token = restart_token + 1;
    stream_stop = 1'b0;
    stream_run = 1'b1;
    core_cycles(2);
  endtask

  function automatic bit traffic_done();
    return desc_sent == desc_count && re_sent == re_count && llr_seen == llr_count && rpt_seen == rpt_count;
  endfunction

  // Waits for every word of the case, then watches for strays
  task automatic finish_traffic();
    while (!traffic_done()) begin
      core_cycles(1);
    end
    core_cycles(300);
    if (!traffic_done()) begin
      fail("stream counts moved after the case completed");
    end
    stream_run = 1'b0;
    core_cycles(2);
    $display("traffic complete at %0t ps: %0d LLR words and %0d reports checked", $realtime, llr_count, rpt_count);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_plain(input string name);
    load_cfg(name, 1'b0);
    load_traffic(name);
    power_on_reset();
    program_cfg(1'b1);
    check_registers();
    start_traffic();
    finish_traffic();
    check_registers();
  endtask

  // Descriptor n, with a field out of range chosen by n mod 6
  function automatic logic [63:0] rejected_descriptor(input int n);
    logic [63:0] descriptor;
    descriptor = {sequence_random(), sequence_random()};
    descriptor[63:53] = '0;
    descriptor[7:0] = 8'(n);
    descriptor[11:8] = 4'(n * 7);
    case (n % 6)
      0: descriptor[53 + n % 11] = 1'b1;
      1: descriptor[20:12] = 9'(275 + n % 237);
      2: descriptor[29:26] = 4'(14 + n % 2);
      3: begin
        descriptor[25] = 1'b1;
        descriptor[29:26] = 4'd13;
      end
      4: descriptor[35:30] = 6'(40 + n % 24);
      default: begin
        descriptor[20:12] = 9'(274 - n % 4);
        descriptor[24:21] = 4'(4 + n % 12);
      end
    endcase
    return descriptor;
  endfunction

  // Queue depth with the block disabled, then the queue drained as rejected users.
  // The reports of rejected users follow from their descriptors alone, so the
  // bench builds this traffic itself rather than from a case.
  task automatic check_queue_depth();
    int refused;
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    wait_idle();

    desc_count = MAX_DESC + 1;
    re_count = desc_count;
    llr_count = 0;
    rpt_count = desc_count;
    for (int n = 0; n < desc_count; n++) begin
      desc_memory[n] = {1'b0, rejected_descriptor(n)};
      if (!descriptor_rejected(desc_memory[n][63:0])) begin
        fail($sformatf("queue depth: descriptor %0d (%016x) is not out of range", n, desc_memory[n][63:0]));
      end
      re_memory[n] = {1'b0, 1'b1, sequence_random(), sequence_random(), sequence_random(), sequence_random()};
      rpt_memory[n] = {1'b0, 51'b0, 1'b1, desc_memory[n][11:0]};
      llr_before_report[n] = 0;
    end

    // Exactly 64 accepted while disabled, the next one held off
    refused = 0;
    start_traffic();
    for (int cycle = 0; cycle < 4 * MAX_DESC; cycle++) begin
      if (desc_tvalid && !desc_tready && desc_sent < MAX_DESC) refused++;
      core_cycles(1);
    end
    if (refused != 0) begin
      fail($sformatf("queue depth: desc_tready low in %0d cycles with fewer than %0d queued", refused, MAX_DESC));
    end
    if (desc_sent != MAX_DESC || !desc_tvalid || desc_tready) begin
      fail($sformatf("queue depth: %0d descriptors accepted while disabled, desc_tvalid %b desc_tready %b",
                     desc_sent, desc_tvalid, desc_tready));
    end
    if (re_sent != 0 || rpt_seen != 0) begin
      fail($sformatf("queue depth: %0d RE beats and %0d reports while disabled", re_sent, rpt_seen));
    end
    $display("queue depth: %0d descriptors queued while disabled", desc_sent);

    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    finish_traffic();
  endtask

  task automatic run_reject();
    run_plain("reject");
    check_queue_depth();
    check_registers();
  endtask

  // Register access rules, then traffic with a refused write in the middle
  task automatic run_basic();
    load_cfg("basic", 1'b0);
    load_traffic("basic");
    power_on_reset();

    begin
      int response;
      int cycles;
      axi_write(ADDR_PIVOT_FLOOR, 32'h0000_1234, 4'h7, response, cycles);
      if (response != RESP_SLVERR) fail("partial write strobe not refused");
      axi_write(ADDR_PIVOT_FLOOR, 32'h0000_1234, 4'h0, response, cycles);
      if (response != RESP_SLVERR) fail("empty write strobe not refused");
    end
    write_expect(ADDR_PIVOT_FLOOR + 12'd2, 32'h0000_0055, RESP_SLVERR);
    write_expect(ADDR_RES_GAIN + 12'd6, 32'h0000_0055, RESP_SLVERR);
    write_expect(12'h014, 32'h0000_0001, RESP_SLVERR);
    write_expect(12'h0C0, 32'h0000_0001, RESP_SLVERR);
    write_expect(12'h200, 32'h0000_0001, RESP_SLVERR);
    write_expect(12'hFFC, 32'h0000_0001, RESP_SLVERR);
    read_expect(12'h014, 32'h0, RESP_SLVERR);
    read_expect(12'h0C0, 32'h0, RESP_SLVERR);
    read_expect(12'h200, 32'h0, RESP_SLVERR);
    read_expect(12'h002, 32'h0, RESP_SLVERR);
    read_expect(ADDR_RES_GAIN + 12'd2, 32'h0, RESP_SLVERR);
    read_expect(ADDR_TAPS + 12'd12, 32'h0, RESP_SLVERR);

    // The former RES_SCALE block is unmapped
    for (int b = 0; b < 8; b++) begin
      write_expect(12'h040 + 12'(4 * b), 32'h0000_1000, RESP_SLVERR);
      read_expect(12'h040 + 12'(4 * b), 32'h0, RESP_SLVERR);
    end

    // RES_GAIN keeps bits 15:0, and rows are written alone
    write_expect(ADDR_RES_GAIN + 12'd20, 32'hFFFF_A5C3, RESP_OKAY);
    write_expect(ADDR_RES_GAIN + 12'd124, 32'h8001_0000, RESP_OKAY);
    write_expect(ADDR_RES_GAIN, 32'h0000_FFFF, RESP_OKAY);
    write_expect(ADDR_CTRL, 32'd1, RESP_SLVERR);
    check_registers();

    program_cfg(1'b1);
    check_registers();
    start_traffic();

    // A write other than CTRL while enabled changes nothing
    while (llr_seen == 0) cfg_cycles(1);
    write_expect(ADDR_LLR_SCALE + 12'd4, {16'b0, ~model_llr_scale[1]}, RESP_SLVERR);
    write_expect(ADDR_PIVOT_FLOOR, 32'd77, RESP_SLVERR);
    write_expect(ADDR_RES_GAIN + 12'd36, {16'b0, ~model_res_gain[9]}, RESP_SLVERR);
    write_expect(ADDR_RES_GAIN + 12'd124, 32'd0, RESP_SLVERR);
    read_expect(ADDR_LLR_SCALE + 12'd4, {16'b0, model_llr_scale[1]}, RESP_OKAY);
    read_expect(ADDR_RES_GAIN + 12'd36, {16'b0, model_res_gain[9]}, RESP_OKAY);
    read_expect(ADDR_RES_GAIN + 12'd124, {16'b0, model_res_gain[31]}, RESP_OKAY);

    finish_traffic();
    check_registers();
  endtask

  // dr_cases after other traffic, its setup written while idle between users
  task automatic run_dr_cases();
    run_plain("reset_a");
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    wait_idle();

    load_cfg("dr_cases", 1'b0);
    load_traffic("dr_cases");
    if (cfg_res_gain_same("reset_a")) begin
      fail("dr_cases programs the same RES_GAIN values as reset_a");
    end
    program_cfg(1'b1);
    check_registers();
    start_traffic();
    finish_traffic();
    check_registers();
  endtask

  task automatic run_workload();
    real cycles_per_prb;
    run_plain("workload");
    if (first_re_cycle < 0 || last_llr_cycle < first_re_cycle || prb_symbols == 0) begin
      fail("workload span not measured");
      return;
    end
    // Span from the first RE beat to the last LLR word accepted, per PRB of both symbols
    cycles_per_prb = real'(last_llr_cycle - first_re_cycle) * 2.0 / real'(prb_symbols);
    $display("workload: %0d cycles from the first RE beat to the last LLR word, %0d PRB symbols",
             last_llr_cycle - first_re_cycle, prb_symbols);
    $display("FIGURE cycles_per_prb %0.2f", cycles_per_prb);
    if (cycles_per_prb > 72.0) begin
      fail($sformatf("%0.2f cycles per PRB exceeds 72", cycles_per_prb));
    end
  endtask

  // Back-to-back one-PRB, two-symbol users, run by scripts/lane_rates.sh and not
  // by sign-off. The rate is the spacing of the users' last LLR words.
  task automatic run_one_prb();
    real cycles_per_prb;
    run_plain("one_prb");
    if (first_tlast_cycle < 0 || last_llr_cycle <= first_tlast_cycle || prb_symbols != 2 * desc_count) begin
      fail("one_prb: not a stream of one-PRB, two-symbol users, or its span not measured");
      return;
    end
    cycles_per_prb = real'(last_llr_cycle - first_tlast_cycle) / real'(desc_count - 1);
    $display("one_prb: %0d cycles between the last LLR words of the first and the last of %0d users",
             last_llr_cycle - first_tlast_cycle, desc_count);
    $display("FIGURE cycles_per_prb %0.2f", cycles_per_prb);
    if (cycles_per_prb > 72.0) begin
      fail($sformatf("%0.2f cycles per PRB exceeds 72", cycles_per_prb));
    end
  endtask

  task automatic run_backpressure();
    axi_delay_percent = 50;
    desc_gap_percent = 30;
    re_gap_percent = 30;
    pressure = 1'b1;
    run_plain("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // clk_core resets placed against transfers
  // ---------------------------------------------------------------------------

  // The UCI decoder keeps the packets whose reports arrived by edge n + 1 and
  // discards every other LLR word, complete packet or not
  int decoder_reports_kept = 0;
  int decoder_packets_dropped = 0;
  int decoder_words_dropped = 0;

  // Last transfers before the reset, counted from n
  longint placed_tlast_edge = 0;
  longint placed_rpt_edge = 0;
  longint placed_desc_edge = 0;

  function automatic void decoder_reset();
    int kept_words;
    kept_words = rpt_seen > 0 ? llr_before_report[rpt_seen - 1] : 0;
    decoder_reports_kept = rpt_seen;
    decoder_words_dropped = llr_seen - kept_words;
    decoder_packets_dropped = 0;
    for (int j = rpt_seen; j < rpt_count; j++) begin
      if (!rpt_memory[j][12] && llr_before_report[j] <= llr_seen) begin
        decoder_packets_dropped++;
      end
    end
    $display("decoder: %0d reports kept, %0d complete packets and %0d LLR words dropped",
             decoder_reports_kept, decoder_packets_dropped, decoder_words_dropped);
  endfunction

  // Called at the drive point of cycle n - 1. The port is low for the minimum
  // length, the drivers stop after cycle n, and the next case is offered from
  // cycle m + 1, so its first descriptor must be taken at edge m + 3.
  task automatic core_reset_placed(input string next_case);
    rst_core_n = 1'b0;
    core_cycles(1);
    desc_stray = 1'b0;
    stream_stop = 1'b1;
    core_cycles(CORE_RESET_CYCLES - 1);
    rst_core_n = 1'b1;
    core_cycles(1);

    decoder_reset();
    placed_tlast_edge = last_tlast_edge - reset_low_edge;
    placed_rpt_edge = last_rpt_edge - reset_low_edge;
    placed_desc_edge = last_desc_edge - reset_low_edge;
    load_traffic(next_case);
    llr_hold = 1'b0;
    rpt_hold = 1'b0;
    restart_token = restart_token + 1;
    stream_stop = 1'b0;
    stream_run = 1'b1;
    core_cycles(3);
    if (reset_high_edge - reset_low_edge != longint'(CORE_RESET_CYCLES)) begin
      fail($sformatf("reset placed with n = %0d and m = %0d", reset_low_edge, reset_high_edge));
    end
    if (first_desc_edge != reset_high_edge + 3) begin
      fail($sformatf("first descriptor after the reset taken at edge m + %0d, expected m + 3",
                     first_desc_edge - reset_high_edge));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    int          held_report;
    int          last_word;
    load_cfg("reset_b", 1'b1);
    load_cfg("reset_a", 1'b0);
    if (!cfg_same()) begin
      fail("reset_a and reset_b differ in configuration");
    end
    load_traffic("reset_a");
    power_on_reset();
    program_cfg(1'b1);
    check_registers();

    // Inside a user's RE stream with re_tready high, LLR words leaving and a report held
    rpt_hold = 1'b1;
    start_traffic();
    while (re_sent < re_count / 2) core_cycles(1);
    core_cycles(sequence_range(0, 3));
    while (!re_tready) core_cycles(1);
    held_report = rpt_seen;
    if (!rpt_tvalid || traffic_done()) begin
      fail("placement 1: no report held, or reset_a finished before the reset");
    end
    $display("placement 1: core reset at %0t ps after %0d of %0d LLR words, report %0d held",
             $realtime, llr_seen, llr_count, held_report);
    fork
      core_reset_placed("reset_b");
      begin
        core_cycles(5);
        cfg_cycles(1);
        read_status(status);
        if (!status[2] || !status[1]) begin
          fail($sformatf("STATUS %08x during the clk_core reset", status));
        end
      end
    join
    if (decoder_reports_kept != held_report || decoder_packets_dropped == 0) begin
      fail("placement 1: the held report was not dropped with its packet");
    end
    finish_traffic();

    // Edge n, then edge n - 1, takes user 2's llr_tlast word, and edge n + 1 a
    // descriptor. Its report can rise at edge n + 1 at the earliest in the first
    // placement, so it is never offered. In the second it can rise at edge n and
    // be taken at edge n + 1, so either outcome is accepted there.
    for (int lead = 0; lead < 2; lead++) begin
      load_traffic("reset_a");
      start_traffic();
      last_word = llr_before_report[2] - 1;
      while (llr_seen < last_word - 1) core_cycles(1);
      llr_hold = 1'b1;
      while (!(llr_tvalid && llr_tlast)) core_cycles(1);
      if (llr_seen != last_word) begin
        fail($sformatf("placement %0d: llr_tlast offered after %0d words, user 2 ends at word %0d",
                       2 + lead, llr_seen, last_word));
      end
      llr_hold = 1'b0;
      core_cycles(1);
      llr_hold = 1'b1;
      core_cycles(lead);
      stray_descriptor = desc_memory[0][63:0];
      desc_stray = 1'b1;
      $display("placement %0d: core reset at %0t ps with user 2's llr_tlast word taken at edge n - %0d",
               2 + lead, $realtime, lead);
      core_reset_placed("reset_b");
      if (placed_tlast_edge != -longint'(lead) || placed_desc_edge != 1) begin
        fail($sformatf("placement %0d: llr_tlast taken at edge n + %0d and the descriptor at n + %0d",
                       2 + lead, placed_tlast_edge, placed_desc_edge));
      end
      if (decoder_reports_kept + decoder_packets_dropped != 3
          || (decoder_reports_kept == 3) != (lead == 1 && placed_rpt_edge == 1)) begin
        fail($sformatf("placement %0d: the decoder model kept %0d reports and dropped %0d complete packets",
                       2 + lead, decoder_reports_kept, decoder_packets_dropped));
      end
      finish_traffic();
    end

    // A report offered in cycle n and taken at edge n + 1, the next user's packet complete
    load_traffic("reset_a");
    rpt_hold = 1'b1;
    start_traffic();
    while (llr_seen < llr_before_report[1] || !rpt_tvalid) core_cycles(1);
    held_report = rpt_seen;
    rpt_hold = 1'b0;
    $display("placement 4: core reset at %0t ps with report %0d held and %0d LLR words taken",
             $realtime, held_report, llr_seen);
    core_reset_placed("reset_b");
    if (placed_rpt_edge != 1) begin
      fail($sformatf("placement 4: report taken at edge n + %0d, expected n + 1", placed_rpt_edge));
    end
    if (decoder_reports_kept != held_report + 1 || decoder_packets_dropped == 0) begin
      fail("placement 4: the report taken at edge n + 1 was not kept, or no later packet was dropped");
    end
    finish_traffic();
    check_registers();
  endtask

  // Mid-traffic clk_cfg reset: started users finish, queued users wait for the new setup
  // Then the reset window, with a descriptor at each edge around the reset
  task automatic run_cfg_reset();
    int frozen_llr;
    int frozen_rpt;
    load_cfg("reset_b", 1'b1);
    load_cfg("reset_a", 1'b0);
    if (!cfg_same()) begin
      fail("reset_a and reset_b differ in configuration");
    end
    load_traffic("reset_a");
    power_on_reset();
    program_cfg(1'b1);
    check_registers();

    start_traffic();
    while (llr_seen == 0) cfg_cycles(1);
    $display("cfg reset at %0t ps after %0d of %0d LLR words", $realtime, llr_seen, llr_count);
    cfg_reset_pulse();
    model_reset();
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    check_registers();

    wait_idle();
    frozen_llr = llr_seen;
    frozen_rpt = rpt_seen;
    core_cycles(1000);
    if (llr_seen != frozen_llr || rpt_seen != frozen_rpt) begin
      fail("users started while the block was disabled");
    end
    if (rpt_seen == rpt_count) begin
      fail("no user was queued at the clk_cfg reset");
    end
    $display("%0d of %0d reports before the block is enabled again", rpt_seen, rpt_count);

    for (int i = 0; i < cfg_other_count; i++) begin
      cfg_memory[i] = cfg_other_memory[i];
    end
    program_cfg(1'b1);
    finish_traffic();

    load_traffic("reset_b");
    start_traffic();
    finish_traffic();
    check_registers();

    descriptor_window();
    check_registers();
  endtask

  // Random activity with no reset, then both resets at their minimum lengths
  task automatic run_both_reset();
    int activity_cycles;
    load_cfg("reset_a", 1'b0);
    load_traffic("reset_a");
    activity_cycles = sequence_range(40, 400);
    $display("both_reset: %0d cycles of random activity", activity_cycles);

    random_activity = 1'b1;
    for (int i = 0; i < activity_cycles / 2; i++) begin
      cfg_cycles(1);
      cfg_awaddr = 12'(sequence_random());
      cfg_awvalid = sequence_random() % 2 == 0;
      cfg_wdata = sequence_random();
      cfg_wstrb = 4'(sequence_random());
      cfg_wvalid = sequence_random() % 2 == 0;
      cfg_bready = sequence_random() % 2 == 0;
      cfg_araddr = 12'(sequence_random());
      cfg_arvalid = sequence_random() % 2 == 0;
      cfg_rready = sequence_random() % 2 == 0;
    end
    cfg_cycles(1);
    random_activity = 1'b0;
    stream_stop = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;

    cfg_cycles(1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES - 1);
    restart_token = restart_token + 1;
    stream_stop = 1'b0;
    stream_run = 1'b1;
    cfg_cycles(1);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    model_reset();
    read_expect(ADDR_PIVOT_FLOOR, 32'd16, RESP_OKAY);

    wait_core_ready();
    check_registers();
    program_cfg(1'b1);
    finish_traffic();
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Taps writes cut by resets
  // ---------------------------------------------------------------------------

  int taps_row_cursor = 0;

  // Rows are drawn in turn from those the traffic of the case reads
  logic [31:0] rows_read = '0;

  function automatic int next_taps_row();
    for (int attempt = 0; attempt < 32; attempt++) begin
      taps_row_cursor = (taps_row_cursor + 1) % 32;
      if (rows_read[taps_row_cursor]) return taps_row_cursor;
    end
    return taps_row_cursor;
  endfunction

  // A value with every tap changed
  function automatic logic [45:0] other_taps(input logic [45:0] value);
    return value ^ {1'b0, 15'h0155, 15'h02AA, 15'h0155};
  endfunction

  task automatic write_taps_row(input int row, input logic [45:0] value, input int expected);
    write_expect(ADDR_TAPS_LOW, value[31:0], RESP_OKAY);
    write_expect(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, expected);
  endtask

  task automatic run_taps_resets();
    int          duration;
    int          response;
    int          cycles;
    int          row;
    int          okay_count;
    int          refused_count;
    int          lost_count;
    logic [45:0] value;
    logic [31:0] status;
    string       outcome;

    load_cfg("reset_b", 1'b1);
    load_cfg("basic", 1'b0);
    load_traffic("basic");
    rows_read = taps_rows_read();
    $display("taps_resets: the traffic reads taps rows %08x", rows_read);
    power_on_reset();

    // Enable refused with no rows loaded
    write_expect(ADDR_CTRL, 32'd1, RESP_SLVERR);
    program_cfg(1'b0);
    if (model_taps_loaded != 32'hFFFF_FFFF) begin
      fail($sformatf("the case loads taps rows %08x, not all 32", model_taps_loaded));
    end
    check_registers();

    // Length of an undisturbed taps write
    row = next_taps_row();
    write_expect(ADDR_TAPS_LOW, model_taps[row][31:0], RESP_OKAY);
    axi_write(ADDR_TAPS + 12'(4 * row), {18'b0, model_taps[row][45:32]}, 4'hF, response, duration);
    if (response != RESP_OKAY) fail("undisturbed taps write refused");
    $display("taps_resets: a taps write takes %0d clk_cfg cycles", duration);

    // clk_core reset from each clk_core cycle of the write
    okay_count = 0;
    refused_count = 0;
    outcome = "";
    for (int offset = 0; offset <= 2 * duration + 2; offset++) begin
      row = next_taps_row();
      value = other_taps(model_taps[row]);
      write_expect(ADDR_TAPS_LOW, value[31:0], RESP_OKAY);
      fork
        axi_write(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, 4'hF, response, cycles);
        begin
          core_cycles(offset);
          core_reset_pulse();
        end
      join
      cfg_cycles(4);
      if (response == RESP_OKAY) begin
        okay_count++;
        outcome = {outcome, " O"};
        model_write(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]});
      end else if (response == RESP_SLVERR) begin
        refused_count++;
        outcome = {outcome, " S"};
      end else begin
        fail($sformatf("taps write with clk_core reset at cycle %0d: response %0d", offset, response));
      end
      if (offset == 0 && response != RESP_SLVERR) begin
        fail("taps write answered OKAY with rst_core_n asserted from its first cycle");
      end
      wait_core_ready();
      read_expect(ADDR_TAPS_LOADED, model_taps_loaded, RESP_OKAY);

      // Rows that took the new value go back to the case's value
      if (response == RESP_OKAY) begin
        write_taps_row(row, cfg_taps_row(row), RESP_OKAY);
      end
    end
    $display("taps_resets: clk_core reset in each cycle, %0d OKAY and %0d SLVERR:%s", okay_count, refused_count, outcome);
    if (okay_count == 0 || refused_count == 0) begin
      fail("the clk_core reset loop did not reach both outcomes");
    end

    // A taps write started inside a clk_core reset
    row = next_taps_row();
    value = other_taps(model_taps[row]);
    write_expect(ADDR_TAPS_LOW, value[31:0], RESP_OKAY);
    fork
      core_reset_pulse();
      begin
        cfg_cycles(2);
        write_expect(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, RESP_SLVERR);
      end
    join
    wait_core_ready();
    check_registers();

    // Traffic through the taps the loop left; a taps write while enabled and while busy
    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    llr_hold = 1'b1;
    start_traffic();
    do begin
      read_status(status);
    end while (status[0]);
    row = next_taps_row();
    value = other_taps(model_taps[row]);
    write_expect(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, RESP_SLVERR);
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    read_status(status);
    if (status[0] || status[1]) begin
      fail($sformatf("STATUS %08x with users held and the block disabled", status));
    end
    write_expect(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, RESP_SLVERR);
    write_expect(ADDR_TAPS_LOW, ~model_taps_low, RESP_SLVERR);
    write_expect(ADDR_RES_GAIN + 12'(4 * row), {16'b0, ~model_res_gain[row]}, RESP_SLVERR);
    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    llr_hold = 1'b0;
    finish_traffic();
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    wait_idle();

    // clk_cfg reset, then both resets, from each clk_cfg cycle of the write
    for (int kind = 0; kind < 2; kind++) begin
      okay_count = 0;
      refused_count = 0;
      lost_count = 0;
      outcome = "";
      for (int offset = 1; offset <= duration + 1; offset++) begin
        row = next_taps_row();
        value = other_taps(model_taps[row]);
        if (model_taps_low != value[31:0]) begin
          write_expect(ADDR_TAPS_LOW, value[31:0], RESP_OKAY);
        end
        fork
          axi_write(ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, 4'hF, response, cycles);
          begin
            cfg_cycles(offset - 1);
            cfg_abort = 1'b1;
            cfg_cycles(1);
            if (kind == 1) begin
              fork
                core_reset_pulse();
                cfg_reset_pulse();
              join
            end else begin
              cfg_reset_pulse();
            end
            cfg_abort = 1'b0;
          end
        join
        model_reset();

        // First clk_cfg cycle after the reset
        read_expect(ADDR_TAPS_LOADED, 32'h0, RESP_OKAY);
        if (response == RESP_OKAY) begin
          okay_count++;
          outcome = {outcome, " O"};
        end else if (response == RESP_SLVERR && kind == 1) begin
          refused_count++;
          outcome = {outcome, " S"};
        end else if (response == RESP_LOST) begin
          lost_count++;
          outcome = {outcome, " L"};
        end else begin
          fail($sformatf("taps write with reset kind %0d at clk_cfg cycle %0d: response %0d", kind, offset, response));
        end
        wait_core_ready();
        check_registers();
        write_expect(ADDR_CTRL, 32'd1, RESP_SLVERR);
      end
      $display("taps_resets: %s reset in each clk_cfg cycle, %0d OKAY, %0d SLVERR, %0d lost:%s",
               kind == 1 ? "both" : "clk_cfg", okay_count, refused_count, lost_count, outcome);
      if (lost_count == 0 || okay_count + refused_count == 0) begin
        fail("the reset loop did not reach both a lost and an answered write");
      end
    end

    // Enable refused with one row missing, then the full setup of the second set
    for (int i = 0; i <= MAX_CFG; i++) begin
      cfg_memory[i] = cfg_other_memory[i];
    end
    cfg_count = cfg_other_count;
    for (int r = 0; r < 31; r++) begin
      write_taps_row(r, cfg_taps_row(r), RESP_OKAY);
    end
    write_expect(ADDR_CTRL, 32'd1, RESP_SLVERR);
    program_cfg(1'b1);
    check_registers();
    load_traffic("reset_b");
    start_traffic();
    finish_traffic();
    check_registers();

    write_window();
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors and writes at the edges of a clk_cfg reset
  // ---------------------------------------------------------------------------

  // The window user runs under two setups. After each clk_cfg reset the bench
  // writes the other one, so the setup that a user took shows in its LLR words.
  localparam int CFG_RESET_LEAD = 16;

  string setup_name = "";
  string other_setup_name = "";

  function automatic string edge_text(input int offset);
    if (offset == 0) return "N";
    return offset < 0 ? $sformatf("N - %0d", -offset) : $sformatf("N + %0d", offset);
  endfunction

  function automatic void swap_setups();
    logic [44:0] entry;
    int          count;
    string       name;
    for (int i = 0; i <= MAX_CFG; i++) begin
      entry = cfg_memory[i];
      cfg_memory[i] = cfg_other_memory[i];
      cfg_other_memory[i] = entry;
    end
    count = cfg_count;
    cfg_count = cfg_other_count;
    cfg_other_count = count;
    name = setup_name;
    setup_name = other_setup_name;
    other_setup_name = name;
  endfunction

  // Every LLR word and the report must differ between the two setups
  task automatic check_window_outputs();
    logic [65:0] other_llr [0:MAX_LLR];
    logic [64:0] other_rpt [0:MAX_RPT];
    for (int i = 0; i <= MAX_LLR; i++) other_llr[i] = {1'b1, 65'h0};
    for (int i = 0; i <= MAX_RPT; i++) other_rpt[i] = {1'b1, 64'h0};
    $readmemh(case_file(other_setup_name, "llr.hex"), other_llr);
    $readmemh(case_file(other_setup_name, "rpt.hex"), other_rpt);
    for (int i = 0; i < llr_count; i++) begin
      if (other_llr[i] == llr_memory[i]) begin
        fail($sformatf("%s and %s give the same LLR word %0d", setup_name, other_setup_name, i));
      end
    end
    for (int j = 0; j < rpt_count; j++) begin
      if (other_rpt[j] == rpt_memory[j]) begin
        fail($sformatf("%s and %s give the same report %0d", setup_name, other_setup_name, j));
      end
    end
  endtask

  task automatic load_window_setups(input bit enable);
    load_cfg("window_b", 1'b1);
    load_cfg("window_a", 1'b0);
    setup_name = "window_a";
    other_setup_name = "window_b";
    if (cfg_same()) begin
      fail("window_a and window_b program the same setup");
    end
    load_traffic(setup_name);
    check_window_outputs();
    program_cfg(enable);
    check_registers();
  endtask

  // Called at the drive point of a clk_cfg cycle c, so N = c + CFG_RESET_LEAD + 2
  task automatic cfg_reset_placed();
    core_cycles(CFG_RESET_LEAD);
    cfg_reset_pulse();
  endtask

  // Called in the first clk_cfg cycle after the reset, with the window user
  // queued or started. A user that started before the reset completes on the
  // setup it took, and one that waits must start only once the other setup is
  // written and enabled. The outcome is S (started) or W (waited).
  task automatic settle_window_user(input string placement, input int errors_before, output string outcome);
    int frozen;
    if (cfg_high_edge - cfg_low_edge != longint'(2 * CFG_RESET_CYCLES)) begin
      fail($sformatf("%s: clk_cfg reset placed from edge %0d to %0d", placement, cfg_low_edge, cfg_high_edge));
    end
    model_reset();
    check_registers();
    wait_idle();
    frozen = re_sent;
    core_cycles(1000);
    swap_setups();
    program_cfg(1'b0);
    if (re_sent != frozen) begin
      fail($sformatf("%s: %0d RE beats taken with the block disabled after the reset", placement, re_sent - frozen));
    end

    // A waiting user is checked against the setup written now
    if (frozen == 0) begin
      load_traffic(setup_name);
      outcome = "W";
    end else begin
      outcome = "S";
      $display("%s: the user started on %s, first RE beat taken at edge %s", placement, other_setup_name,
               edge_text(int'(first_re_cycle - cfg_low_edge)));
    end
    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    finish_traffic();
    if (error_count > errors_before) begin
      $display("%s: %0d errors", placement, error_count - errors_before);
    end
  endtask

  // Descriptor taken at each edge from N - 12 to N + 12, with the block enabled
  // and idle, and its RE beats offered at full rate
  task automatic descriptor_window();
    string outcome;
    string outcomes;
    string placement;
    int    errors_before;
    int    waited;
    int    started;
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    wait_idle();
    load_window_setups(1'b1);

    outcomes = "";
    waited = 0;
    started = 0;
    for (int offset = -12; offset <= 12; offset++) begin
      placement = $sformatf("descriptor at edge %s", edge_text(offset));
      errors_before = error_count;
      load_traffic(setup_name);
      cfg_cycles(1);
      fork
        cfg_reset_placed();
        begin
          core_cycles(CFG_RESET_LEAD + offset);
          start_traffic();
        end
      join
      cfg_cycles(1);
      if (desc_sent != 1 || last_desc_edge - cfg_low_edge != longint'(offset)) begin
        fail($sformatf("%s: %0d taken, the last at edge N + %0d", placement, desc_sent, last_desc_edge - cfg_low_edge));
      end
      settle_window_user(placement, errors_before, outcome);

      // Once the enable has fallen, a later descriptor cannot start
      if (outcome == "S" && waited > 0) begin
        fail($sformatf("%s: started on the setup before the reset, after an earlier descriptor waited", placement));
      end
      if (outcome == "S") started++;
      if (outcome == "W") waited++;
      outcomes = {outcomes, " ", outcome};
    end
    $display("cfg_reset: descriptor at edges N - 12 to N + 12, S started before the reset, W waited:%s", outcomes);
    if (started == 0 || waited == 0) begin
      fail("the descriptor loop did not reach both a started and a waiting user");
    end
  endtask

  // AW and W offered in the clk_cfg cycle before edge N + offset and withdrawn
  // after it, as by a master that its own reset stops. A response is taken up
  // to edge M + 6.
  task automatic write_at_cfg_reset(input string placement, input logic [11:0] address, input logic [31:0] data,
                                    input int offset, output int response);
    int aw_before;
    int w_before;
    int b_before;
    aw_before = aw_taken;
    w_before = w_taken;
    b_before = b_taken;
    cfg_cycles(1);
    fork
      cfg_reset_placed();
      begin
        core_cycles(CFG_RESET_LEAD + offset);
        cfg_awaddr = address;
        cfg_wdata = data;
        cfg_wstrb = 4'hF;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cfg_bready = 1'b1;
        cfg_cycles(1);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
      end
    join
    cfg_cycles(4);
    cfg_bready = 1'b0;

    // Edges N and N + 2 can still take a transfer, the reset's later edges none
    if (offset <= 2) begin
      if (aw_taken - aw_before != 1 || w_taken - w_before != 1
          || last_aw_edge - cfg_low_edge != longint'(offset) || last_w_edge - cfg_low_edge != longint'(offset)) begin
        fail($sformatf("%s: AW and W not both taken at that edge (%0d and %0d taken, the last at N + %0d and N + %0d)",
                       placement, aw_taken - aw_before, w_taken - w_before, last_aw_edge - cfg_low_edge,
                       last_w_edge - cfg_low_edge));
      end
    end else if (aw_taken != aw_before || w_taken != w_before) begin
      fail($sformatf("%s: a write channel handshake inside the reset", placement));
    end
    if (b_taken - b_before > 1) begin
      fail($sformatf("%s: %0d write responses to one write", placement, b_taken - b_before));
    end
    response = b_taken != b_before ? last_b_response : RESP_LOST;
  endtask

  // CTRL = 1 at each clk_cfg edge from N - 8 to N + 8, then TAPS[r] at N and
  // N + 2, each with the block disabled and idle and the window user queued
  task automatic write_window();
    string       outcome;
    string       outcomes;
    string       placement;
    int          offset;
    int          response;
    int          errors_before;
    int          waited;
    int          started;
    int          row;
    logic [31:0] rows;
    logic [45:0] value;
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    wait_idle();
    load_window_setups(1'b0);
    rows = taps_rows_read();
    row = 0;
    while (row < 31 && !rows[row]) row++;

    outcomes = "";
    waited = 0;
    started = 0;
    for (int index = 0; index < 11; index++) begin
      errors_before = error_count;
      load_traffic(setup_name);
      start_traffic();
      core_cycles(8);
      if (desc_sent != 1 || re_sent != 0) begin
        fail($sformatf("window user not queued: %0d descriptors and %0d RE beats taken", desc_sent, re_sent));
      end

      if (index < 9) begin
        offset = 2 * (index - 4);
        placement = $sformatf("CTRL write at edge %s", edge_text(offset));
        write_at_cfg_reset(placement, ADDR_CTRL, 32'd1, offset, response);
      end else begin
        offset = 2 * (index - 9);
        placement = $sformatf("TAPS[%0d] write at edge %s", row, edge_text(offset));
        value = other_taps(model_taps[row]);
        write_expect(ADDR_TAPS_LOW, value[31:0], RESP_OKAY);
        write_at_cfg_reset(placement, ADDR_TAPS + 12'(4 * row), {18'b0, value[45:32]}, offset, response);
      end

      // A write before the reset is answered, and one that the reset cuts off is not
      if (offset <= -4 && response != RESP_OKAY) begin
        fail($sformatf("%s: response %0d, expected OKAY", placement, response));
      end else if (offset == -2 && response != RESP_OKAY && response != RESP_LOST) begin
        fail($sformatf("%s: response %0d", placement, response));
      end else if (offset >= 0 && response != RESP_LOST) begin
        fail($sformatf("%s: response %0d to a write that the reset cuts off", placement, response));
      end

      settle_window_user(placement, errors_before, outcome);
      if (offset >= 0 && outcome == "S") begin
        fail($sformatf("%s: the queued user started before the block was enabled again", placement));
      end
      if (outcome == "S") started++;
      if (outcome == "W") waited++;
      outcomes = {outcomes, " ", response == RESP_OKAY ? "O" : "-", outcome};

      write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
      wait_idle();
    end
    $display("taps_resets: CTRL at edges N - 8 to N + 8, TAPS[%0d] at N and N + 2, O answered, S started before the reset, W waited:%s",
             row, outcomes);
    if (started == 0 || waited == 0) begin
      fail("the write loop did not reach both a started and a waiting user");
    end
  endtask

  // ===========================================================================
  // Taps rows that a case reads
  // ===========================================================================

  // Recomputes the SNR bin and edge class of every pilot from the case's
  // descriptors and RE beats, so that the taps writes hit rows the traffic reads.

  function automatic bit descriptor_rejected(input logic [63:0] descriptor);
    int start_prb;
    int nprb;
    start_prb = int'(descriptor[20:12]);
    nprb = int'(descriptor[24:21]) + 1;
    return descriptor[63:53] != 0 || start_prb > 274 || descriptor[29:26] > 13
           || (descriptor[25] && descriptor[29:26] > 12) || descriptor[35:30] > 39
           || start_prb + nprb > 275;
  endfunction

  function automatic logic [2199:0] gold_bits(input logic [30:0] c_init);
    logic [30:0]   x1;
    logic [30:0]   x2;
    logic [2199:0] bits;
    x1 = 31'd1;
    x2 = c_init;
    for (int n = 0; n < 1600 + 2200; n++) begin
      if (n >= 1600) begin
        bits[n - 1600] = x1[0] ^ x2[0];
      end
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  function automatic int msb(input longint value);
    for (int b = 62; b >= 0; b--) begin
      if (value[b]) return b;
    end
    return -1;
  endfunction

  function automatic int saturate_16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic logic [31:0] taps_rows_read();
    logic [31:0]   rows;
    logic [127:0]  beats [0:383];
    logic [2199:0] bits;
    logic [63:0]   descriptor;
    int            beat;
    int            expected;
    int            taken;
    int            nprb;
    int            nsym;
    int            start_prb;
    int            symbol_number;
    int            m;
    int            c_i;
    int            c_q;
    int            y_i;
    int            y_q;
    int            h_i [0:3][0:3];
    int            h_q [0:3][0:3];
    longint        power;
    longint        energy;
    longint        noise;
    longint        c_init;
    longint        d_i;
    longint        d_q;
    int            snr_bin;
    int            pilot;
    int            edge_class;
    logic          ended;
    rows = '0;
    beat = 0;
    for (int user = 0; user < desc_count; user++) begin
      descriptor = desc_memory[user][63:0];
      if (descriptor_rejected(descriptor)) begin
        while (beat < re_count && !re_memory[beat][128]) beat++;
        beat++;
        continue;
      end
      nprb = int'(descriptor[24:21]) + 1;
      nsym = int'(descriptor[25]) + 1;
      start_prb = int'(descriptor[20:12]);
      expected = 12 * nprb * nsym;

      // Short streams are padded with zeros, long ones cut at re_tlast
      ended = 1'b0;
      for (taken = 0; taken < expected; taken++) begin
        if (ended || beat >= re_count) begin
          beats[taken] = '0;
        end else begin
          beats[taken] = re_memory[beat][127:0];
          ended = re_memory[beat][128];
          beat++;
        end
      end
      if (!ended) begin
        while (beat < re_count && !re_memory[beat][128]) beat++;
        beat++;
      end

      for (int s = 0; s < nsym; s++) begin
        symbol_number = int'(descriptor[29:26]) + s;
        c_init = ((longint'(1) << 17) * (14 * longint'(descriptor[35:30]) + longint'(symbol_number) + 1)
                  * (2 * longint'(descriptor[51:36]) + 1) + 2 * longint'(descriptor[51:36])) % (longint'(1) << 31);
        bits = gold_bits(c_init[30:0]);
        for (int p = 0; p < nprb; p++) begin
          power = 0;
          energy = 0;
          for (int k = 0; k < 4; k++) begin
            m = 4 * (start_prb + p) + k;
            c_i = bits[2 * m] ? -1 : 1;
            c_q = bits[2 * m + 1] ? -1 : 1;
            for (int a = 0; a < 4; a++) begin
              y_i = int'($signed(beats[s * 12 * nprb + 12 * p + 3 * k + 1][32 * a +: 16]));
              y_q = int'($signed(beats[s * 12 * nprb + 12 * p + 3 * k + 1][32 * a + 16 +: 16]));
              h_i[a][k] = saturate_16(longint'(y_i * c_i + y_q * c_q) >>> 1);
              h_q[a][k] = saturate_16(longint'(y_q * c_i - y_i * c_q) >>> 1);
              power = power + longint'(h_i[a][k]) * h_i[a][k] + longint'(h_q[a][k]) * h_q[a][k];
            end
          end
          for (int a = 0; a < 4; a++) begin
            for (int k = 0; k < 3; k++) begin
              d_i = longint'(h_i[a][k + 1]) - longint'(h_i[a][k]);
              d_q = longint'(h_q[a][k + 1]) - longint'(h_q[a][k]);
              energy = energy + d_i * d_i + d_q * d_q;
            end
          end
          noise = (energy * 683) >> 18;
          if (noise > 64'h7FFF_FFFF) noise = 64'h7FFF_FFFF;
          if (noise == 0) begin
            snr_bin = 7;
          end else if (power == 0) begin
            snr_bin = 0;
          end else begin
            snr_bin = msb(power) - msb(noise) - 8;
            if (snr_bin < 0) snr_bin = 0;
            if (snr_bin > 7) snr_bin = 7;
          end
          for (int k = 0; k < 4; k++) begin
            pilot = 4 * p + k;
            if (pilot == 0) begin
              edge_class = 1;
            end else if (pilot == 4 * nprb - 1) begin
              edge_class = 2;
            end else if (pilot == 1 || pilot == 4 * nprb - 2) begin
              edge_class = 3;
            end else begin
              edge_class = 0;
            end
            rows[4 * snr_bin + edge_class] = 1'b1;
          end
        end
      end
    end
    return rows;
  endfunction

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    core_random_state = core_random_state ^ (seed * 32'h9E37_79B9);
    sequence_random_state = sequence_random_state ^ (seed * 32'h85EB_CA6B);
    model_reset();
    for (int r = 0; r < 32; r++) model_taps[r] = '0;
    $display("test %s, seed %0d, clk_core period %0.5f ns", test_name, seed, period_ns);

    // Both resets asserted from time zero, except where the run starts without one
    if (test_name != "both_reset") begin
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
    end
    cfg_cycles(1);

    case (test_name)
      "basic":        run_basic();
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "reject":       run_reject();
      "dr_cases":     run_dr_cases();
      "long_user":    run_plain("long_user");
      "one_prb":      run_one_prb();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "both_reset":   run_both_reset();
      "taps_resets":  run_taps_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
