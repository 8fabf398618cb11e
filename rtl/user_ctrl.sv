// =============================================================================
// user_ctrl.sv : descriptor checks, sequence, slots and contexts
// =============================================================================

module user_ctrl (
  input  logic            clk,
  input  logic            reset,
  input  logic            desc_valid,
  output logic            desc_ready,
  input  logic [63:0]     desc_data,
  input  logic            cfg_enable,
  output logic            start_valid,
  input  logic            start_ready,
  output logic [1:0]      start_seq,
  output logic            start_slot,
  output logic            start_reject,
  output logic            start_two_sym,
  output logic [3:0]      start_nprb_m1,
  output logic [3:0]      start_first_sym,
  output logic [5:0]      start_slot_num,
  output logic [15:0]     start_scr_id,
  output logic [8:0]      start_prb,
  output logic            start_irc,
  output logic [3:0]      ctx_valid,
  output logic [3:0][7:0] ctx_tag,
  output logic [3:0][3:0] ctx_cell,
  output logic [3:0]      ctx_irc,
  output logic [3:0]      ctx_two_sym,
  output logic [3:0][3:0] ctx_nprb_m1,
  output logic [3:0]      ctx_reject,
  output logic            ctx_start_valid,
  output logic [1:0]      ctx_start_seq,
  input  logic            ctx_release,
  input  logic [1:0]      ctx_release_seq,
  output logic            core_idle
);

  logic [7:0]  tag;
  logic [3:0]  cell_number;
  logic [10:0] reserved;
  logic [9:0]  last_prb;
  logic        bad_first_sym;
  logic        bad_slot_num;
  logic        bad_prb;
  logic        reject;

  logic [1:0]  sequence_number;
  logic        slot;
  logic        context_free;
  logic        fire;

  // Descriptor fields
  assign tag             = desc_data[7:0];
  assign cell_number     = desc_data[11:8];
  assign start_prb       = desc_data[20:12];
  assign start_nprb_m1   = desc_data[24:21];
  assign start_two_sym   = desc_data[25];
  assign start_first_sym = desc_data[29:26];
  assign start_slot_num  = desc_data[35:30];
  assign start_scr_id    = desc_data[51:36];
  assign start_irc       = desc_data[52];
  assign reserved        = desc_data[63:53];

  // Range checks
  assign last_prb      = 10'(start_prb) + 10'(start_nprb_m1);
  assign bad_first_sym = (start_first_sym > 4'd13) | (start_two_sym & (start_first_sym > 4'd12));
  assign bad_slot_num  = start_slot_num > 6'd39;
  assign bad_prb       = last_prb > 10'd274;
  assign reject        = (reserved != '0) | bad_first_sym | bad_slot_num | bad_prb;

  // Start handshake
  // The context of the next sequence number must be free, and contexts are
  // released in sequence order, so no other entry needs a look.
  assign context_free    = ~ctx_valid[sequence_number];
  assign start_valid     = desc_valid & cfg_enable & context_free;
  assign desc_ready      = cfg_enable & context_free & start_ready;
  assign fire            = start_valid & start_ready;
  assign start_seq       = sequence_number;
  assign start_slot      = slot;
  assign start_reject    = reject;
  assign ctx_start_valid = fire;
  assign ctx_start_seq   = sequence_number;

  // Sequence number and slot
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
      slot            <= 1'b0;
    end else if (fire) begin
      sequence_number <= sequence_number + 2'd1;
      slot            <= slot ^ ~reject;
    end
  end

  // Context table
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_valid   <= '0;
      ctx_tag     <= '0;
      ctx_cell    <= '0;
      ctx_irc     <= '0;
      ctx_two_sym <= '0;
      ctx_nprb_m1 <= '0;
      ctx_reject  <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fire && sequence_number == 2'(c)) begin
          ctx_valid[c]   <= 1'b1;
          ctx_tag[c]     <= tag;
          ctx_cell[c]    <= cell_number;
          ctx_irc[c]     <= start_irc;
          ctx_two_sym[c] <= start_two_sym;
          ctx_nprb_m1[c] <= start_nprb_m1;
          ctx_reject[c]  <= reject;
        end else if (ctx_release && ctx_release_seq == 2'(c)) begin
          ctx_valid[c] <= 1'b0;
        end
      end
    end
  end

  assign core_idle = ~|ctx_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ctx_release & ~ctx_valid[ctx_release_seq]))
        else $error("user_ctrl: release of a free context");
    end
  end

endmodule
