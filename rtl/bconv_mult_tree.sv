// ============================================================================
// bconv_mult_tree.sv : carry-save compressor tree of full adders
// ============================================================================

module bconv_mult_tree #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Row count after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > OUT_ROWS) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = 2 * GROUPS + COUNT % 3;

    // Full adders, three rows into two
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = level_rows[level][3 * group];
      assign b = level_rows[level][3 * group + 1];
      assign c = level_rows[level][3 * group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[level + 1][2 * group] = a ^ b ^ c;
      assign level_rows[level + 1][2 * group + 1] = {majority, 1'b0};
    end

    // Leftover rows pass unchanged
    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign level_rows[level + 1][2 * GROUPS + rest] = level_rows[level][3 * GROUPS + rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_empty
      assign level_rows[level + 1][unused] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    assign rows_out[row] = level_rows[LEVELS][row];
  end

endmodule
