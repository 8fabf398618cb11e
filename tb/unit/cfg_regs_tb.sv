// =============================================================================
// cfg_regs_tb.sv : registers, SLVERR rules, taps handshake and resets
// =============================================================================

`timescale 1ns / 1ps

module cfg_regs_tb;

  // Clocks, clk_cfg at half rate and phase-aligned
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.5;
    forever begin
      clk_cfg = ~clk_cfg;
      #1;
    end
  end

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic core_reset;
  logic cfg_reset_early;
  logic cfg_reset;

  reset_pipe u_core_reset (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .reset_early (),
    .reset       (core_reset)
  );

  reset_pipe u_cfg_reset (
    .clk         (clk_cfg),
    .reset_n     (rst_cfg_n),
    .reset_early (cfg_reset_early),
    .reset       (cfg_reset)
  );

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [11:0]       cfg_awaddr = '0;
  logic              cfg_awvalid = 1'b0;
  logic              cfg_awready;
  logic [31:0]       cfg_wdata = '0;
  logic [3:0]        cfg_wstrb = '0;
  logic              cfg_wvalid = 1'b0;
  logic              cfg_wready;
  logic [1:0]        cfg_bresp;
  logic              cfg_bvalid;
  logic              cfg_bready = 1'b0;
  logic [11:0]       cfg_araddr = '0;
  logic              cfg_arvalid = 1'b0;
  logic              cfg_arready;
  logic [31:0]       cfg_rdata;
  logic [1:0]        cfg_rresp;
  logic              cfg_rvalid;
  logic              cfg_rready = 1'b0;

  logic              reg_enable;
  logic [17:0]       reg_pivot_floor;
  logic [15:0][15:0] reg_llr_scale;
  logic [31:0][15:0] reg_res_gain;
  logic              taps_request;
  logic [4:0]        taps_row;
  logic [45:0]       taps_data;
  logic              taps_acknowledge;
  logic              core_reset_status;
  logic              core_idle_status;

  logic              core_idle = 1'b1;
  logic              cfg_enable;
  logic [17:0]       cfg_pivot_floor;
  logic [15:0][15:0] cfg_llr_scale;
  logic [31:0][15:0] cfg_res_gain;
  logic              taps_wr_valid;
  logic [4:0]        taps_wr_row;
  logic [45:0]       taps_wr_data;

  cfg_regs u_cfg_regs (
    .clk               (clk_cfg),
    .reset_early       (cfg_reset_early),
    .reset             (cfg_reset),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_bresp         (cfg_bresp),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .reg_enable        (reg_enable),
    .reg_pivot_floor   (reg_pivot_floor),
    .reg_res_gain      (reg_res_gain),
    .reg_llr_scale     (reg_llr_scale),
    .taps_request      (taps_request),
    .taps_row          (taps_row),
    .taps_data         (taps_data),
    .taps_acknowledge  (taps_acknowledge),
    .core_reset_status (core_reset_status),
    .core_idle_status  (core_idle_status)
  );

  cfg_shadow u_cfg_shadow (
    .clk               (clk_core),
    .reset             (core_reset),
    .core_idle         (core_idle),
    .reg_enable        (reg_enable),
    .reg_pivot_floor   (reg_pivot_floor),
    .reg_res_gain      (reg_res_gain),
    .reg_llr_scale     (reg_llr_scale),
    .taps_request      (taps_request),
    .taps_row          (taps_row),
    .taps_data         (taps_data),
    .taps_acknowledge  (taps_acknowledge),
    .core_reset_status (core_reset_status),
    .core_idle_status  (core_idle_status),
    .cfg_enable        (cfg_enable),
    .cfg_pivot_floor   (cfg_pivot_floor),
    .cfg_res_gain      (cfg_res_gain),
    .cfg_llr_scale     (cfg_llr_scale),
    .taps_wr_valid     (taps_wr_valid),
    .taps_wr_row       (taps_wr_row),
    .taps_wr_data      (taps_wr_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  localparam logic [1:0] Okay       = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  // ===========================================================================
  // Core side model: taps memory and idle
  // ===========================================================================

  logic [45:0] taps_memory [32];
  int          taps_writes [32];
  int          core_cycle = 0;
  int          last_taps_write_cycle = -1;
  bit          core_reset_seen = 1'b0;

  // The first cycle of a reset may still end a transfer, as at the ports
  bit core_reset_previous = 1'b0;
  bit request_previous = 1'b0;
  bit acknowledge_previous = 1'b0;
  int taps_writes_total = 0;
  int taps_writes_acknowledged = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (taps_wr_valid) begin
      if (core_reset && core_reset_previous) begin
        fail("taps write in clk_core reset");
      end
      if (!request_previous || !taps_request) begin
        fail("taps write of a withdrawn request");
      end
      taps_memory[taps_wr_row] = taps_wr_data;
      taps_writes[taps_wr_row]++;
      taps_writes_total++;
      last_taps_write_cycle = core_cycle;
    end
    if (taps_acknowledge && !acknowledge_previous) begin
      if (taps_writes_total == taps_writes_acknowledged) begin
        fail("taps acknowledge without a write");
      end
      taps_writes_acknowledged = taps_writes_total;
    end
    acknowledge_previous = taps_acknowledge;
    if (core_reset) begin
      core_reset_seen = 1'b1;
    end
    core_reset_previous = core_reset;
    request_previous    = taps_request;
  end

  // Shadow copy: enable every cycle, the rest while idle
  logic              previous_idle = 1'b1;
  logic              previous_enable = 1'b0;
  logic [17:0]       previous_floor;
  logic [31:0][15:0] previous_gain;
  logic [15:0][15:0] previous_llr;
  logic [17:0]       held_floor;
  logic [31:0][15:0] held_gain;
  logic [15:0][15:0] held_llr;
  bit                shadow_checked = 1'b0;

  always @(posedge clk_core) begin
    if (shadow_checked && !core_reset) begin
      if (cfg_enable !== previous_enable) begin
        fail("cfg_enable does not follow the register");
      end
      if (previous_idle) begin
        if (cfg_pivot_floor !== previous_floor || cfg_res_gain !== previous_gain || cfg_llr_scale !== previous_llr) begin
          fail("shadow copy differs while idle");
        end
      end else if (cfg_pivot_floor !== held_floor || cfg_res_gain !== held_gain || cfg_llr_scale !== held_llr) begin
        fail("shadow copy changed while a user is started");
      end
    end
    shadow_checked  = !core_reset;
    previous_idle   = core_idle;
    previous_enable = reg_enable;
    previous_floor  = reg_pivot_floor;
    previous_gain   = reg_res_gain;
    previous_llr    = reg_llr_scale;
    held_floor      = cfg_pivot_floor;
    held_gain       = cfg_res_gain;
    held_llr        = cfg_llr_scale;
    if (core_idle) begin
      held_floor = reg_pivot_floor;
      held_gain  = reg_res_gain;
      held_llr   = reg_llr_scale;
    end
  end

  // AXI outputs stay low in clk_cfg reset
  always @(posedge clk_cfg) begin
    if (cfg_reset && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
      fail("AXI ready or valid high in clk_cfg reset");
    end
  end

  // Status sample against the core
  always @(posedge clk_cfg) begin
    if (!cfg_reset && core_idle_status === 1'b0 && core_reset_status === 1'b1) begin
      fail("core busy while in reset");
    end
  end

  // ===========================================================================
  // AXI4-Lite master, driven and sampled at falling edges of clk_cfg
  // ===========================================================================

  bit abort_access = 1'b0;

  // Address and data channels with their own random delays, then the response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    bit address_transfer;
    bit data_transfer;
    bit response_transfer;
    int address_delay;
    int data_delay;
    int cycles;
    address_done  = 1'b0;
    data_done     = 1'b0;
    done          = 1'b0;
    response      = 2'bxx;
    address_delay = $urandom_range(0, 2);
    data_delay    = $urandom_range(0, 2);
    cycles        = 0;
    while (!done && !abort_access && cycles < 200) begin
      cycles++;
      if (!address_done) begin
        if (address_delay > 0) begin
          address_delay--;
        end else begin
          cfg_awaddr  = address;
          cfg_awvalid = 1'b1;
        end
      end
      if (!data_done) begin
        if (data_delay > 0) begin
          data_delay--;
        end else begin
          cfg_wdata  = data;
          cfg_wstrb  = strobe;
          cfg_wvalid = 1'b1;
        end
      end
      cfg_bready = address_done && data_done && ($urandom_range(0, 1) == 0);

      // Readies are registered, so they are stable here
      address_transfer  = cfg_awvalid && cfg_awready;
      data_transfer     = cfg_wvalid && cfg_wready;
      response_transfer = cfg_bvalid && cfg_bready;
      if (response_transfer) begin
        response = cfg_bresp;
      end
      @(negedge clk_cfg);
      if (address_transfer) begin
        address_done = 1'b1;
        cfg_awvalid  = 1'b0;
      end
      if (data_transfer) begin
        data_done  = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (response_transfer) begin
        done       = 1'b1;
        cfg_bready = 1'b0;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    bit address_done;
    address_done = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    while (!address_done && !abort_access) begin
      address_done = cfg_arready;
      @(negedge clk_cfg);
    end
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid && !abort_access) begin
      @(negedge clk_cfg);
    end
    repeat ($urandom_range(0, 2)) @(negedge clk_cfg);
    cfg_rready = 1'b1;
    while (!done && !abort_access) begin
      if (cfg_rvalid) begin
        done     = 1'b1;
        response = cfg_rresp;
        data     = cfg_rdata;
      end
      @(negedge clk_cfg);
    end
    cfg_rready = 1'b0;
  endtask

  // Checked accesses
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit         done;
    axi_write(address, data, strobe, response, done);
    if (!done) begin
      fail($sformatf("%s: write to %h did not complete", what, address));
    end else if (response !== expected) begin
      fail($sformatf("%s: write to %h gave %b, expected %b", what, address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_read(address, data, response, done);
    if (!done) begin
      fail($sformatf("%s: read of %h did not complete", what, address));
    end else if (response !== expected) begin
      fail($sformatf("%s: read of %h gave %b, expected %b", what, address, response, expected));
    end else if (expected == Okay && data !== expected_data) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected_data));
    end
  endtask

  // ===========================================================================
  // Register model
  // ===========================================================================

  logic        model_enable;
  logic [31:0] model_loaded;
  logic [17:0] model_floor;
  logic [31:0] model_taps_low;
  logic [15:0] model_gain [32];
  logic [15:0] model_llr [16];

  task automatic model_reset();
    model_enable   = 1'b0;
    model_loaded   = '0;
    model_floor    = 18'd16;
    model_taps_low = '0;
    for (int r = 0; r < 32; r++) begin
      model_gain[r] = 16'd4096;
    end
    for (int c = 0; c < 16; c++) begin
      model_llr[c] = 16'd256;
    end
  endtask

  task automatic check_all(input string what);
    read_expect(12'h000, {31'd0, model_enable}, Okay, what);
    read_expect(12'h004, {29'd0, 1'b0, model_enable, core_idle}, Okay, what);
    read_expect(12'h008, model_loaded, Okay, what);
    read_expect(12'h00C, {14'd0, model_floor}, Okay, what);
    read_expect(12'h010, model_taps_low, Okay, what);
    for (int c = 0; c < 16; c++) begin
      read_expect(12'h080 + 12'(4 * c), {16'd0, model_llr[c]}, Okay, what);
    end
    for (int r = 0; r < 32; r++) begin
      read_expect(12'h180 + 12'(4 * r), {16'd0, model_gain[r]}, Okay, what);
    end
  endtask

  // Taps row write with its check
  logic [45:0] expected_taps [32];
  int          resets_inside = 0;
  int          near_end_okay = 0;
  int          outcome [4] = '{0, 0, 0, 0};

  task automatic taps_write(input int row, input logic [45:0] value, input logic [1:0] expected, input string what);
    int writes_before;
    writes_before = taps_writes[row];
    write_expect(12'h010, value[31:0], 4'hF, Okay, what);
    model_taps_low = value[31:0];
    write_expect(12'h100 + 12'(4 * row), {18'd0, value[45:32]}, 4'hF, expected, what);
    if (expected == Okay) begin
      model_loaded[row] = 1'b1;
      expected_taps[row] = value;
      if (taps_writes[row] != writes_before + 1) begin
        fail($sformatf("%s: row %0d written %0d times", what, row, taps_writes[row] - writes_before));
      end else if (taps_memory[row] !== value) begin
        fail($sformatf("%s: row %0d holds %h, expected %h", what, row, taps_memory[row], value));
      end
    end else if (taps_writes[row] != writes_before) begin
      fail($sformatf("%s: refused row %0d was written", what, row));
    end
  endtask

  // ===========================================================================
  // Reset during a taps write
  // ===========================================================================

  // Asserts the chosen resets a given number of clk_core cycles after the
  // write is presented, at their minimum lengths, then checks that the
  // handshake recovers and the row holds either its old or its new value.
  task automatic taps_reset_case(input int offset, input bit core, input bit cfg);
    int           row;
    logic [45:0]  value;
    logic [45:0]  old_value;
    int           writes_before;
    logic [1:0]   response;
    bit           done;
    bit           write_finished;
    bit           reset_applied;
    row   = $urandom_range(0, 31);
    value = {$urandom(), $urandom()};
    old_value = taps_memory[row];
    write_expect(12'h010, value[31:0], 4'hF, Okay, "taps low before reset");
    model_taps_low = value[31:0];
    writes_before = taps_writes[row];
    response = 2'bxx;
    write_finished = 1'b0;
    reset_applied = 1'b0;
    core_reset_seen = 1'b0;
    fork
      begin
        axi_write(12'h100 + 12'(4 * row), {18'd0, value[45:32]}, 4'hF, response, done);
        write_finished = 1'b1;
      end
      begin
        repeat (offset) @(negedge clk_core);
        if (!write_finished) begin
          reset_applied = 1'b1;
          if (core) begin
            rst_core_n = 1'b0;
          end
          if (cfg) begin
            rst_cfg_n = 1'b0;
            abort_access = 1'b1;
          end
          // 16 clk_core cycles are 8 clk_cfg cycles
          repeat (16) @(negedge clk_core);
          rst_core_n = 1'b1;
          rst_cfg_n  = 1'b1;
        end
      end
    join
    abort_access = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    repeat (4) @(negedge clk_cfg);
    if (cfg && reset_applied) begin
      model_reset();
      for (int r = 0; r < 32; r++) begin
        expected_taps[r] = taps_memory[r];
      end
    end

    // Row holds the old or the new value, written at most once
    if (taps_writes[row] > writes_before + 1) begin
      fail($sformatf("reset case %0d%0d%0d: row written twice", offset, core, cfg));
    end
    if (taps_writes[row] == writes_before + 1 && taps_memory[row] !== value) begin
      fail($sformatf("reset case %0d%0d%0d: row written with %h", offset, core, cfg, taps_memory[row]));
    end
    if (reset_applied && !cfg && done) begin
      outcome[{response == Okay, taps_writes[row] != writes_before}]++;
    end
    if (!(cfg && reset_applied) && done) begin
      if (response == Okay) begin
        if (taps_writes[row] != writes_before + 1) begin
          fail($sformatf("reset case %0d%0d%0d: OKAY without a write", offset, core, cfg));
        end
        model_loaded[row] = 1'b1;
      end else if (!core_reset_seen) begin
        fail($sformatf("reset case %0d%0d%0d: SLVERR without a core reset", offset, core, cfg));
      end
    end
    if (!(cfg && reset_applied) && !done) begin
      fail($sformatf("reset case %0d%0d%0d: taps write did not complete", offset, core, cfg));
    end
    expected_taps[row] = taps_memory[row];
    resets_inside += int'(reset_applied);

    // The handshake recovers: a taps write right after completes
    taps_write(row, value ^ 46'h155, Okay, "taps write after reset");
  endtask

  // A taps write started a few cycles before or after a clk_core reset ends
  // completes, and its response tells whether the row was written.
  task automatic taps_near_reset_end(input int offset);
    int          row;
    logic [45:0] value;
    int          writes_before;
    logic [1:0]  response;
    bit          done;
    row   = $urandom_range(0, 31);
    value = {$urandom(), $urandom()};
    write_expect(12'h010, value[31:0], 4'hF, Okay, "taps low near reset end");
    model_taps_low = value[31:0];
    writes_before = taps_writes[row];
    @(negedge clk_core);
    rst_core_n = 1'b0;
    fork
      begin
        repeat (16) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4 + offset) @(negedge clk_core);
        @(negedge clk_cfg);
        axi_write(12'h100 + 12'(4 * row), {18'd0, value[45:32]}, 4'hF, response, done);
      end
    join
    if (!done) begin
      fail($sformatf("taps write %0d cycles into a core reset did not complete", 4 + offset));
    end else if ((response == Okay) != (taps_writes[row] == writes_before + 1)) begin
      fail($sformatf("taps write %0d cycles into a core reset: response %b, %0d writes", 4 + offset, response,
                     taps_writes[row] - writes_before));
    end else if (response == Okay) begin
      model_loaded[row] = 1'b1;
      expected_taps[row] = value;
      near_end_okay++;
    end
    repeat (4) @(negedge clk_cfg);
  endtask

  // ===========================================================================
  // Writes at the first edges of a clk_cfg reset
  // ===========================================================================

  // A write whose handshakes complete at the first or second edge that
  // samples rst_cfg_n low must change nothing, in clk_cfg or in clk_core.
  bit          edge_watch = 1'b0;
  bit          edge_enable_seen = 1'b0;
  bit          edge_floor_seen = 1'b0;
  bit          edge_request_seen = 1'b0;
  logic [17:0] edge_floor_value = '0;

  always @(posedge clk_core) begin
    if (edge_watch) begin
      edge_enable_seen  |= reg_enable | cfg_enable;
      edge_floor_seen   |= (reg_pivot_floor == edge_floor_value) | (cfg_pivot_floor == edge_floor_value);
      edge_request_seen |= taps_request;
    end
  end

  task automatic write_at_reset_edge(input int edge_index, input logic [11:0] address, input logic [31:0] data,
                                     input string what);
    int writes_before;
    bit response_seen;
    writes_before = taps_writes_total;
    response_seen = 1'b0;
    edge_enable_seen  = 1'b0;
    edge_floor_seen   = 1'b0;
    edge_request_seen = 1'b0;
    edge_watch = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (edge_index) @(negedge clk_cfg);
    if (!(cfg_awready && cfg_wready)) begin
      fail($sformatf("%s at reset edge %0d: slave not ready", what, edge_index));
    end
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (8 - edge_index - 1) begin
      response_seen |= cfg_bvalid;
      @(negedge clk_cfg);
    end
    rst_cfg_n = 1'b1;
    repeat (6) begin
      response_seen |= cfg_bvalid;
      @(negedge clk_cfg);
    end
    cfg_bready = 1'b0;
    edge_watch = 1'b0;
    model_reset();
    if (response_seen) begin
      fail($sformatf("%s at reset edge %0d: a response came", what, edge_index));
    end
    if (edge_enable_seen) begin
      fail($sformatf("%s at reset edge %0d: the block was enabled", what, edge_index));
    end
    if (edge_floor_seen) begin
      fail($sformatf("%s at reset edge %0d: the floor took the written value", what, edge_index));
    end
    if (edge_request_seen || taps_writes_total != writes_before) begin
      fail($sformatf("%s at reset edge %0d: a taps row was requested or written", what, edge_index));
    end
    check_all($sformatf("%s at reset edge %0d", what, edge_index));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    logic [31:0] data;
    bit          done;
    bit          read_done;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    int          offsets;
    logic [11:0] unmapped [11] = '{12'h014, 12'h03C, 12'h040, 12'h05C, 12'h060, 12'h07C, 12'h0C0, 12'h0FC, 12'h200,
                                   12'h400, 12'hFFC};

    model_reset();
    for (int r = 0; r < 32; r++) begin
      taps_writes[r] = 0;
    end
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (6) @(negedge clk_cfg);

    // Reset values
    check_all("reset values");

    // Every RW register, masked to its width
    value = $urandom();
    write_expect(12'h00C, value, 4'hF, Okay, "pivot floor");
    model_floor = value[17:0];
    value = $urandom();
    write_expect(12'h010, value, 4'hF, Okay, "taps low");
    model_taps_low = value;
    for (int c = 0; c < 16; c++) begin
      value = $urandom();
      write_expect(12'h080 + 12'(4 * c), value, 4'hF, Okay, "llr scale");
      model_llr[c] = value[15:0];
    end
    for (int r = 0; r < 32; r++) begin
      value = $urandom();
      write_expect(12'h180 + 12'(4 * r), value, 4'hF, Okay, "res gain");
      model_gain[r] = value[15:0];
    end
    check_all("written values");
    if (cfg_pivot_floor !== model_floor || cfg_res_gain[5] !== model_gain[5] || cfg_res_gain[31] !== model_gain[31] || cfg_llr_scale[11] !== model_llr[11]) begin
      fail("shadow copy not taken while idle");
    end

    // SLVERR rules, nothing changes
    write_expect(12'h00E, 32'h1, 4'hF, SlaveError, "misaligned write");
    write_expect(12'h00C, 32'h1, 4'h7, SlaveError, "partial strobe");
    write_expect(12'h00C, 32'h1, 4'h0, SlaveError, "empty strobe");
    write_expect(12'h004, 32'h0, 4'hF, SlaveError, "status write");
    write_expect(12'h008, 32'hFFFFFFFF, 4'hF, SlaveError, "taps loaded write");
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'h5, 4'hF, SlaveError, "unmapped write");
      read_expect(unmapped[i], 32'h0, SlaveError, "unmapped read");
    end
    read_expect(12'h002, 32'h0, SlaveError, "misaligned read");
    read_expect(12'h181, 32'h0, SlaveError, "misaligned read");
    read_expect(12'h100, 32'h0, SlaveError, "taps read");
    read_expect(12'h17C, 32'h0, SlaveError, "taps read");
    write_expect(12'h000, 32'h1, 4'hF, SlaveError, "enable with no taps");
    check_all("after SLVERR");

    // Taps rows, then enable
    for (int r = 0; r < 32; r++) begin
      if (r == 31) begin
        write_expect(12'h000, 32'h1, 4'hF, SlaveError, "enable with one row unloaded");
      end
      taps_write(r, {$urandom(), $urandom()}, Okay, "taps row");
    end
    check_all("taps loaded");
    write_expect(12'h000, 32'hFFFFFFFF, 4'hF, Okay, "enable");
    model_enable = 1'b1;
    check_all("enabled");

    // Writes refused while enabled
    write_expect(12'h00C, 32'h7, 4'hF, SlaveError, "floor while enabled");
    write_expect(12'h010, 32'h7, 4'hF, SlaveError, "taps low while enabled");
    write_expect(12'h184, 32'h7, 4'hF, SlaveError, "res gain while enabled");
    write_expect(12'h0BC, 32'h7, 4'hF, SlaveError, "llr scale while enabled");
    write_expect(12'h104, 32'h7, 4'hF, SlaveError, "taps while enabled");

    // Writes refused while busy, even disabled; the copy holds
    @(negedge clk_core);
    core_idle = 1'b0;
    repeat (4) @(negedge clk_cfg);
    write_expect(12'h000, 32'h0, 4'hF, Okay, "disable while busy");
    model_enable = 1'b0;
    write_expect(12'h00C, 32'h7, 4'hF, SlaveError, "floor while busy");
    write_expect(12'h1FC, 32'h7, 4'hF, SlaveError, "res gain while busy");
    write_expect(12'h108, 32'h7, 4'hF, SlaveError, "taps while busy");
    check_all("busy");

    // A clk_cfg reset while busy: registers return to reset values, the copy holds
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    model_reset();
    read_expect(12'h000, 32'h0, Okay, "first access after clk_cfg reset");
    if (cfg_pivot_floor === 18'd16 || cfg_enable !== 1'b0) begin
      fail("shadow copy did not hold through a clk_cfg reset, or enable stayed");
    end
    check_all("after clk_cfg reset while busy");
    @(negedge clk_core);
    core_idle = 1'b1;
    repeat (4) @(negedge clk_cfg);
    if (cfg_pivot_floor !== 18'd16) begin
      fail("shadow copy not refreshed when idle");
    end

    // Write and read together: the write goes first
    @(negedge clk_cfg);
    cfg_awaddr  = 12'h00C;
    cfg_wdata   = 32'h2_1234;
    cfg_wstrb   = 4'hF;
    cfg_araddr  = 12'h00C;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_arvalid = 1'b1;
    if (!(cfg_awready && cfg_wready && cfg_arready)) begin
      fail("slave not ready for a write beside a read");
    end
    @(negedge clk_cfg);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready  = 1'b1;
    cfg_rready  = 1'b1;
    read_done   = 1'b0;
    done        = 1'b0;
    for (int i = 0; i < 10; i++) begin
      if (cfg_bvalid) begin
        done     = 1'b1;
        response = cfg_bresp;
      end
      if (cfg_rvalid) begin
        read_done     = 1'b1;
        read_response = cfg_rresp;
        read_data     = cfg_rdata;
        if (!done) begin
          fail("read served before the write beside it");
        end
      end
      @(negedge clk_cfg);
    end
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    model_floor = 18'h2_1234;
    if (!done || response !== Okay || !read_done || read_response !== Okay || read_data !== 32'h2_1234) begin
      fail($sformatf("read beside a write gave %h", read_data));
    end

    // Taps write while clk_core is in reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    read_expect(12'h004, 32'h5, Okay, "status in core reset");
    taps_write(3, 46'h1234_5678_9ABC, SlaveError, "taps in core reset");
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_cfg);
    read_expect(12'h004, 32'h1, Okay, "status after core reset");
    check_all("after core reset");

    // Resets in each cycle of a taps write
    offsets = 0;
    for (int offset = 0; offset < 24; offset++) begin
      taps_reset_case(offset, 1'b1, 1'b0);
      taps_reset_case(offset, 1'b0, 1'b1);
      taps_reset_case(offset, 1'b1, 1'b1);
      offsets++;
    end
    // Taps writes issued around the end of a clk_core reset
    for (int offset = 0; offset < 20; offset++) begin
      taps_near_reset_end(offset);
    end

    $display("reset cases: %0d offsets, three reset kinds each, %0d with the reset inside the write", offsets,
             resets_inside);
    $display("writes near a reset end: %0d of 20 OKAY", near_end_okay);
    $display("core reset outcomes: SLVERR unwritten %0d, SLVERR written %0d, OKAY written %0d", outcome[0],
             outcome[1], outcome[3]);
    if (outcome[2] != 0 || outcome[1] != 0) begin
      fail("taps response does not tell whether the row was written");
    end
    check_all("after reset cases");

    // Writes at the first two edges of a clk_cfg reset
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      for (int r = 0; r < 32; r++) begin
        taps_write(r, {$urandom(), $urandom()}, Okay, "taps row before edge write");
      end
      write_at_reset_edge(edge_index, 12'h000, 32'h1, "CTRL write");
      edge_floor_value = 18'h2_5A5A;
      write_at_reset_edge(edge_index, 12'h00C, {14'd0, edge_floor_value}, "PIVOT_FLOOR write");
      write_expect(12'h010, 32'h1357_9BDF, 4'hF, Okay, "taps low before edge write");
      model_taps_low = 32'h1357_9BDF;
      write_at_reset_edge(edge_index, 12'h100 + 12'(4 * (20 + edge_index)), 32'h2AAA, "TAPS write");
    end
    $display("writes at the first two edges of a clk_cfg reset: CTRL, PIVOT_FLOOR and TAPS checked");

    // Taps memory holds every expected row
    for (int r = 0; r < 32; r++) begin
      if (taps_writes[r] > 0 && taps_memory[r] !== expected_taps[r] && model_loaded[r]) begin
        fail($sformatf("row %0d holds %h, expected %h", r, taps_memory[r], expected_taps[r]));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS cfg_regs_tb");
    end else begin
      $display("BENCH FAIL cfg_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL cfg_regs_tb: timeout");
    $finish;
  end

endmodule
