// ============================================================================
// bconv_crossbar.sv : read crossbar from the banks to the read ports
// ============================================================================

module bconv_crossbar (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [7:0]   read_grant,
  input  logic [23:0]  read_half,
  input  logic [31:0]  read_limb,
  input  logic [463:0] bank_data,
  output logic [7:0]   rd_valid,
  output logic [231:0] rd_data,
  output logic [31:0]  rd_limb,
  output logic         busy
);

  localparam int WORD = bconv_pkg::WORD_WIDTH;

  logic [7:0] valid_drive;
  logic [7:0] valid_sram;

  for (genvar r = 0; r < 8; r++) begin : g_port
    localparam int PARITY = r % 2;

    // Select follows the bank access
    logic [2:0] half_drive;
    logic [3:0] limb_drive;
    logic [7:0] select_sram;
    logic [3:0] limb_sram;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_drive[r] <= 1'b0;
        valid_sram[r]  <= 1'b0;
        rd_valid[r]    <= 1'b0;
      end else begin
        valid_drive[r] <= read_grant[r];
        valid_sram[r]  <= valid_drive[r];
        rd_valid[r]    <= valid_sram[r];
      end
    end

    always_ff @(posedge clk) begin
      half_drive  <= read_half[3*r+:3];
      limb_drive  <= read_limb[4*r+:4];
      select_sram <= 8'(1 << half_drive);
      limb_sram   <= limb_drive;
    end

    // Port r reads only the eight banks of its parity
    logic [WORD-1:0] source [8];
    logic [WORD-1:0] word;

    for (genvar n = 0; n < 8; n++) begin : g_source
      assign source[n] = select_sram[n] ? bank_data[WORD*(2*n+PARITY)+:WORD] : '0;
    end

    assign word = source[0] | source[1] | source[2] | source[3]
                | source[4] | source[5] | source[6] | source[7];

    // Output register, loaded only for a word
    logic            output_clk;
    logic [WORD-1:0] data_out;
    logic [3:0]      limb_out;

    bconv_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_sram[r]),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      data_out <= word;
      limb_out <= limb_sram;
    end

    assign rd_data[WORD*r+:WORD] = data_out;
    assign rd_limb[4*r+:4]       = limb_out;
  end

  assign busy = (|valid_drive) | (|valid_sram) | (|rd_valid);

endmodule
