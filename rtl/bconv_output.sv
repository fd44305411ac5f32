// ============================================================================
// bconv_output.sv : output beat sequencer and output register
// ============================================================================

module bconv_output #(
  parameter int MULTIPLIERS = bconv_pkg::LANE_MULTIPLIERS
) (
  input  logic                                           clk,
  input  logic                                           reset_n,
  input  logic                                           port_enable,
  input  logic                                           scan_en,
  input  logic [4:0]                                     last_target,
  input  logic [bconv_pkg::LANES*MULTIPLIERS-1:0]        head_present,
  input  logic [bconv_pkg::LANES*MULTIPLIERS*28-1:0]     head_data,
  output logic [bconv_pkg::LANES*MULTIPLIERS-1:0]        pop,
  input  logic                                           out_ready,
  output logic                                           out_valid,
  output logic [143:0]                                   out_data
);

  import bconv_pkg::*;

  logic                            block;
  logic [4:0]                      group;
  logic [4:0]                      target;
  logic                            slot;
  logic [LANES-1:0]                lane_present;
  logic [LANES*RESIDUE_WIDTH-1:0]  lane_residues;
  logic                            load;
  logic                            beat_clk;

  // Heads of target j, from queue j mod M of every lane
  assign slot = (MULTIPLIERS == 1) ? 1'b0 : target[0];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_present[k] = 1'b0;
      lane_residues[k*RESIDUE_WIDTH +: RESIDUE_WIDTH] = '0;
      for (int p = 0; p < MULTIPLIERS; p++) begin
        if (slot == 1'(p)) begin
          lane_present[k] = head_present[k*MULTIPLIERS + p];
          lane_residues[k*RESIDUE_WIDTH +: RESIDUE_WIDTH] = head_data[(k*MULTIPLIERS + p)*RESIDUE_WIDTH +: RESIDUE_WIDTH];
        end
      end
    end
  end

  assign load = (&lane_present) & (!out_valid | out_ready);

  always_comb begin
    for (int q = 0; q < LANES*MULTIPLIERS; q++) begin
      pop[q] = load && slot == 1'(q % MULTIPLIERS);
    end
  end

  // Beat order: targets, then groups, then blocks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block <= 1'b0;
      group <= 5'd0;
      target <= 5'd0;
    end else if (load) begin
      if (target == last_target) begin
        target <= 5'd0;
        group <= group + 5'd1;
        if (group == 5'd31) begin
          block <= !block;
        end
      end else begin
        target <= target + 5'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    out_valid <= port_enable & (load | (out_valid & !out_ready));
  end

  bconv_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_data[111:0] <= lane_residues;
    out_data[122:112] <= {block, target, group};
  end

  assign out_data[143:123] = '0;

endmodule
