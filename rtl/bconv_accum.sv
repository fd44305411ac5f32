// ============================================================================
// bconv_accum.sv : carry-save accumulator of cross products
// ============================================================================

module bconv_accum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        product_valid,
  input  logic        product_scale,
  input  logic        product_first,
  input  logic [55:0] product_sum,
  input  logic [55:0] product_carry,
  output logic [42:0] total_high_sum,
  output logic [42:0] total_high_carry,
  output logic [16:0] total_low,
  output logic        total_low_carry
);

  logic [59:0] accum_sum;
  logic [59:0] accum_carry;
  logic        restart;

  // A scaling product or the first limb of a target starts from zero
  assign restart = product_scale | product_first;

  // The rows are never negative, so the pair sums exactly to the total below 2^60 and
  // the reducer can take x / 2^17 from the high halves
  logic [3:0][59:0] rows;
  logic [1:0][59:0] sums;

  assign rows[0] = {4'd0, product_sum};
  assign rows[1] = {4'd0, product_carry};
  assign rows[2] = restart ? 60'd0 : accum_sum;
  assign rows[3] = restart ? 60'd0 : accum_carry;

  bconv_mult_tree #(
    .ROWS     (4),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (sums)
  );

  // Reducer input, with the low 17 bits resolved for the first quotient digit
  logic [17:0] low;

  assign low = {1'b0, sums[0][16:0]} + {1'b0, sums[1][16:0]};

  always_ff @(posedge clk) begin
    total_high_sum <= sums[0][59:17];
    total_high_carry <= sums[1][59:17];
    total_low <= low[16:0];
    total_low_carry <= low[17];
  end

  // Accumulator, clocked only by cross products
  logic accum_clk;

  bconv_clock_gate u_accum_gate (
    .clk       (clk),
    .enable    (product_valid & ~product_scale),
    .scan_en   (scan_en),
    .gated_clk (accum_clk)
  );

  always_ff @(posedge accum_clk) begin
    accum_sum   <= sums[0];
    accum_carry <= sums[1];
  end

endmodule
