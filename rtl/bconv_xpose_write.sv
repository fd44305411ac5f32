// ============================================================================
// bconv_xpose_write.sv : parity and bank rotation of a granted write
// ============================================================================

module bconv_xpose_write (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pop,
  input  logic [223:0] head_data,
  input  logic [3:0]   head_limb,
  input  logic [3:0]   head_group,
  input  logic         head_block,
  input  logic         head_inject,
  output logic [231:0] write_words,
  output logic [3:0]   write_limb,
  output logic [3:0]   write_group,
  output logic         write_block
);

  localparam int WORD = bconv_pkg::WORD_WIDTH;

  // Even parity over each stored word
  logic [8*WORD-1:0] words;

  for (genvar i = 0; i < 8; i++) begin : g_parity
    logic [27:0] residue;

    assign residue             = head_data[28*i+:28];
    assign words[WORD*i+:WORD] = {(^residue) ^ head_inject, residue};
  end

  // Word i of limb l belongs to bank half (i + l / 2) mod 8
  logic [8*WORD-1:0] rotate_one;
  logic [8*WORD-1:0] rotate_two;
  logic [8*WORD-1:0] rotate_four;

  assign rotate_one  = head_limb[1] ? {words[7*WORD-1:0], words[8*WORD-1:7*WORD]} : words;
  assign rotate_two  = head_limb[2] ? {rotate_one[6*WORD-1:0], rotate_one[8*WORD-1:6*WORD]} : rotate_one;
  assign rotate_four = head_limb[3] ? {rotate_two[4*WORD-1:0], rotate_two[8*WORD-1:4*WORD]} : rotate_two;

  // Central write register, loaded on a grant only
  logic write_clk;

  bconv_clock_gate u_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_words <= rotate_four;
    write_limb  <= head_limb;
    write_group <= head_group;
    write_block <= head_block;
  end

endmodule
