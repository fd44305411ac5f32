// ============================================================================
// bconv_tile_xcheck_tb.sv : four-state reset check of the tile's controls
// ============================================================================

`timescale 1ns/1ps

module bconv_tile_xcheck_tb;

  localparam int VECTOR_DEPTH = 1 << 16;
  localparam int IDLE_CYCLES  = 16;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [143:0] out_data;
  logic         err_parity;
  logic [15:0]  scan_out;

  bconv_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .err_parity (err_parity),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int unsigned edges;
  int unsigned check_from;
  int unsigned cycles_checked;
  int unsigned unknown_count;
  int unsigned input_beats;
  int unsigned output_beats;
  bit          flops_checked;

  task automatic probe(string name, logic [7:0] value, int width);
    bit unknown;
    unknown = 1'b0;
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1)
        unknown = 1'b1;
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("X  edge e+%0d: %s = %b", edges - check_from + 3, name, value);
    end
  endtask

  task automatic check_controls();
    cycles_checked++;
    if (in_valid === 1'b1 && in_ready === 1'b1)
      input_beats++;
    if (out_valid === 1'b1 && out_ready === 1'b1)
      output_beats++;
    probe("in_ready",              8'(in_ready),                 1);
    probe("out_valid",             8'(out_valid),                1);
    probe("err_parity",            8'(err_parity),               1);
    probe("u_xpose.wr_ready",      8'(dut.u_xpose.wr_ready),     1);
    probe("u_xpose.wr_idle",       8'(dut.u_xpose.wr_idle),      1);
    probe("u_xpose.rd_valid",      8'(dut.u_xpose.rd_valid),     8);
    probe("u_xpose.err_parity",    8'(dut.u_xpose.err_parity),   1);
    probe("u_lane0.stat_free",     8'(dut.u_lane0.stat_free),    1);
    probe("u_lane0.res_valid",     8'(dut.u_lane0.res_valid),    $bits(dut.u_lane0.res_valid));
    probe("u_lane0.res_idle",      8'(dut.u_lane0.res_idle),     1);
    probe("u_lane0.res_ready",     8'(dut.u_lane0.res_ready),    1);
    probe("u_lane0.err_parity",    8'(dut.u_lane0.err_parity),   1);
    probe("u_lane1.stat_free",     8'(dut.u_lane1.stat_free),    1);
    probe("u_lane1.res_valid",     8'(dut.u_lane1.res_valid),    $bits(dut.u_lane1.res_valid));
    probe("u_lane1.res_idle",      8'(dut.u_lane1.res_idle),     1);
    probe("u_lane1.res_ready",     8'(dut.u_lane1.res_ready),    1);
    probe("u_lane1.err_parity",    8'(dut.u_lane1.err_parity),   1);
    probe("u_lane2.stat_free",     8'(dut.u_lane2.stat_free),    1);
    probe("u_lane2.res_valid",     8'(dut.u_lane2.res_valid),    $bits(dut.u_lane2.res_valid));
    probe("u_lane2.res_idle",      8'(dut.u_lane2.res_idle),     1);
    probe("u_lane2.res_ready",     8'(dut.u_lane2.res_ready),    1);
    probe("u_lane2.err_parity",    8'(dut.u_lane2.err_parity),   1);
    probe("u_lane3.stat_free",     8'(dut.u_lane3.stat_free),    1);
    probe("u_lane3.res_valid",     8'(dut.u_lane3.res_valid),    $bits(dut.u_lane3.res_valid));
    probe("u_lane3.res_idle",      8'(dut.u_lane3.res_idle),     1);
    probe("u_lane3.res_ready",     8'(dut.u_lane3.res_ready),    1);
    probe("u_lane3.err_parity",    8'(dut.u_lane3.err_parity),   1);
`ifdef NETLIST
    if (flops_checked)
      check_reset_flops();
`endif
  endtask

`ifdef NETLIST
  // ==========================================================================
  // Netlist flops
  // ==========================================================================

  // The flop list is generated for each netlist. The flops of registers
  // that reset loads in the RTL are checked from the end of the idle
  // cycles, so that a one-cycle reset has passed through the reset pipeline.
  `include "netlist_flops.svh"

  task automatic flop_unknown(string name);
    unknown_count++;
    if (unknown_count <= 20)
      $display("X  edge e+%0d: flop %s", edges - check_from + 3, name);
  endtask
`endif

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [415:0] vectors [VECTOR_DEPTH];
  string        vector_file;
  int           reset_cycles;
  int           vector_cycles;
  int           pre_reset_cycles;

  // Inputs change 100 ps after an edge and outputs are checked 100 ps
  // before the next one.
  task automatic cycle_end();
    #0.8;
    if (edges >= check_from)
      check_controls();
    #0.1 clk = 1'b1;
    edges++;
    #0.5 clk = 1'b0;
    #0.1;
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/parity.vec";
    pre_reset_cycles = 4;
    edges = 0;
    check_from = pre_reset_cycles + 1 + 3;
    cycles_checked = 0;
    unknown_count = 0;
    input_beats = 0;
    output_beats = 0;
    flops_checked = 1'b0;

    // Unknown start: every register and every input unknown
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_data = 'x;
    out_ready = 1'bx;
    #0.1;
    repeat (pre_reset_cycles)
      cycle_end();

    // Reset, first sampled low at edge e = pre_reset_cycles + 1
    rst_n = 1'b0;
    repeat (reset_cycles)
      cycle_end();

    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    repeat (IDLE_CYCLES)
      cycle_end();
`ifdef NETLIST
    $display("flops: %0d loaded by reset checked from here on, %0d of the other %0d unknown after the idle cycles",
             FLOPS_RESET, unknown_other_flops(), FLOPS_OTHER);
    flops_checked = 1'b1;
`endif

    // Traffic
    $readmemh(vector_file, vectors);
    vector_cycles = 0;
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      if (vectors[index][415] === 1'b1) begin
        vector_cycles = index;
        break;
      end
    end
    if (vector_cycles == 0) begin
      $display("XCHECK FAIL %s has no end marker", vector_file);
      $finish;
    end
    for (int cycle = 0; cycle < vector_cycles; cycle++) begin
      rst_n = vectors[cycle][414];
      in_valid = vectors[cycle][413];
      out_ready = vectors[cycle][412];
      in_data = vectors[cycle][399:144];
      cycle_end();
    end

    $display("traffic: %0d input beats, %0d output beats, err_parity %b at the end", input_beats, output_beats, err_parity);
`ifdef NETLIST
    $display("flops: %0d of the other %0d unknown at the end", unknown_other_flops(), FLOPS_OTHER);
`endif
    if (unknown_count != 0)
      $display("XCHECK FAIL %0d unknown control values in %0d cycles, reset of %0d cycles", unknown_count, cycles_checked, reset_cycles);
    else
      $display("XCHECK PASS %0d cycles checked, reset of %0d cycles", cycles_checked, reset_cycles);
    $finish;
  end

endmodule
