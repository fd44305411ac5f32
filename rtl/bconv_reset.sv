// ============================================================================
// bconv_reset.sv : reset pipeline of the tile
// ============================================================================

module bconv_reset (
  input  logic clk,
  input  logic rst_n,
  output logic partition_reset_n,
  output logic reset_n,
  output logic port_enable
);

  logic stage1_n;

  // Stages 1 and 2, then the top's own stage 3
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    partition_reset_n <= stage1_n;
    reset_n <= partition_reset_n;
  end

  // The port handshake flops are cleared while any stage still carries a
  // reset, so that a one-cycle pulse also keeps both ports closed until the
  // logic behind them has been cleared.
  assign port_enable = rst_n & stage1_n & partition_reset_n & reset_n;

endmodule
