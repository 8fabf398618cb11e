// =============================================================================
// reset_pipe.sv : two-stage reset distribution pipeline
// =============================================================================

module reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic              reset_early,
  output logic [COPIES-1:0] reset
);

  logic stage;

  // The reset port is synchronous to clk, so two plain stages distribute it.
  // The second stage has one copy for each unit it serves, kept apart in
  // synthesis, so that each copy is placed among its own loads.
  always_ff @(posedge clk) begin
    stage <= ~reset_n;
  end

  // The port registers of the stream units clear on the first stage, so that
  // their ready and valid outputs are already low in the first reset cycle.
  assign reset_early = stage;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= stage;
    end

    assign reset[copy] = copy_q;
  end

endmodule
