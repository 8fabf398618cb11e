// =============================================================================
// ICGx1_ASAP7_75t_R.v : clock gate cell model for project simulations
// =============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  // Latch transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
