// ============================================================================
// bconv_lane_sequencer.sv : product order and issue of one multiplier
// ============================================================================

module bconv_lane_sequencer #(
  parameter int MULTIPLIERS = 2,
  parameter int NUMBER      = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        realign,
  input  logic [5:0]  released,
  input  logic [4:0]  source_count,
  input  logic [4:0]  target_count,
  input  logic        allow,
  input  logic [31:0] arrived_generation,
  input  logic [31:0] scaled_generation,
  output logic        has_targets,
  output logic [5:0]  release_next,
  output logic        issue_valid,
  output logic        issue_scale,
  output logic        issue_first,
  output logic        issue_last,
  output logic [5:0]  issue_index,
  output logic [4:0]  issue_number,
  output logic [7:0]  issue_address
);

  // ==========================================================================
  // Duties under the current settings
  // ==========================================================================

  logic       scale_all;
  logic       scale_parity;
  logic       has_scaling;
  logic [3:0] scale_start;
  logic [4:0] scale_step;
  logic [4:0] last_target;
  logic [3:0] last_limb;

  if (MULTIPLIERS == 1) begin : g_single
    assign scale_all = 1'b1;
    assign scale_parity = 1'b0;
    assign last_target = target_count - 5'd1;
  end else begin : g_pair
    // Odd T puts every scaling on multiplier 1, even T splits them by limb parity
    assign scale_all = target_count[0] & (NUMBER == 1);
    assign scale_parity = ~target_count[0];
    assign last_target = (target_count[0] == NUMBER[0]) ? target_count - 5'd2 : target_count - 5'd1;
  end

  // Pointers after reset follow S = 16 and T = 24
  localparam logic [3:0] RESET_START = (MULTIPLIERS == 1) ? 4'd0 : 4'(NUMBER);

  assign has_scaling = scale_all | (scale_parity & (source_count > 5'(NUMBER)));
  assign scale_start = scale_all ? 4'd0 : 4'(NUMBER);
  assign scale_step = scale_all ? 5'd1 : 5'd2;
  assign has_targets = target_count > 5'(NUMBER);
  assign last_limb = 4'(source_count - 5'd1);

  // ==========================================================================
  // Scaling pointer
  // ==========================================================================

  logic [5:0] scale_base;
  logic [5:0] scale_index;
  logic [3:0] scale_limb;
  logic       scale_ready;

  // An entry's arrival flag holds index bit 5 of its latest word, so it reads
  // the same for index X and X - 64, and tells X from X - 32 only. A single
  // scale pointer reads every index in order, so it reaches X only after
  // X - 32 has arrived. With two multipliers one pointer can run ahead of the
  // other while the input holds one limb parity, so it must stay less than 32
  // above the released count: X - 32 has arrived once it is released. The
  // cross pointers need no window, because each reads X - 32 as scaled before
  // it reaches X.
  if (MULTIPLIERS == 1) begin : g_single_ready
    assign scale_ready = has_scaling & (arrived_generation[scale_index[4:0]] == scale_index[5]);
  end else begin : g_pair_ready
    logic [5:0] scale_ahead;

    assign scale_ahead = scale_index - released;
    assign scale_ready = has_scaling & ~scale_ahead[5] &
                         (arrived_generation[scale_index[4:0]] == scale_index[5]);
  end

  // ==========================================================================
  // Cross-product pointer
  // ==========================================================================

  logic [5:0] cross_base;
  logic [5:0] cross_index;
  logic [4:0] cross_target;
  logic [3:0] cross_limb;
  logic       cross_ready;
  logic       cross_limb_end;
  logic       cross_target_end;

  assign cross_ready = has_targets & (scaled_generation[cross_index[4:0]] == cross_index[5]);
  assign cross_limb_end = cross_limb == last_limb;
  assign cross_target_end = cross_target == last_target;

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  logic take_scale;
  logic take_cross;

  assign take_scale = allow & scale_ready;
  assign take_cross = allow & ~scale_ready & cross_ready;

  logic [4:0] scale_limb_next;
  logic       scale_wrap;

  assign scale_limb_next = {1'b0, scale_limb} + scale_step;
  assign scale_wrap = scale_limb_next >= source_count;

  always_ff @(posedge clk) begin
    if (reset | realign) begin
      scale_base <= reset ? 6'd0 : released;
      scale_index <= reset ? 6'(RESET_START) : released + 6'(scale_start);
      scale_limb <= reset ? RESET_START : scale_start;
    end else if (take_scale) begin
      if (scale_wrap) begin
        scale_base <= scale_base + 6'(source_count);
        scale_index <= scale_base + 6'(source_count) + 6'(scale_start);
        scale_limb <= scale_start;
      end else begin
        scale_index <= scale_index + 6'(scale_step);
        scale_limb <= 4'(scale_limb_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | realign) begin
      cross_base <= reset ? 6'd0 : released;
      cross_index <= reset ? 6'd0 : released;
      cross_target <= 5'(NUMBER);
      cross_limb <= 4'd0;
    end else if (take_cross) begin
      if (!cross_limb_end) begin
        cross_index <= cross_index + 6'd1;
        cross_limb <= cross_limb + 4'd1;
      end else if (!cross_target_end) begin
        cross_index <= cross_base;
        cross_target <= cross_target + 5'(MULTIPLIERS);
        cross_limb <= 4'd0;
      end else begin
        cross_base <= cross_base + 6'(source_count);
        cross_index <= cross_base + 6'(source_count);
        cross_target <= 5'(NUMBER);
        cross_limb <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Release index
  // ==========================================================================

  // One past the entry of the last issued product of the last target
  logic [5:0] release_index;

  assign release_next = (take_cross & cross_target_end) ? cross_index + 6'd1 : release_index;

  always_ff @(posedge clk) begin
    if (reset | realign) begin
      release_index <= reset ? 6'd0 : released;
    end else begin
      release_index <= release_next;
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take_scale | take_cross;
    end
  end

  // Table addresses: W_i at i, C_ij at 16 + 16 (j >> 1) + i in table j mod 2
  always_ff @(posedge clk) begin
    issue_scale <= scale_ready;
    issue_first <= cross_limb == 4'd0;
    issue_last <= cross_limb_end;
    if (scale_ready) begin
      issue_index <= scale_index;
      issue_number <= {1'b0, scale_limb};
      issue_address <= {4'd0, scale_limb};
    end else begin
      issue_index <= cross_index;
      issue_number <= cross_target;
      issue_address <= {cross_target[4:1] + 4'd1, cross_limb};
    end
  end

endmodule
