// ============================================================================
// bconv_bank.sv : one residue bank and its macro-drive registers
// ============================================================================

module bconv_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_grant,
  input  logic [3:0]  write_limb,
  input  logic [3:0]  write_group,
  input  logic        write_block,
  input  logic [28:0] write_word,
  input  logic [3:0]  read_grant,
  input  logic [11:0] read_half,
  input  logic [31:0] read_address,
  output logic [28:0] read_data
);

  localparam int         PARITY = BANK % 2;
  localparam logic [2:0] HALF   = 3'(BANK / 2);

  // Access of this bank
  logic       write_hit;
  logic [3:0] read_hit;
  logic [7:0] source [5];
  logic [7:0] address_next;

  assign write_hit = write_grant & (write_limb[0] == 1'(PARITY));
  assign source[4] = write_hit ? {write_block, write_group, HALF - write_limb[3:1]} : 8'd0;

  for (genvar k = 0; k < 4; k++) begin : g_read
    assign read_hit[k] = read_grant[k] & (read_half[3*k+:3] == HALF);
    assign source[k]   = read_hit[k] ? read_address[8*k+:8] : 8'd0;
  end

  // The scheduler grants at most one access per bank, so the sources are ORed
  assign address_next = source[0] | source[1] | source[2] | source[3] | source[4];

  // Macro drive
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [28:0] data;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= write_hit | (|read_hit);
      write  <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    address <= address_next;
  end

  bconv_clock_gate u_gate (
    .clk       (clk),
    .enable    (write_hit),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= write_word;
  end

  // Bank
  logic [31:0] sram_data;

  bconv_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data ({3'b000, data}),
    .read_data  (sram_data)
  );

  assign read_data = sram_data[28:0];

endmodule
