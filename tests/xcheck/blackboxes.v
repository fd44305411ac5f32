// ============================================================================
// blackboxes.v : SRAM and clock gate shells for Yosys
// ============================================================================

(* blackbox *)
module fakeram7_256x32 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [31:0] wd_in;
  output [31:0] rd_out;
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
