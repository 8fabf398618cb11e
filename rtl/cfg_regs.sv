// =============================================================================
// cfg_regs.sv : AXI4-Lite slave and configuration registers
// =============================================================================

module cfg_regs (
  input  logic             clk,
  input  logic             reset_early,
  input  logic             reset,
  input  logic [11:0]      cfg_awaddr,
  input  logic             cfg_awvalid,
  output logic             cfg_awready,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  input  logic             cfg_wvalid,
  output logic             cfg_wready,
  output logic [1:0]       cfg_bresp,
  output logic             cfg_bvalid,
  input  logic             cfg_bready,
  input  logic [11:0]      cfg_araddr,
  input  logic             cfg_arvalid,
  output logic             cfg_arready,
  output logic [31:0]      cfg_rdata,
  output logic [1:0]       cfg_rresp,
  output logic             cfg_rvalid,
  input  logic             cfg_rready,
  output logic             reg_enable,
  output logic [17:0]      reg_pivot_floor,
  output logic [15:0][15:0] reg_llr_scale,
  output logic [31:0][15:0] reg_res_gain,
  output logic             taps_request,
  output logic [4:0]       taps_row,
  output logic [45:0]      taps_data,
  input  logic             taps_acknowledge,
  input  logic             core_reset_status,
  input  logic             core_idle_status
);

  localparam logic [1:0]  Okay        = 2'b00;
  localparam logic [1:0]  SlaveError  = 2'b10;
  localparam logic [17:0] FloorReset  = 18'd16;
  localparam logic [15:0] GainReset   = 16'd4096;
  localparam logic [15:0] LlrReset    = 16'd256;

  // Address map, word addresses
  localparam logic [9:0]  CtrlWord    = 10'h000;
  localparam logic [9:0]  StatusWord  = 10'h001;
  localparam logic [9:0]  LoadedWord  = 10'h002;
  localparam logic [9:0]  FloorWord   = 10'h003;
  localparam logic [9:0]  TapsLowWord = 10'h004;
  localparam logic [5:0]  LlrBlock    = 6'h02;
  localparam logic [4:0]  TapsBlock   = 5'h02;
  localparam logic [4:0]  GainBlock   = 5'h03;

  logic        write_response_valid;
  logic        read_response_valid;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  logic [31:0] taps_loaded;
  logic [31:0] taps_low;

  logic        busy;
  logic        write_go;
  logic        read_go;
  logic        quiet;

  logic [9:0]  write_word;
  logic        write_format_ok;
  logic        write_ctrl;
  logic        write_floor;
  logic        write_taps_low;
  logic        write_llr;
  logic        write_taps;
  logic        write_gain;
  logic        write_error;
  logic        taps_start;

  logic [9:0]  read_word;
  logic        read_error;
  logic [31:0] read_value;

  // Channel holding registers
  assign write_address_held_next = (write_address_held | (cfg_awvalid & cfg_awready)) & ~(cfg_bvalid & cfg_bready);
  assign write_data_held_next    = (write_data_held | (cfg_wvalid & cfg_wready)) & ~(cfg_bvalid & cfg_bready);
  assign read_address_held_next  = (read_address_held | (cfg_arvalid & cfg_arready)) & ~(cfg_rvalid & cfg_rready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
    end
  end

  // Handshake outputs are gated by reset so that they are low from the first
  // reset cycle on
  assign cfg_awready = ~write_address_held & ~reset;
  assign cfg_wready  = ~write_data_held & ~reset;
  assign cfg_arready = ~read_address_held & ~reset;
  assign cfg_bvalid  = write_response_valid & ~reset;
  assign cfg_rvalid  = read_response_valid & ~reset;

  always_ff @(posedge clk) begin
    if (cfg_awvalid & cfg_awready) begin
      write_address <= cfg_awaddr;
    end
    if (cfg_wvalid & cfg_wready) begin
      write_data   <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
    if (cfg_arvalid & cfg_arready) begin
      read_address <= cfg_araddr;
    end
  end

  // One transaction at a time, a write ahead of a read
  // A write is stopped from the first reset stage on. The second stage alone
  // would let a write taken at the reset's first edge land for one cycle, and
  // clk_core would see it.
  assign busy     = write_response_valid | read_response_valid | taps_request;
  assign write_go = write_address_held & write_data_held & ~busy & ~reset_early;
  assign read_go  = read_address_held & ~write_go & ~busy;
  assign quiet    = ~reg_enable & core_idle_status;

  // Write decode
  assign write_word      = write_address[11:2];
  assign write_format_ok = (write_address[1:0] == 2'b00) & (&write_strobe);
  assign write_ctrl      = write_word == CtrlWord;
  assign write_floor     = write_word == FloorWord;
  assign write_taps_low  = write_word == TapsLowWord;
  assign write_llr       = write_word[9:4] == LlrBlock;
  assign write_taps      = write_word[9:5] == TapsBlock;
  assign write_gain      = write_word[9:5] == GainBlock;

  always_comb begin
    write_error = 1'b1;
    if (write_format_ok) begin
      if (write_ctrl) begin
        write_error = write_data[0] & ~(&taps_loaded);
      end else if (write_floor | write_taps_low | write_llr | write_taps | write_gain) begin
        write_error = ~quiet;
      end
    end
  end

  // The acknowledge drops one clk_core cycle after the request, so it is low
  // long before the next write can be accepted
  assign taps_start = write_go & write_taps & ~write_error;

  // Enable
  // Cleared on the first reset stage, so that clk_core stops new users before
  // its configuration copy can see the reset values
  always_ff @(posedge clk) begin
    if (reset_early | reset) begin
      reg_enable <= 1'b0;
    end else if (write_go & ~write_error & write_ctrl) begin
      reg_enable <= write_data[0];
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_pivot_floor <= FloorReset;
      reg_llr_scale   <= {16{LlrReset}};
      reg_res_gain    <= {32{GainReset}};
      taps_low        <= '0;
    end else if (write_go & ~write_error) begin
      if (write_floor) begin
        reg_pivot_floor <= write_data[17:0];
      end
      if (write_taps_low) begin
        taps_low <= write_data;
      end
      if (write_llr) begin
        reg_llr_scale[write_word[3:0]] <= write_data[15:0];
      end
      if (write_gain) begin
        reg_res_gain[write_word[4:0]] <= write_data[15:0];
      end
    end
  end

  // Taps request
  // Row and data come from the holding registers, which stay unchanged until
  // the write response has been taken. A request raised in clk_core reset is
  // never taken there, and ends with SLVERR once the status shows the reset.
  assign taps_row  = write_address[6:2];
  assign taps_data = {write_data[13:0], taps_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      taps_request <= 1'b0;
      taps_loaded  <= '0;
    end else if (taps_start) begin
      taps_request <= 1'b1;
    end else if (taps_request & (core_reset_status | taps_acknowledge)) begin
      taps_request <= 1'b0;
      if (taps_acknowledge) begin
        taps_loaded[taps_row] <= 1'b1;
      end
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      write_response_valid <= 1'b0;
      cfg_bresp            <= Okay;
    end else if (cfg_bvalid & cfg_bready) begin
      write_response_valid <= 1'b0;
    end else if (write_go & ~taps_start) begin
      write_response_valid <= 1'b1;
      cfg_bresp            <= write_error ? SlaveError : Okay;
    end else if (taps_request & (core_reset_status | taps_acknowledge)) begin
      write_response_valid <= 1'b1;
      cfg_bresp            <= taps_acknowledge ? Okay : SlaveError;
    end
  end

  // Read decode
  assign read_word = read_address[11:2];

  always_comb begin
    read_error = 1'b0;
    read_value = '0;
    if (read_address[1:0] != 2'b00) begin
      read_error = 1'b1;
    end else if (read_word == CtrlWord) begin
      read_value = {31'd0, reg_enable};
    end else if (read_word == StatusWord) begin
      read_value = {29'd0, core_reset_status, reg_enable, core_idle_status};
    end else if (read_word == LoadedWord) begin
      read_value = taps_loaded;
    end else if (read_word == FloorWord) begin
      read_value = {14'd0, reg_pivot_floor};
    end else if (read_word == TapsLowWord) begin
      read_value = taps_low;
    end else if (read_word[9:4] == LlrBlock) begin
      read_value = {16'd0, reg_llr_scale[read_word[3:0]]};
    end else if (read_word[9:5] == GainBlock) begin
      read_value = {16'd0, reg_res_gain[read_word[4:0]]};
    end else begin
      read_error = 1'b1;
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (reset) begin
      read_response_valid <= 1'b0;
      cfg_rresp           <= Okay;
      cfg_rdata           <= '0;
    end else if (cfg_rvalid & cfg_rready) begin
      read_response_valid <= 1'b0;
    end else if (read_go) begin
      read_response_valid <= 1'b1;
      cfg_rresp           <= read_error ? SlaveError : Okay;
      cfg_rdata           <= read_value;
    end
  end

endmodule
