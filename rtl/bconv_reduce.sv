// ============================================================================
// bconv_reduce.sv : two Montgomery steps and final subtraction
// ============================================================================

module bconv_reduce (
  input  logic        clk,
  input  logic        reset,
  input  logic        start_valid,
  input  logic        start_scale,
  input  logic [5:0]  start_index,
  input  logic [4:0]  start_number,
  input  logic [10:0] modulus_factor,
  input  logic [23:0] modulus_digits,
  input  logic [42:0] total_high_sum,
  input  logic [42:0] total_high_carry,
  input  logic [16:0] total_low,
  input  logic        total_low_carry,
  output logic        busy,
  output logic        result_valid,
  output logic        write_valid,
  output logic [5:0]  result_index,
  output logic [4:0]  result_number,
  output logic [27:0] result_data
);

  // ==========================================================================
  // Control pipeline, stages 5 to 10
  // ==========================================================================

  logic [9:5]  valid_stage;
  logic [9:5]  scale_stage;
  logic [5:0]  index_stage [10:5];
  logic [4:0]  number_stage [10:5];

  // A cross product leaves as a result, a scaling product as a register-file write
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      result_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[8:5], start_valid};
      result_valid <= valid_stage[9] & ~scale_stage[9];
      write_valid <= valid_stage[9] & scale_stage[9];
    end
  end

  always_ff @(posedge clk) begin
    scale_stage <= {scale_stage[8:5], start_scale};
    index_stage[5] <= start_index;
    number_stage[5] <= start_number;
    for (int stage = 6; stage <= 10; stage++) begin
      index_stage[stage] <= index_stage[stage - 1];
      number_stage[stage] <= number_stage[stage - 1];
    end
  end

  assign busy = (|valid_stage) | result_valid | write_valid;

  // Modulus of the product in flight
  logic [10:0] factor_stage [8:5];
  logic [23:0] digits_stage [7:5];

  always_ff @(posedge clk) begin
    factor_stage[5] <= modulus_factor;
    digits_stage[5] <= modulus_digits;
    for (int stage = 6; stage <= 8; stage++) begin
      factor_stage[stage] <= factor_stage[stage - 1];
    end
    for (int stage = 6; stage <= 7; stage++) begin
      digits_stage[stage] <= digits_stage[stage - 1];
    end
  end

  // ==========================================================================
  // First step (stage 6)
  // ==========================================================================

  logic [16:0] quotient_first;

  assign quotient_first = ~total_low + 17'd1;

  // Signed digit copies of m, compressed to two rows
  logic [3:0]       negative_first;
  logic [3:0][43:0] copies_first;
  logic [1:0][43:0] product_first;

  for (genvar digit = 0; digit < 4; digit++) begin : g_first_digit
    logic [5:0]  field;
    logic [43:0] shifted;
    assign field = digits_stage[5][6 * digit +: 6];
    assign shifted = field[5] ? ({27'd0, quotient_first} << field[3:0]) : 44'd0;
    assign negative_first[digit] = field[5] & field[4];
    assign copies_first[digit] = negative_first[digit] ? ~shifted : shifted;
  end

  bconv_mult_tree #(
    .ROWS     (4),
    .WIDTH    (44),
    .OUT_ROWS (2)
  ) u_first_copies (
    .rows_in  (copies_first),
    .rows_out (product_first)
  );

  // x / 2^17 rounded up, plus the ones that complete the negative copies
  logic [2:0]       ones_first;
  logic [2:0][43:0] quotient_rows;
  logic [1:0][43:0] quotient_pair;

  assign ones_first = 3'(total_low_carry) + 3'(|total_low) + 3'(negative_first[0]) + 3'(negative_first[1]) + 3'(negative_first[2]) + 3'(negative_first[3]);
  assign quotient_rows[0] = {1'b0, total_high_sum};
  assign quotient_rows[1] = {1'b0, total_high_carry};
  assign quotient_rows[2] = 44'(ones_first);

  bconv_mult_tree #(
    .ROWS     (3),
    .WIDTH    (44),
    .OUT_ROWS (2)
  ) u_quotient (
    .rows_in  (quotient_rows),
    .rows_out (quotient_pair)
  );

  logic [1:0][43:0] quotient_pair_q;
  logic [1:0][43:0] product_first_q;

  always_ff @(posedge clk) begin
    quotient_pair_q <= quotient_pair;
    product_first_q <= product_first;
  end

  // ==========================================================================
  // First step, sum (stage 7)
  // ==========================================================================

  // The sum is exact modulo 2^44, and the result is below 2^44
  logic [3:0][43:0] first_rows;
  logic [1:0][43:0] first_pair;
  logic [17:0]      first_low;

  assign first_rows[0] = quotient_pair_q[0];
  assign first_rows[1] = quotient_pair_q[1];
  assign first_rows[2] = product_first_q[0];
  assign first_rows[3] = product_first_q[1];

  bconv_mult_tree #(
    .ROWS     (4),
    .WIDTH    (44),
    .OUT_ROWS (2)
  ) u_first_sum (
    .rows_in  (first_rows),
    .rows_out (first_pair)
  );

  // Only the low 17 bits are resolved here, the high part in stage 8
  assign first_low = {1'b0, first_pair[0][16:0]} + {1'b0, first_pair[1][16:0]};

  logic [16:0]      first_low_q;
  logic             first_low_carry_q;
  logic [1:0][26:0] first_high_q;

  always_ff @(posedge clk) begin
    first_low_q <= first_low[16:0];
    first_low_carry_q <= first_low[17];
    first_high_q[0] <= first_pair[0][43:17];
    first_high_q[1] <= first_pair[1][43:17];
  end

  // ==========================================================================
  // Second step (stage 8)
  // ==========================================================================

  logic [16:0] quotient_second;

  assign quotient_second = ~first_low_q + 17'd1;

  logic [3:0]       negative_second;
  logic [3:0][28:0] copies_second;
  logic [1:0][28:0] product_second;

  for (genvar digit = 0; digit < 4; digit++) begin : g_second_digit
    logic [5:0]  field;
    logic [28:0] shifted;
    assign field = digits_stage[7][6 * digit +: 6];
    assign shifted = field[5] ? ({12'd0, quotient_second} << field[3:0]) : 29'd0;
    assign negative_second[digit] = field[5] & field[4];
    assign copies_second[digit] = negative_second[digit] ? ~shifted : shifted;
  end

  bconv_mult_tree #(
    .ROWS     (4),
    .WIDTH    (29),
    .OUT_ROWS (2)
  ) u_second_copies (
    .rows_in  (copies_second),
    .rows_out (product_second)
  );

  // First step result over 2^17, exact because it is below 2^27
  logic [2:0][26:0] high_rows;
  logic [1:0][26:0] high_pair;
  logic [26:0]      high_second;
  logic [2:0]       ones_second;

  assign high_rows[0] = first_high_q[0];
  assign high_rows[1] = first_high_q[1];
  assign high_rows[2] = 27'(first_low_carry_q);

  bconv_mult_tree #(
    .ROWS     (3),
    .WIDTH    (27),
    .OUT_ROWS (2)
  ) u_high (
    .rows_in  (high_rows),
    .rows_out (high_pair)
  );

  assign high_second = high_pair[0] + high_pair[1];
  assign ones_second = 3'(|first_low_q) + 3'(negative_second[0]) + 3'(negative_second[1]) + 3'(negative_second[2]) + 3'(negative_second[3]);

  logic [26:0]      high_second_q;
  logic [2:0]       ones_second_q;
  logic [1:0][28:0] product_second_q;

  always_ff @(posedge clk) begin
    high_second_q <= high_second;
    ones_second_q <= ones_second;
    product_second_q <= product_second;
  end

  // ==========================================================================
  // Second step, sum (stage 9)
  // ==========================================================================

  // z and z - q are both kept as carry-save pairs. Because z is below 2q,
  // bit 28 of z - q modulo 2^29 is its sign.
  logic [3:0][28:0] second_rows;
  logic [1:0][28:0] second_pair;
  logic [28:0]      modulus;
  logic [2:0][28:0] difference_rows;
  logic [1:0][28:0] difference_pair;

  assign second_rows[0] = {2'd0, high_second_q};
  assign second_rows[1] = 29'(ones_second_q);
  assign second_rows[2] = product_second_q[0];
  assign second_rows[3] = product_second_q[1];

  bconv_mult_tree #(
    .ROWS     (4),
    .WIDTH    (29),
    .OUT_ROWS (2)
  ) u_second_sum (
    .rows_in  (second_rows),
    .rows_out (second_pair)
  );

  assign modulus = {1'b0, factor_stage[8], 16'd0, 1'b1};
  assign difference_rows[0] = second_pair[0];
  assign difference_rows[1] = second_pair[1];
  assign difference_rows[2] = ~modulus;

  bconv_mult_tree #(
    .ROWS     (3),
    .WIDTH    (29),
    .OUT_ROWS (2)
  ) u_difference (
    .rows_in  (difference_rows),
    .rows_out (difference_pair)
  );

  logic [1:0][28:0] second_pair_q;
  logic [1:0][28:0] difference_pair_q;

  always_ff @(posedge clk) begin
    second_pair_q <= second_pair;
    difference_pair_q <= difference_pair;
  end

  // ==========================================================================
  // Conditional subtraction (stage 10)
  // ==========================================================================

  logic [27:0] reduced;
  logic [28:0] difference;

  // The one of the two's complement goes into the empty low bit of the carry row
  assign reduced = second_pair_q[0][27:0] + second_pair_q[1][27:0];
  assign difference = difference_pair_q[0] + {difference_pair_q[1][28:1], 1'b1};

  always_ff @(posedge clk) begin
    result_data <= difference[28] ? reduced : difference[27:0];
  end

  assign result_index  = index_stage[10];
  assign result_number = number_stage[10];

endmodule
