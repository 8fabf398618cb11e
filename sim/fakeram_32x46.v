// =============================================================================
// fakeram_32x46.v : behavioural model of the 32x46 SRAM macro
// =============================================================================

module fakeram_32x46 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [4:0]  addr_in,
  input      [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // A write returns the old word; a disabled cycle holds the output
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
