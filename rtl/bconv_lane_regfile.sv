// ============================================================================
// bconv_lane_regfile.sv : 32-entry residue register file
// ============================================================================

module bconv_lane_regfile #(
  parameter int WRITE_PORTS = 4,
  parameter int READ_PORTS  = 2
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [WRITE_PORTS-1:0]           write_enable,
  input  logic [WRITE_PORTS-1:0][4:0]      write_entry,
  input  logic [WRITE_PORTS-1:0][27:0]     write_data,
  input  logic [READ_PORTS-1:0][4:0]       read_entry,
  output logic [READ_PORTS-1:0][27:0]      read_data
);

  logic [31:0][27:0] entries;

  // Entries are written by at most one port in a cycle
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic [WRITE_PORTS-1:0] hit;
    logic [27:0]            data;
    logic                   entry_clk;

    for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_hit
      assign hit[port] = write_enable[port] & (write_entry[port] == 5'(entry));
    end

    always_comb begin
      data = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        data = data | (write_data[port] & {28{hit[port]}});
      end
    end

    bconv_clock_gate u_gate (
      .clk       (clk),
      .enable    (|hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [27:0] value;

    always_ff @(posedge entry_clk) begin
      value <= data;
    end

    assign entries[entry] = value;
  end

  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    assign read_data[port] = entries[read_entry[port]];
  end

endmodule
