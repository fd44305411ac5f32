// ============================================================================
// bconv_lane_moduli.sv : source and target modulus descriptors
// ============================================================================

module bconv_lane_moduli #(
  parameter int READ_PORTS = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        write_valid,
  input  logic [2:0]                  write_space,
  input  logic [7:0]                  write_address,
  input  logic [27:0]                 write_data,
  input  logic [READ_PORTS-1:0][5:0]  read_select,
  output logic [READ_PORTS-1:0][10:0] read_factor,
  output logic [READ_PORTS-1:0][23:0] read_digits
);

  import bconv_pkg::*;

  // Entries 0 to 15 are the source moduli q_i, 16 to 39 the target moduli p_j.
  // Only k of q = k 2^17 + 1 is kept, because the low 17 bits of every modulus hold 1.
  logic [39:0][10:0] factors;
  logic [39:0][23:0] digits;

  for (genvar number = 0; number < 40; number++) begin : g_modulus
    localparam logic [2:0] VALUE_SPACE  = (number < 16) ? SPACE_SOURCE_MODULI : SPACE_TARGET_MODULI;
    localparam logic [2:0] DIGITS_SPACE = (number < 16) ? SPACE_SOURCE_DIGITS : SPACE_TARGET_DIGITS;
    localparam logic [7:0] ADDRESS      = (number < 16) ? 8'(number) : 8'(number - 16);

    logic value_write;
    logic digits_write;
    logic value_clk;
    logic digits_clk;

    assign value_write = write_valid & (write_space == VALUE_SPACE) & (write_address == ADDRESS);
    assign digits_write = write_valid & (write_space == DIGITS_SPACE) & (write_address == ADDRESS);

    bconv_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (value_write),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    bconv_clock_gate u_digits_gate (
      .clk       (clk),
      .enable    (digits_write),
      .scan_en   (scan_en),
      .gated_clk (digits_clk)
    );

    logic [10:0] factor;
    logic [23:0] digit_word;

    always_ff @(posedge value_clk) begin
      factor <= write_data[27:17];
    end

    always_ff @(posedge digits_clk) begin
      digit_word <= write_data[23:0];
    end

    assign factors[number] = factor;
    assign digits[number] = digit_word;
  end

  // Source and target moduli are selected apart, so that index bits fixed by the caller
  // drop whole halves of either selection
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    logic [4:0]  target;
    logic [3:0]  source;
    logic [10:0] target_factor;
    logic [10:0] source_factor;
    logic [23:0] target_digits;
    logic [23:0] source_digits;

    assign target = read_select[port][4:0];
    assign source = read_select[port][3:0];
    assign target_factor = factors[6'd16 + {1'b0, target}];
    assign source_factor = factors[{2'd0, source}];
    assign target_digits = digits[6'd16 + {1'b0, target}];
    assign source_digits = digits[{2'd0, source}];
    assign read_factor[port] = read_select[port][5] ? target_factor : source_factor;
    assign read_digits[port] = read_select[port][5] ? target_digits : source_digits;
  end

endmodule
