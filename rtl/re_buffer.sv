// =============================================================================
// re_buffer.sv : four RE banks, port priority and PRB release
// =============================================================================

module re_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              re_wr_valid,
  output logic              re_wr_ready,
  input  logic [1:0]        re_wr_bank,
  input  logic [7:0]        re_wr_row,
  input  logic [127:0]      re_wr_data,
  input  logic [1:0]        rr_valid,
  input  logic              rr_slot,
  input  logic [1:0][7:0]   rr_row,
  output logic [1:0][127:0] rr_data,
  input  logic              rel_valid,
  input  logic              rel_slot,
  input  logic [3:0]        rel_prb,
  input  logic              claim_valid,
  input  logic              claim_slot,
  input  logic [3:0]        claim_prb,
  output logic [1:0][15:0]  prb_free
);

  logic [3:0][127:0] bank_data;
  logic [1:0]        read_slot_issued;
  logic [1:0]        read_slot_returned;
  logic [31:0]       free_bits;

  // Combiner reads first, lane s on bank 2 x rr_slot + s
  assign re_wr_ready = ~(rr_valid[re_wr_bank[0]] & (rr_slot == re_wr_bank[1]));

  // Banks
  for (genvar B = 0; B < 4; B++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit  = rr_valid[B % 2] & (rr_slot == 1'(B / 2));
    assign write_hit = re_wr_valid & (re_wr_bank == 2'(B)) & ~read_hit;

    sram_sp_256x128 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_hit | write_hit),
      .write      (write_hit),
      .address    (read_hit ? rr_row[B % 2] : re_wr_row),
      .write_data (re_wr_data),
      .read_data  (bank_data[B])
    );
  end

  // Read data select per lane
  for (genvar S = 0; S < 2; S++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rr_valid[S]) begin
        read_slot_issued[S] <= rr_slot;
      end
      read_slot_returned[S] <= read_slot_issued[S];
    end

    assign rr_data[S] = bank_data[{read_slot_returned[S], 1'(S)}];
  end

  // Free PRB rows per slot, bit {slot, prb}
  always_ff @(posedge clk) begin
    if (reset) begin
      free_bits <= '1;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (claim_valid && {claim_slot, claim_prb} == 5'(i)) begin
          free_bits[i] <= 1'b0;
        end else if (rel_valid && {rel_slot, rel_prb} == 5'(i)) begin
          free_bits[i] <= 1'b1;
        end
      end
    end
  end

  assign prb_free = free_bits;

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(claim_valid & ~free_bits[{claim_slot, claim_prb}]))
        else $error("re_buffer: claim of a PRB that is not free");
      assert (!(rel_valid & free_bits[{rel_slot, rel_prb}]))
        else $error("re_buffer: release of a free PRB");
    end
  end

endmodule
