// ============================================================================
// bconv_mult.sv : product pipeline of one lane multiplier
// ============================================================================

module bconv_mult (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic        issue_scale,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [5:0]  issue_index,
  input  logic [4:0]  issue_number,
  input  logic [27:0] operand,
  input  logic [28:0] table_word,
  output logic        table_error,
  output logic [5:0]  modulus_select,
  input  logic [10:0] modulus_factor,
  input  logic [23:0] modulus_digits,
  output logic        busy,
  output logic        result_valid,
  output logic        write_valid,
  output logic [5:0]  result_index,
  output logic [4:0]  result_number,
  output logic [27:0] result_data
);

  // Control pipeline, stages 1 to 4
  logic [4:1] valid_stage;
  logic [4:1] scale_stage;
  logic [4:1] first_stage;
  logic [4:1] last_stage;
  logic [5:0] index_stage [4:1];
  logic [4:0] number_stage [4:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    scale_stage <= {scale_stage[3:1], issue_scale};
    first_stage <= {first_stage[3:1], issue_first};
    last_stage <= {last_stage[3:1], issue_last};
    index_stage[1] <= issue_index;
    number_stage[1] <= issue_number;
    for (int stage = 2; stage <= 4; stage++) begin
      index_stage[stage] <= index_stage[stage - 1];
      number_stage[stage] <= number_stage[stage - 1];
    end
  end

  // Operand and table word
  logic [27:0] operand_q;
  logic [27:0] operand_aligned_q;
  logic [27:0] table_q;

  always_ff @(posedge clk) begin
    operand_q <= operand;
    operand_aligned_q <= operand_q;
    table_q <= table_word[27:0];
  end

  assign table_error = valid_stage[1] & (^table_word);

  // Multiplier, stages 3 and 4
  logic [55:0] product_sum;
  logic [55:0] product_carry;

  bconv_mult_array u_array (
    .clk           (clk),
    .multiplicand  (table_q),
    .multiplier    (operand_aligned_q),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // Accumulator, stage 5
  logic [42:0] total_high_sum;
  logic [42:0] total_high_carry;
  logic [16:0] total_low;
  logic        total_low_carry;

  bconv_accum u_accum (
    .clk              (clk),
    .scan_en          (scan_en),
    .product_valid    (valid_stage[4]),
    .product_scale    (scale_stage[4]),
    .product_first    (first_stage[4]),
    .product_sum      (product_sum),
    .product_carry    (product_carry),
    .total_high_sum   (total_high_sum),
    .total_high_carry (total_high_carry),
    .total_low        (total_low),
    .total_low_carry  (total_low_carry)
  );

  // Scaling uses the source modulus of its limb, a cross product that of its target
  assign modulus_select = {~scale_stage[4], number_stage[4]};

  // Reduction, stages 6 to 10
  logic reduce_busy;

  bconv_reduce u_reduce (
    .clk              (clk),
    .reset            (reset),
    .start_valid      (valid_stage[4] & (scale_stage[4] | last_stage[4])),
    .start_scale      (scale_stage[4]),
    .start_index      (index_stage[4]),
    .start_number     (number_stage[4]),
    .modulus_factor   (modulus_factor),
    .modulus_digits   (modulus_digits),
    .total_high_sum   (total_high_sum),
    .total_high_carry (total_high_carry),
    .total_low        (total_low),
    .total_low_carry  (total_low_carry),
    .busy             (reduce_busy),
    .result_valid     (result_valid),
    .write_valid      (write_valid),
    .result_index     (result_index),
    .result_number    (result_number),
    .result_data      (result_data)
  );

  assign busy = (|valid_stage) | reduce_busy;

endmodule
