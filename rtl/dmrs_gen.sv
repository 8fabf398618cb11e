// =============================================================================
// dmrs_gen.sv : DMRS Gold sequence of both symbols of a user
// =============================================================================

module dmrs_gen
  import dmrs_jump_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            load,
  input  logic [5:0]      slot_num,
  input  logic [3:0]      first_sym,
  input  logic [15:0]     scr_id,
  input  logic [8:0]      start_prb,
  input  logic [1:0]      advance,
  output logic [1:0]      bits_valid,
  output logic [1:0][7:0] bits
);

  localparam int unsigned JUMPS_PER_STAGE = 3;
  localparam int unsigned JUMP_STAGES     = JUMP_COUNT / JUMPS_PER_STAGE;

  // ---------------------------------------------------------------------------
  // Seed fields
  // ---------------------------------------------------------------------------

  logic [15:0] user_scr_id;
  logic [8:0]  user_prb;
  logic        second_pending;
  logic        seed_valid;
  logic        seed_sym;
  logic [9:0]  seed_symbol_count;

  always_ff @(posedge clk) begin
    if (load) begin
      user_scr_id       <= scr_id;
      user_prb          <= start_prb;
      seed_symbol_count <= 10'(slot_num) * 10'd14 + 10'(first_sym) + 10'd1;
    end else if (second_pending) begin
      seed_symbol_count <= seed_symbol_count + 10'd1;
    end
  end

  // Symbol 0 enters the chain in the cycle after load, symbol 1 right behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
      seed_valid     <= 1'b0;
      seed_sym       <= 1'b0;
    end else begin
      second_pending <= load;
      seed_valid     <= load | second_pending;
      seed_sym       <= second_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // c_init and the advance by Nc
  // ---------------------------------------------------------------------------

  // Only the low 14 bits of the product survive the 2^17 factor mod 2^31, and
  // 2 x scr_id sits below them, so c_init is a concatenation
  logic [13:0] seed_product;
  logic [30:0] seed_state;

  assign seed_product = 14'(seed_symbol_count) * {user_scr_id[12:0], 1'b1};
  assign seed_state   = {seed_product, user_scr_id, 1'b0};

  // ---------------------------------------------------------------------------
  // Advance by 8 x start_prb
  // ---------------------------------------------------------------------------

  logic [JUMP_STAGES:1][30:0] jump_x1;
  logic [JUMP_STAGES:0][30:0] jump_x2;
  logic [JUMP_STAGES:0]       jump_sym;
  logic [JUMP_STAGES:0]       jump_valid;

  always_ff @(posedge clk) begin
    jump_x2[0]  <= gf2_apply(X2_ADVANCE_NC, seed_state);
    jump_sym[0] <= seed_sym;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      jump_valid[0] <= 1'b0;
    end else begin
      jump_valid[0] <= seed_valid;
    end
  end

  // Three conditional jumps per stage
  for (genvar stage = 1; stage <= JUMP_STAGES; stage++) begin : g_jump
    logic [30:0] stage_x1;
    logic [30:0] stage_x2;
    logic [30:0] entry_x1;

    // x1 starts from its fixed state after Nc
    if (stage == 1) begin : g_first
      assign entry_x1 = X1_START;
    end else begin : g_later
      assign entry_x1 = jump_x1[stage-1];
    end

    always_comb begin
      stage_x1 = entry_x1;
      stage_x2 = jump_x2[stage-1];
      for (int step = 0; step < JUMPS_PER_STAGE; step++) begin
        if (user_prb[(stage-1)*JUMPS_PER_STAGE+step]) begin
          stage_x1 = gf2_apply(X1_JUMP[((stage-1)*JUMPS_PER_STAGE+step)*MATRIX_BITS+:MATRIX_BITS], stage_x1);
          stage_x2 = gf2_apply(X2_JUMP[((stage-1)*JUMPS_PER_STAGE+step)*MATRIX_BITS+:MATRIX_BITS], stage_x2);
        end
      end
    end

    always_ff @(posedge clk) begin
      jump_x1[stage]  <= stage_x1;
      jump_x2[stage]  <= stage_x2;
      jump_sym[stage] <= jump_sym[stage-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        jump_valid[stage] <= 1'b0;
      end else begin
        jump_valid[stage] <= jump_valid[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per-symbol generators, one PRB per advance
  // ---------------------------------------------------------------------------

  logic [1:0][30:0] state_x1;
  logic [1:0][30:0] state_x2;

  for (genvar sym = 0; sym < 2; sym++) begin : g_symbol
    logic arrive;

    assign arrive = jump_valid[JUMP_STAGES] && (jump_sym[JUMP_STAGES] == 1'(sym));

    always_ff @(posedge clk) begin
      if (arrive) begin
        state_x1[sym] <= jump_x1[JUMP_STAGES];
        state_x2[sym] <= jump_x2[JUMP_STAGES];
      end else if (advance[sym]) begin
        state_x1[sym] <= gf2_apply(X1_STEP_PRB, state_x1[sym]);
        state_x2[sym] <= gf2_apply(X2_STEP_PRB, state_x2[sym]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset || load) begin
        bits_valid[sym] <= 1'b0;
      end else if (arrive) begin
        bits_valid[sym] <= 1'b1;
      end
    end

    assign bits[sym] = state_x1[sym][7:0] ^ state_x2[sym][7:0];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A new user must not load while the previous one is still in the chain
  always_ff @(posedge clk) begin
    if (!reset && load) begin
      assert (!second_pending && !seed_valid && (jump_valid == '0))
        else $error("dmrs_gen: load while the jump chain is busy");
    end
  end

endmodule
