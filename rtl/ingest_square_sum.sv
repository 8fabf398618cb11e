// =============================================================================
// ingest_square_sum.sv : sum of three squares in carry-save form
// =============================================================================

module ingest_square_sum (
  input  logic [2:0][16:0] operand,
  output logic [33:0]      sum,
  output logic [33:0]      carry
);

  localparam int TERM_ROWS  = 17;
  localparam int TERMS      = 3;
  localparam int FIRST_ROWS = TERMS * TERM_ROWS;

  function automatic int rows_at(input int level);
    int count;
    count = FIRST_ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [rows_at(level)-1:0][33:0] rows;

    if (level == 0) begin : g_products
      // A negative x is squared as (v + 1)^2 = v^2 + 2v + 1 with v = ~x, so
      // no carry chain comes before the tree
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        logic        negative;
        logic [15:0] magnitude;

        assign negative  = operand[term][16];
        assign magnitude = operand[term][15:0] ^ {16{negative}};

        // Row i: v_i at 2i, v_i v_j at i + j + 1 for j > i
        for (genvar i = 0; i < 16; i++) begin : g_row
          assign rows[TERM_ROWS*term+i] = magnitude[i] ? (((34'(magnitude) >> (i + 1)) << (2 * i + 2)) | (34'd1 << (2 * i))) : 34'd0;
        end
        assign rows[TERM_ROWS*term+16] = negative ? {17'd0, magnitude, 1'b1} : 34'd0;
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_at(level - 1) / 3;
      localparam int REST   = rows_at(level - 1) % 3;

      // Three rows to two
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [33:0] a;
        logic [33:0] b;
        logic [33:0] c;

        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign rows[2*group]   = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 0; row < REST; row++) begin : g_rest
        assign rows[2*GROUPS+row] = g_level[level-1].rows[3*GROUPS+row];
      end
    end
  end

  assign sum   = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
