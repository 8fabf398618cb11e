// =============================================================================
// desc_queue.sv : descriptor FIFO in the desc register file
// =============================================================================

module desc_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        scan_en,
  input  logic [63:0] desc_tdata,
  input  logic        desc_tvalid,
  output logic        desc_tready,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  localparam int Depth     = 64;
  localparam int SkidDepth = 3;

  logic        accepting;
  logic        pop;
  logic [6:0]  occupancy;
  logic [6:0]  queued;
  logic        room;
  logic        room_after_beat;

  logic        input_valid;
  logic [63:0] input_data;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  ram_count;
  logic        ram_read;
  logic [63:0] ram_data;
  logic [1:0]  read_pipe;

  logic [SkidDepth-1:0]       skid_valid;
  logic [SkidDepth-1:0][63:0] skid_data;
  logic [SkidDepth-1:0]       shifted_valid;
  logic [SkidDepth-1:0][63:0] shifted_data;
  logic [SkidDepth-1:0]       push_here;
  logic [2:0]                 pending;

  assign pop = desc_valid & desc_ready;

  // Port register, loaded in every cycle. The word is written to the register
  // file in the next cycle, when input_valid marks it as taken.
  assign desc_tready = accepting;

  always_ff @(posedge clk) begin
    input_valid <= desc_tvalid & accepting;
    input_data  <= desc_tdata;
  end

  // Occupancy behind the port register
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 7'(input_valid) - 7'(pop);
    end
  end

  // desc_tready for the next cycle, so the queue holds exactly 64. A word
  // taken in this cycle counts only while desc_tready is high, and the reset
  // terms close the port from the first reset cycle on.
  assign queued          = occupancy + 7'(input_valid) - 7'(pop);
  assign room            = ~reset & ~reset_early & (queued < 7'(Depth));
  assign room_after_beat = ~reset & ~reset_early & (queued + 7'(accepting) < 7'(Depth));

  always_ff @(posedge clk) begin
    accepting <= room_after_beat | (room & ~desc_tvalid);
  end

  // Register file
  rf_1r1w_64x64 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (ram_read),
    .read_address  (read_pointer),
    .read_data     (ram_data),
    .write         (input_valid),
    .write_address (write_pointer),
    .write_data    (input_data)
  );

  // Prefetch into the skid
  // A row becomes readable the cycle after its write, because a read in the
  // write cycle returns the old word.
  assign pending  = 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(skid_valid[2])
                  + 3'(read_pipe[0]) + 3'(read_pipe[1]) - 3'(pop);
  assign ram_read = (ram_count != '0) & (pending < 3'(SkidDepth));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ram_count     <= '0;
      read_pipe     <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(input_valid);
      read_pointer  <= read_pointer + 6'(ram_read);
      ram_count     <= ram_count + 7'(input_valid) - 7'(ram_read);
      read_pipe     <= {read_pipe[0], ram_read};
    end
  end

  // Skid, output at entry 0
  always_comb begin
    shifted_valid = skid_valid;
    shifted_data  = skid_data;
    if (pop) begin
      for (int i = 0; i < SkidDepth - 1; i++) begin
        shifted_valid[i] = skid_valid[i + 1];
        shifted_data[i]  = skid_data[i + 1];
      end
      shifted_valid[SkidDepth - 1] = 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < SkidDepth; i++) begin
      push_here[i] = read_pipe[1] & ~shifted_valid[i];
      if (i > 0) begin
        push_here[i] = push_here[i] & shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SkidDepth; i++) begin
      skid_data[i] <= push_here[i] ? ram_data : shifted_data[i];
    end
  end

  assign desc_valid = skid_valid[0];
  assign desc_data  = skid_data[0];

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_pipe[1] & (&shifted_valid)))
        else $error("desc_queue: skid overflow");
      assert (occupancy + 7'(input_valid) <= 7'(Depth))
        else $error("desc_queue: occupancy above 64");
      assert (!(desc_tvalid & desc_tready & (occupancy + 7'(input_valid) == 7'(Depth))))
        else $error("desc_queue: accepted while full");
    end
  end

endmodule
