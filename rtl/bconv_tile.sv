// ============================================================================
// bconv_tile.sv : top of the RNS basis-conversion tile
// ============================================================================

module bconv_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [143:0] out_data,
  output logic         err_parity,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import bconv_pkg::*;

  localparam int M = LANE_MULTIPLIERS;

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  logic partition_reset_n;
  logic reset_n;
  logic port_enable;

  bconv_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_reset_n (partition_reset_n),
    .reset_n           (reset_n),
    .port_enable       (port_enable)
  );

  // ==========================================================================
  // Input queue and tag decoding
  // ==========================================================================

  // Tag bits 14:0 are never used, so only tag bits 31:15 are queued
  logic [31:15] head_tag;
  logic [223:0] head_words;
  logic         head_valid;
  logic         head_pop;

  bconv_queue_input #(
    .WIDTH (241)
  ) u_queue_input (
    .clk         (clk),
    .reset_n     (reset_n),
    .port_enable (port_enable),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     ({in_data[255:239], in_data[223:0]}),
    .head_valid  (head_valid),
    .head_data   ({head_tag, head_words}),
    .pop         (head_pop)
  );

  logic head_data_beat;
  logic head_config_beat;
  logic head_reserved_beat;
  logic barrier;
  logic config_start;

  logic        wr_valid;
  logic        wr_ready;
  logic        wr_idle;
  logic        cfg_valid;
  logic [2:0]  cfg_space;
  logic [7:0]  cfg_addr;
  logic [27:0] cfg_data;
  logic        cfg_inject;
  logic [4:0]  last_target;

  logic [LANES-1:0]           lane_res_idle;
  logic [READ_PORTS-1:0]      channel_rd_valid;
  logic [LANES*M-1:0]         queue_present;
  logic [LANES-1:0]           lane_stat_free;
  logic [LANES-1:0]           xpose_stat_free;

  assign head_data_beat = head_valid && head_tag[31:30] == 2'd0;
  assign head_config_beat = head_valid && head_tag[31:30] == 2'd1;
  assign head_reserved_beat = head_valid && head_tag[31];

  // Configuration barrier
  // Releases still on their way to the xpose hold the barrier too, because a
  // settings write realigns the ports to the released count.
  assign barrier = wr_idle
                 & (&lane_res_idle)
                 & !(|channel_rd_valid)
                 & !(|lane_stat_free)
                 & !(|xpose_stat_free)
                 & !(|queue_present)
                 & !out_valid;
  assign config_start = head_config_beat & barrier & !cfg_valid;

  assign wr_valid = head_data_beat & !cfg_valid;
  assign head_pop = (wr_valid & wr_ready) | (head_reserved_beat & !cfg_valid) | config_start;

  // ==========================================================================
  // Configuration serializer
  // ==========================================================================

  bconv_config u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (config_start),
    .start_space   (head_tag[29:27]),
    .start_address (head_tag[25:18]),
    .start_last    (head_tag[17:15]),
    .start_inject  (head_tag[26]),
    .start_words   (head_words),
    .cfg_valid     (cfg_valid),
    .cfg_space     (cfg_space),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_inject    (cfg_inject),
    .last_target   (last_target)
  );

  // ==========================================================================
  // Transpose partition
  // ==========================================================================

  logic [READ_PORTS-1:0]            xpose_rd_valid;
  logic [READ_PORTS*WORD_WIDTH-1:0] xpose_rd_data;
  logic [READ_PORTS*4-1:0]          xpose_rd_limb;
  logic                             xpose_err_parity;

  bconv_xpose u_xpose (
    .clk        (clk),
    .rst_n      (partition_reset_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (head_words),
    .wr_limb    (head_tag[28:25]),
    .wr_group   (head_tag[24:21]),
    .wr_block   (head_tag[29]),
    .wr_inject  (head_tag[20]),
    .wr_idle    (wr_idle),
    .rd_valid   (xpose_rd_valid),
    .rd_data    (xpose_rd_data),
    .rd_limb    (xpose_rd_limb),
    .stat_free  (xpose_stat_free),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_inject (cfg_inject),
    .err_parity (xpose_err_parity),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  // ==========================================================================
  // Read and release channels
  // ==========================================================================

  logic [LANES-1:0][1:0]  lane_rd_valid;
  logic [LANES-1:0][57:0] lane_rd_data;
  logic [LANES-1:0][7:0]  lane_rd_limb;

  for (genvar k = 0; k < LANES; k++) begin : g_channel
    bconv_tile_channel u_channel (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .xpose_rd_valid  (xpose_rd_valid[2*k +: 2]),
      .xpose_rd_data   (xpose_rd_data[58*k +: 58]),
      .xpose_rd_limb   (xpose_rd_limb[8*k +: 8]),
      .lane_rd_valid   (lane_rd_valid[k]),
      .lane_rd_data    (lane_rd_data[k]),
      .lane_rd_limb    (lane_rd_limb[k]),
      .lane_stat_free  (lane_stat_free[k]),
      .xpose_stat_free (xpose_stat_free[k])
    );
  end

  assign channel_rd_valid = lane_rd_valid;

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  logic [LANES-1:0][M-1:0]    lane_res_valid;
  logic [LANES-1:0][28*M-1:0] lane_res_data;
  logic [LANES-1:0][M-1:0]    lane_res_ready;
  logic [LANES-1:0]           lane_err_parity;

  bconv_lane u_lane0 (
    .clk        (clk),
    .rst_n      (partition_reset_n),
    .rd_valid   (lane_rd_valid[0]),
    .rd_data    (lane_rd_data[0]),
    .rd_limb    (lane_rd_limb[0]),
    .stat_free  (lane_stat_free[0]),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_inject (cfg_inject),
    .res_valid  (lane_res_valid[0]),
    .res_data   (lane_res_data[0]),
    .res_target (),
    .res_ready  (lane_res_ready[0]),
    .res_idle   (lane_res_idle[0]),
    .err_parity (lane_err_parity[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6:4]),
    .scan_out   (scan_out[6:4])
  );

  bconv_lane u_lane1 (
    .clk        (clk),
    .rst_n      (partition_reset_n),
    .rd_valid   (lane_rd_valid[1]),
    .rd_data    (lane_rd_data[1]),
    .rd_limb    (lane_rd_limb[1]),
    .stat_free  (lane_stat_free[1]),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_inject (cfg_inject),
    .res_valid  (lane_res_valid[1]),
    .res_data   (lane_res_data[1]),
    .res_target (),
    .res_ready  (lane_res_ready[1]),
    .res_idle   (lane_res_idle[1]),
    .err_parity (lane_err_parity[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:7]),
    .scan_out   (scan_out[9:7])
  );

  bconv_lane u_lane2 (
    .clk        (clk),
    .rst_n      (partition_reset_n),
    .rd_valid   (lane_rd_valid[2]),
    .rd_data    (lane_rd_data[2]),
    .rd_limb    (lane_rd_limb[2]),
    .stat_free  (lane_stat_free[2]),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_inject (cfg_inject),
    .res_valid  (lane_res_valid[2]),
    .res_data   (lane_res_data[2]),
    .res_target (),
    .res_ready  (lane_res_ready[2]),
    .res_idle   (lane_res_idle[2]),
    .err_parity (lane_err_parity[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:10]),
    .scan_out   (scan_out[12:10])
  );

  bconv_lane u_lane3 (
    .clk        (clk),
    .rst_n      (partition_reset_n),
    .rd_valid   (lane_rd_valid[3]),
    .rd_data    (lane_rd_data[3]),
    .rd_limb    (lane_rd_limb[3]),
    .stat_free  (lane_stat_free[3]),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_inject (cfg_inject),
    .res_valid  (lane_res_valid[3]),
    .res_data   (lane_res_data[3]),
    .res_target (),
    .res_ready  (lane_res_ready[3]),
    .res_idle   (lane_res_idle[3]),
    .err_parity (lane_err_parity[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:13]),
    .scan_out   (scan_out[15:13])
  );

  // ==========================================================================
  // Result queues
  // ==========================================================================

  logic [LANES*M-1:0]               queue_pop;
  logic [LANES*M-1:0]               queue_within_limit;
  logic [LANES*M*RESIDUE_WIDTH-1:0] queue_head_data;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_queue
    for (genvar p = 0; p < M; p++) begin : g_slot
      localparam int Q = k*M + p;

      bconv_queue_result #(
        .POINTER_WIDTH (4),
        .WIDTH         (RESIDUE_WIDTH),
        .LIMIT         (3)
      ) u_queue (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .push         (lane_res_valid[k][p]),
        .push_data    (lane_res_data[k][28*p +: 28]),
        .pop          (queue_pop[Q]),
        .present      (queue_present[Q]),
        .head_data    (queue_head_data[Q*RESIDUE_WIDTH +: RESIDUE_WIDTH]),
        .within_limit (queue_within_limit[Q])
      );
    end

    // Hold a multiplier once its own queue passes the limit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_res_ready[k] <= '1;
      end else begin
        lane_res_ready[k] <= queue_within_limit[k*M +: M];
      end
    end
  end

  // ==========================================================================
  // Output sequencer
  // ==========================================================================

  bconv_output #(
    .MULTIPLIERS (M)
  ) u_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .last_target  (last_target),
    .head_present (queue_present),
    .head_data    (queue_head_data),
    .pop          (queue_pop),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // ==========================================================================
  // Parity error flag and scan
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_parity <= 1'b0;
    end else if (xpose_err_parity || lane_err_parity != '0) begin
      err_parity <= 1'b1;
    end
  end

  // The top's own chains are stitched in the flow
  assign scan_out[1:0] = 2'b00;

endmodule
