// =============================================================================
// ingest.sv : RE buffer writes and pilot least-squares estimates
// =============================================================================

module ingest (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      reset_early,

  input  logic                      start_valid,
  output logic                      start_ready,
  input  logic [1:0]                start_seq,
  input  logic                      start_slot,
  input  logic                      start_reject,
  input  logic                      start_two_sym,
  input  logic [3:0]                start_nprb_m1,
  input  logic [3:0]                start_first_sym,
  input  logic [5:0]                start_slot_num,
  input  logic [15:0]               start_scr_id,
  input  logic [8:0]                start_prb,
  input  logic                      start_irc,

  input  logic [127:0]              re_tdata,
  input  logic                      re_tvalid,
  input  logic                      re_tlast,
  output logic                      re_tready,

  output logic                      re_wr_valid,
  input  logic                      re_wr_ready,
  output logic [1:0]                re_wr_bank,
  output logic [7:0]                re_wr_row,
  output logic [127:0]              re_wr_data,

  input  logic [1:0][15:0]          prb_free,
  output logic                      claim_valid,
  output logic                      claim_slot,
  output logic [3:0]                claim_prb,

  output logic                      est_valid,
  input  logic                      est_ready,
  output logic [1:0]                est_seq,
  output logic                      est_slot,
  output logic [3:0]                est_prb,
  output logic                      est_sym,
  output logic                      est_last_prb,
  output logic                      est_two_sym,
  output logic                      est_irc,
  output logic [3:0][3:0][31:0]     est_h,
  output logic [30:0]               est_nf,
  output logic [2:0]                est_bin,

  output logic                      len_flag_valid,
  output logic [1:0]                len_flag_seq
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } user_state_t;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  // Two entries behind a registered re_tready, so a stall reaches the port one
  // cycle late and the buffer takes the beat still in flight. The port register
  // is one entry and takes the port in every cycle that re_tready is high, the
  // skid entry the other. The port then reaches only the port register and the
  // re_tready register, through one gate each.
  logic [127:0] port_data;
  logic         port_last;
  logic         port_valid;
  logic         port_loaded;
  logic         port_pop;
  logic         port_keep;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_valid;
  logic         skid_next;
  logic [3:0]   skid_select;
  logic         skid_pop;
  logic [1:0]   buffer_level;
  logic         buffer_pop;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         stream_armed;
  logic         stream_open;
  logic         last_taken;
  logic         start_accept;
  logic         input_closed;
  logic         input_open;
  logic         open_held;
  logic         open_if_idle;
  logic         open_if_beat;

  assign re_tready = input_open;

  // Skid entry first, as it holds the older beat
  assign head_valid = skid_valid || port_valid;
  assign head_last  = skid_valid ? skid_last : port_last;
  assign skid_pop   = buffer_pop && skid_valid;
  assign port_pop   = buffer_pop && !skid_valid;
  assign port_keep  = port_valid && !port_pop;

  // Head data, one antenna per select copy
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_head
    assign head_data[32*antenna+:32] = skid_select[antenna] ? skid_data[32*antenna+:32] : port_data[32*antenna+:32];
  end

  always_ff @(posedge clk) begin
    if (input_open) begin
      port_data <= re_tdata;
      port_last <= re_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (input_open && port_keep) begin
      skid_data <= port_data;
      skid_last <= port_last;
    end
  end

  // re_tready is low in every reset cycle, so the port arm needs no reset term
  always_ff @(posedge clk) begin
    port_valid <= input_open ? re_tvalid : (port_keep && !reset);
  end

  assign skid_next = (skid_valid && !skid_pop) || (input_open && port_keep);

  // The flag drives the control terms and one copy of it each antenna's 32
  // bits of head_data, so that no register drives all 130 selects. Flag and
  // copies are kept in synthesis, which would otherwise merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_skid_select
    logic select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        select <= 1'b0;
      end else begin
        select <= skid_next;
      end
    end

    assign skid_select[antenna] = select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_loaded <= 1'b0;
    end else begin
      port_loaded <= input_open;
    end
  end

  // Stream of the started user, open until its re_tlast beat is taken. The
  // beat taken in the last cycle is seen in the port register.
  assign last_taken  = port_loaded && port_valid && port_last;
  assign stream_open = stream_armed && !last_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_armed <= 1'b0;
    end else begin
      stream_armed <= start_accept || stream_open;
    end
  end

  // re_tready for the next cycle. While it is high the stream is open and no
  // user can start, so a beat with re_tlast closes the port. The beat taken in
  // this cycle needs a free entry beside the ones left after the pop.
  assign buffer_level = 2'(skid_valid) + 2'(port_valid) - 2'(buffer_pop);
  assign input_closed = reset || reset_early;
  assign open_held    = !input_closed && !input_open && (start_accept || stream_open) && (buffer_level < 2'd2);
  assign open_if_idle = !input_closed && input_open && (buffer_level < 2'd2);
  assign open_if_beat = !input_closed && input_open && (buffer_level == 2'd0);

  always_ff @(posedge clk) begin
    input_open <= open_held || (open_if_idle && !re_tvalid) || (open_if_beat && !re_tlast);
  end

  // ---------------------------------------------------------------------------
  // User and RE position
  // ---------------------------------------------------------------------------

  user_state_t state;
  logic [1:0]  user_seq;
  logic        user_slot;
  logic        user_two_sym;
  logic [3:0]  user_nprb_m1;
  logic        user_irc;
  logic [3:0]  position_sc;
  logic [3:0]  position_prb;
  logic        position_sym;
  logic [7:0]  position_row;
  logic        padding;

  logic        claim_needed;
  logic        pilot_position;
  logic [1:0]  pilot_index;
  logic        last_position;
  logic        have_data;
  logic        write_room;
  logic        claim_ok;
  logic        pilot_ok;
  logic        estimate_ok;
  logic        issue;
  logic        issue_last;
  logic        end_short;
  logic        end_long;
  logic [127:0] issue_data;
  logic [1:0]  dmrs_valid;
  logic [1:0][7:0] dmrs_bits;
  logic [31:0] free_bits;
  logic        estimate_full;

  assign free_bits = prb_free;

  assign start_ready  = (state == IDLE) && !reset;
  assign start_accept = start_valid && start_ready;

  assign claim_needed   = (position_sym == 1'b0) && (position_sc == 4'd0);
  assign pilot_position = (position_sc == 4'd1) || (position_sc == 4'd4) || (position_sc == 4'd7) || (position_sc == 4'd10);
  assign last_position  = (position_sc == 4'd11) && (position_prb == user_nprb_m1) && (position_sym == user_two_sym);

  always_comb begin
    case (position_sc)
      4'd1:    pilot_index = 2'd0;
      4'd4:    pilot_index = 2'd1;
      4'd7:    pilot_index = 2'd2;
      default: pilot_index = 2'd3;
    endcase
  end

  // Issue conditions of one RE position
  assign have_data   = padding || head_valid;
  assign claim_ok    = !claim_needed || free_bits[{user_slot, position_prb}];
  assign pilot_ok    = !pilot_position || dmrs_valid[position_sym];
  assign estimate_ok = (position_sc != 4'd10) || !estimate_full;
  assign issue       = (state == RUN) && have_data && write_room && claim_ok && pilot_ok && estimate_ok;

  assign buffer_pop = (issue && !padding) || ((state == DRAIN) && head_valid);
  assign issue_last = !padding && head_last;
  assign issue_data = padding ? 128'd0 : head_data;
  assign end_short  = issue && issue_last && !last_position;
  assign end_long   = issue && !padding && !head_last && last_position;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      user_seq     <= start_seq;
      user_slot    <= start_slot;
      user_two_sym <= start_two_sym;
      user_nprb_m1 <= start_nprb_m1;
      user_irc     <= start_irc;
      position_sc  <= 4'd0;
      position_prb <= 4'd0;
      position_sym <= 1'b0;
      position_row <= 8'd0;
    end else if (issue) begin
      if (position_sc == 4'd11) begin
        position_sc <= 4'd0;
        if (position_prb == user_nprb_m1) begin
          position_prb <= 4'd0;
          position_sym <= 1'b1;
          position_row <= 8'd0;
        end else begin
          position_prb <= position_prb + 4'd1;
          position_row <= position_row + 8'd1;
        end
      end else begin
        position_sc  <= position_sc + 4'd1;
        position_row <= position_row + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= IDLE;
      padding <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            if (start_reject) begin
              state <= DRAIN;
            end else begin
              state <= RUN;
            end
            padding <= 1'b0;
          end
        end
        RUN: begin
          if (issue) begin
            if (last_position && end_long) begin
              state <= DRAIN;
            end else if (last_position) begin
              state <= IDLE;
            end
            if (end_short) begin
              padding <= 1'b1;
            end
          end
        end
        default: begin
          if (head_valid && head_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Length flag, once per user
  always_ff @(posedge clk) begin
    if (reset) begin
      len_flag_valid <= 1'b0;
    end else begin
      len_flag_valid <= end_short || end_long;
    end
  end

  always_ff @(posedge clk) begin
    len_flag_seq <= user_seq;
  end

  // ---------------------------------------------------------------------------
  // PRB claim and RE write queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= issue && claim_needed;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot <= user_slot;
    claim_prb  <= position_prb;
  end

  // Issued REs wait here for the bank port, which a combiner read takes first.
  // Issue sees only the registered write_room, so a read stalls the queue and
  // not the pipeline's wide enables in the same cycle. Two entries let ingest
  // issue one RE per cycle while the port is free.
  logic [1:0][1:0]   queue_bank;
  logic [1:0][7:0]   queue_row;
  logic [1:0][127:0] queue_data;
  logic [1:0]        queue_prb_end;
  logic              queue_write_pointer;
  logic              queue_read_pointer;
  logic [1:0]        queue_count;
  logic [1:0]        queue_count_next;
  logic              queue_pop;
  logic              write_prb_end;

  assign queue_pop        = re_wr_valid && re_wr_ready;
  assign queue_count_next = queue_count + 2'(issue) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_bank[queue_write_pointer]    <= {user_slot, position_sym};
      queue_row[queue_write_pointer]     <= position_row;
      queue_data[queue_write_pointer]    <= issue_data;
      queue_prb_end[queue_write_pointer] <= position_sc == 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer  <= 1'b0;
      queue_count         <= 2'd0;
      re_wr_valid         <= 1'b0;
      write_room          <= 1'b1;
    end else begin
      queue_write_pointer <= queue_write_pointer ^ issue;
      queue_read_pointer  <= queue_read_pointer ^ queue_pop;
      queue_count         <= queue_count_next;
      re_wr_valid         <= queue_count_next != 2'd0;
      write_room          <= queue_count_next < 2'd2;
    end
  end

  assign re_wr_bank    = queue_bank[queue_read_pointer];
  assign re_wr_row     = queue_row[queue_read_pointer];
  assign re_wr_data    = queue_data[queue_read_pointer];
  assign write_prb_end = queue_prb_end[queue_read_pointer];

  // ---------------------------------------------------------------------------
  // Pilot sequence
  // ---------------------------------------------------------------------------

  logic [1:0] dmrs_advance;

  assign dmrs_advance[0] = issue && (position_sc == 4'd10) && (position_sym == 1'b0);
  assign dmrs_advance[1] = issue && (position_sc == 4'd10) && (position_sym == 1'b1);

  dmrs_gen u_dmrs_gen (
    .clk        (clk),
    .reset      (reset),
    .load       (start_accept && !start_reject),
    .slot_num   (start_slot_num),
    .first_sym  (start_first_sym),
    .scr_id     (start_scr_id),
    .start_prb  (start_prb),
    .advance    (dmrs_advance),
    .bits_valid (dmrs_valid),
    .bits       (dmrs_bits)
  );

  // ---------------------------------------------------------------------------
  // Least-squares estimate of one pilot
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] pilot_h;
  logic [3:0][31:0] pilot_h_next;
  logic             pilot_valid;
  logic [1:0]       pilot_k;
  logic [1:0]       pilot_seq;
  logic             pilot_slot;
  logic [3:0]       pilot_prb;
  logic             pilot_sym;
  logic             pilot_last_prb;
  logic             pilot_two_sym;
  logic             pilot_irc;
  logic             code_i;
  logic             code_q;
  logic [7:0]       symbol_bits;

  // Pilot k of the PRB uses bits 2k (I) and 2k + 1 (Q) of its byte
  assign symbol_bits = position_sym ? dmrs_bits[1] : dmrs_bits[0];
  assign code_i      = symbol_bits[{pilot_index, 1'b0}];
  assign code_q      = symbol_bits[{pilot_index, 1'b1}];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_pilot
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [17:0] plus;
    logic signed [17:0] minus;
    logic signed [17:0] plus_negated;
    logic signed [17:0] minus_negated;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;
    logic signed [16:0] half_i;
    logic signed [16:0] half_q;

    assign y_i = issue_data[32*antenna+:16];
    assign y_q = issue_data[32*antenna+16+:16];

    // y x conj(c) with c = (1 - 2 b0) + j (1 - 2 b1) takes one of four sums
    assign plus          = 18'(y_i) + 18'(y_q);
    assign minus         = 18'(y_i) - 18'(y_q);
    assign plus_negated  = -18'(y_i) - 18'(y_q);
    assign minus_negated = 18'(y_q) - 18'(y_i);

    always_comb begin
      case ({code_i, code_q})
        2'b00: begin
          sum_i = plus;
          sum_q = minus_negated;
        end
        2'b01: begin
          sum_i = minus;
          sum_q = plus;
        end
        2'b10: begin
          sum_i = minus_negated;
          sum_q = plus_negated;
        end
        default: begin
          sum_i = plus_negated;
          sum_q = minus;
        end
      endcase
    end

    assign half_i = 17'(sum_i >>> 1);
    assign half_q = 17'(sum_q >>> 1);

    assign pilot_h_next[antenna][15:0]  = saturate_16(half_i);
    assign pilot_h_next[antenna][31:16] = saturate_16(half_q);
  end

  always_ff @(posedge clk) begin
    if (issue && pilot_position) begin
      pilot_h        <= pilot_h_next;
      pilot_k        <= pilot_index;
      pilot_seq      <= user_seq;
      pilot_slot     <= user_slot;
      pilot_prb      <= position_prb;
      pilot_sym      <= position_sym;
      pilot_last_prb <= position_prb == user_nprb_m1;
      pilot_two_sym  <= user_two_sym;
      pilot_irc      <= user_irc;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= issue && pilot_position;
    end
  end

  function automatic logic [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Pilots of the PRB and the estimate register
  // ---------------------------------------------------------------------------

  logic [2:0][3:0][31:0] collect_h;
  logic                  estimate_done;
  logic [1:0]            written_ahead;
  logic                  estimate_handshake;
  logic                  write_prb_done;
  logic                  msb_valid;

  always_ff @(posedge clk) begin
    if (pilot_valid && pilot_k != 2'd3) begin
      collect_h[pilot_k] <= pilot_h;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_valid && pilot_k == 2'd3) begin
      est_h        <= {pilot_h, collect_h[2], collect_h[1], collect_h[0]};
      est_seq      <= pilot_seq;
      est_slot     <= pilot_slot;
      est_prb      <= pilot_prb;
      est_sym      <= pilot_sym;
      est_last_prb <= pilot_last_prb;
      est_two_sym  <= pilot_two_sym;
      est_irc      <= pilot_irc;
    end
  end

  // The estimate leaves only after the last RE of its PRB has been written
  assign estimate_handshake = est_valid && est_ready;
  assign write_prb_done     = re_wr_valid && re_wr_ready && write_prb_end;
  assign est_valid          = estimate_full && estimate_done && (written_ahead != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_full <= 1'b0;
      estimate_done <= 1'b0;
      written_ahead <= 2'd0;
    end else begin
      if (pilot_valid && pilot_k == 2'd3) begin
        estimate_full <= 1'b1;
      end else if (estimate_handshake) begin
        estimate_full <= 1'b0;
      end
      if (msb_valid) begin
        estimate_done <= 1'b1;
      end else if (estimate_handshake) begin
        estimate_done <= 1'b0;
      end
      written_ahead <= written_ahead + 2'(write_prb_done) - 2'(estimate_handshake);
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot differences
  // ---------------------------------------------------------------------------

  logic [3:0][33:0] diff_h;
  logic             diff_valid;
  logic             diff_first;
  logic             diff_last;
  logic [3:0][31:0] previous_h;

  always_comb begin
    case (pilot_k)
      2'd2:    previous_h = collect_h[1];
      2'd3:    previous_h = collect_h[2];
      default: previous_h = collect_h[0];
    endcase
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_diff
    logic signed [16:0] previous_i;
    logic signed [16:0] previous_q;
    logic signed [16:0] current_i;
    logic signed [16:0] current_q;

    assign previous_i = 17'($signed(previous_h[antenna][15:0]));
    assign previous_q = 17'($signed(previous_h[antenna][31:16]));
    assign current_i  = 17'($signed(pilot_h[antenna][15:0]));
    assign current_q  = 17'($signed(pilot_h[antenna][31:16]));

    always_ff @(posedge clk) begin
      if (pilot_valid) begin
        diff_h[antenna] <= {17'(current_q - previous_q), 17'(current_i - previous_i)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      diff_first <= pilot_k == 2'd1;
      diff_last  <= pilot_k == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= pilot_valid && (pilot_k != 2'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Squares, three per cycle for powers and three for differences
  // ---------------------------------------------------------------------------

  // Pilots are at least three cycles apart, so the eight powers of a pilot
  // are squared in the three cycles from pilot_valid and its eight
  // differences in the three cycles from diff_valid, while the registers
  // that feed them still hold
  logic [7:0][16:0] power_terms;
  logic [7:0][16:0] diff_terms;
  logic [2:1]       power_phase;
  logic [2:1]       diff_phase;
  logic [2:0][16:0] power_operand;
  logic [2:0][16:0] diff_operand;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_terms
    assign power_terms[2*antenna]   = 17'($signed(pilot_h[antenna][15:0]));
    assign power_terms[2*antenna+1] = 17'($signed(pilot_h[antenna][31:16]));
    assign diff_terms[2*antenna]    = diff_h[antenna][16:0];
    assign diff_terms[2*antenna+1]  = diff_h[antenna][33:17];
  end

  always_comb begin
    if (power_phase[2]) begin
      power_operand = {17'd0, power_terms[7:6]};
    end else if (power_phase[1]) begin
      power_operand = power_terms[5:3];
    end else begin
      power_operand = power_terms[2:0];
    end
    if (diff_phase[2]) begin
      diff_operand = {17'd0, diff_terms[7:6]};
    end else if (diff_phase[1]) begin
      diff_operand = diff_terms[5:3];
    end else begin
      diff_operand = diff_terms[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      power_phase <= '0;
      diff_phase  <= '0;
    end else begin
      power_phase <= {power_phase[1], pilot_valid};
      diff_phase  <= {diff_phase[1], diff_valid};
    end
  end

  logic [33:0] power_row_sum;
  logic [33:0] power_row_carry;
  logic [33:0] diff_row_sum;
  logic [33:0] diff_row_carry;

  ingest_square_sum u_power_squares (
    .operand (power_operand),
    .sum     (power_row_sum),
    .carry   (power_row_carry)
  );

  ingest_square_sum u_diff_squares (
    .operand (diff_operand),
    .sum     (diff_row_sum),
    .carry   (diff_row_carry)
  );

  // Carry-save results
  logic [33:0] power_square_sum;
  logic [33:0] power_square_carry;
  logic        power_square_valid;
  logic        power_square_first;
  logic        power_square_last;
  logic [33:0] diff_square_sum;
  logic [33:0] diff_square_carry;
  logic        diff_square_valid;
  logic        diff_square_first;
  logic        diff_square_last;

  always_ff @(posedge clk) begin
    power_square_sum   <= power_row_sum;
    power_square_carry <= power_row_carry;
    power_square_first <= pilot_valid && (pilot_k == 2'd0);
    power_square_last  <= power_phase[2] && (pilot_k == 2'd3);
    diff_square_sum    <= diff_row_sum;
    diff_square_carry  <= diff_row_carry;
    diff_square_first  <= diff_valid && diff_first;
    diff_square_last   <= diff_phase[2] && diff_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      power_square_valid <= 1'b0;
      diff_square_valid  <= 1'b0;
    end else begin
      power_square_valid <= pilot_valid || (power_phase != '0);
      diff_square_valid  <= diff_valid || (diff_phase != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Power and difference energy sums
  // ---------------------------------------------------------------------------

  logic [35:0] power_sum;
  logic [36:0] energy_sum;
  logic        power_final;
  logic        energy_final;
  logic [5:0]  power_msb;

  // The two carry-save rows wrap at 2^34, so they are added at that width
  always_ff @(posedge clk) begin
    if (power_square_valid) begin
      power_sum <= (power_square_first ? 36'd0 : power_sum) + 36'(34'(power_square_sum + power_square_carry));
    end
    if (diff_square_valid) begin
      energy_sum <= (diff_square_first ? 37'd0 : energy_sum) + 37'(34'(diff_square_sum + diff_square_carry));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      power_final  <= 1'b0;
      energy_final <= 1'b0;
    end else begin
      power_final  <= power_square_valid && power_square_last;
      energy_final <= diff_square_valid && diff_square_last;
    end
  end

  // The next PRB starts its power sum before the noise figure is ready, so
  // the leading one of the power is taken and held at once
  always_ff @(posedge clk) begin
    if (power_final) begin
      power_msb <= leading_one_36(power_sum);
    end
  end

  // ---------------------------------------------------------------------------
  // Noise figure and SNR bin
  // ---------------------------------------------------------------------------

  logic [30:0] noise;
  logic        noise_valid;
  logic [4:0]  noise_msb;
  logic        noise_zero;
  logic [30:0] msb_noise;
  logic signed [7:0] bin_margin;

  // Multiply by 683 and shift. The energy stays below 24 x 2^32, so the
  // result has 29 bits and the clamp to 2^31 - 1 never acts.
  always_ff @(posedge clk) begin
    noise <= 31'((47'(energy_sum) * 47'd683) >> 18);
  end

  // Leading one
  always_ff @(posedge clk) begin
    noise_msb  <= leading_one_31(noise);
    noise_zero <= noise == 31'd0;
    msb_noise  <= noise;
  end

  // Bin. A zero power forces zero differences and so a zero noise figure, so
  // the case of zero power with nonzero noise cannot arise.
  assign bin_margin = 8'(power_msb) - 8'(noise_msb) - 8'sd8;

  always_ff @(posedge clk) begin
    if (msb_valid) begin
      est_nf <= msb_noise;
      if (noise_zero) begin
        est_bin <= 3'd7;
      end else if (bin_margin < 8'sd0) begin
        est_bin <= 3'd0;
      end else if (bin_margin > 8'sd7) begin
        est_bin <= 3'd7;
      end else begin
        est_bin <= bin_margin[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      noise_valid <= 1'b0;
      msb_valid   <= 1'b0;
    end else begin
      noise_valid <= energy_final;
      msb_valid   <= noise_valid;
    end
  end

  function automatic logic [5:0] leading_one_36(input logic [35:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [4:0] leading_one_31(input logic [30:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pilot_valid && (power_phase != '0)))
        else $error("ingest: pilots closer than three cycles");
      assert (!(start_accept && head_valid))
        else $error("ingest: user start with beats left in the input buffer");
      assert (!(input_open && port_keep && skid_valid && !skid_pop))
        else $error("ingest: input buffer overflow");
      assert (skid_select == {4{skid_valid}})
        else $error("ingest: skid select copies differ from skid_valid");
      assert (!(issue && queue_count == 2'd2))
        else $error("ingest: RE write queue overflow");
      assert (!(estimate_handshake && written_ahead == 2'd0))
        else $error("ingest: estimate sent before its PRB was written");
    end
  end

endmodule
