// ============================================================================
// bconv_tile_channel.sv : read and release channel registers of one lane
// ============================================================================

module bconv_tile_channel (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  xpose_rd_valid,
  input  logic [57:0] xpose_rd_data,
  input  logic [7:0]  xpose_rd_limb,
  output logic [1:0]  lane_rd_valid,
  output logic [57:0] lane_rd_data,
  output logic [7:0]  lane_rd_limb,
  input  logic        lane_stat_free,
  output logic        xpose_stat_free
);

  logic [1:0] port_clk;

  // Valid and release flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_rd_valid <= 2'b00;
      xpose_stat_free <= 1'b0;
    end else begin
      lane_rd_valid <= xpose_rd_valid;
      xpose_stat_free <= lane_stat_free;
    end
  end

  // Read words, loaded only with their valid
  // Bit 0 of a port's limb is its parity, so only bits 3:1 are registered
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [28:0] word;
    logic [3:1]  limb;

    bconv_clock_gate u_gate (
      .clk       (clk),
      .enable    (xpose_rd_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (port_clk[p])
    );

    always_ff @(posedge port_clk[p]) begin
      word <= xpose_rd_data[29*p +: 29];
      limb <= xpose_rd_limb[4*p+1 +: 3];
    end

    assign lane_rd_data[29*p +: 29] = word;
    assign lane_rd_limb[4*p +: 4] = {limb, 1'(p)};
  end

endmodule
