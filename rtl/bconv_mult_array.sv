// ============================================================================
// bconv_mult_array.sv : two-stage 28x28 carry-save multiplier
// ============================================================================

module bconv_mult_array (
  input  logic        clk,
  input  logic [27:0] multiplicand,
  input  logic [27:0] multiplier,
  output logic [55:0] product_sum,
  output logic [55:0] product_carry
);

  // Partial products
  logic [27:0][55:0] partial;

  for (genvar row = 0; row < 28; row++) begin : g_partial
    assign partial[row] = {28'd0, multiplicand & {28{multiplier[row]}}} << row;
  end

  // First compression, 28 rows to 4
  logic [3:0][55:0] first_rows;
  logic [3:0][55:0] first_rows_q;

  bconv_mult_tree #(
    .ROWS     (28),
    .WIDTH    (56),
    .OUT_ROWS (4)
  ) u_first (
    .rows_in  (partial),
    .rows_out (first_rows)
  );

  always_ff @(posedge clk) begin
    first_rows_q <= first_rows;
  end

  // Second compression, 4 rows to 2
  logic [1:0][55:0] second_rows;

  bconv_mult_tree #(
    .ROWS     (4),
    .WIDTH    (56),
    .OUT_ROWS (2)
  ) u_second (
    .rows_in  (first_rows_q),
    .rows_out (second_rows)
  );

  always_ff @(posedge clk) begin
    product_sum   <= second_rows[0];
    product_carry <= second_rows[1];
  end

endmodule
