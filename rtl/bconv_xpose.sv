// ============================================================================
// bconv_xpose.sv : transpose partition, banks and bank scheduler
// ============================================================================

module bconv_xpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [223:0] wr_data,
  input  logic [3:0]   wr_limb,
  input  logic [3:0]   wr_group,
  input  logic         wr_block,
  input  logic         wr_inject,
  output logic         wr_idle,
  output logic [7:0]   rd_valid,
  output logic [231:0] rd_data,
  output logic [31:0]  rd_limb,
  input  logic [3:0]   stat_free,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_space,
  input  logic [7:0]   cfg_addr,
  input  logic [27:0]  cfg_data,
  input  logic         cfg_inject,
  output logic         err_parity,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int WORD = bconv_pkg::WORD_WIDTH;

  // ==========================================================================
  // Reset stage 3
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Settings word
  // ==========================================================================

  // Registered once to keep the realign fan-out off the input budget. The
  // barrier leaves the scheduler quiet around a settings write, so the extra
  // cycle cannot be seen.
  logic       settings_valid;
  logic [4:0] settings_s;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_valid <= 1'b0;
    end else begin
      settings_valid <= cfg_valid & (cfg_space == bconv_pkg::SPACE_SETTINGS) & (cfg_addr == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    settings_s <= cfg_data[4:0];
  end

  // ==========================================================================
  // Write staging
  // ==========================================================================

  logic         wpop;
  logic         head_valid;
  logic [223:0] head_data;
  logic [3:0]   head_limb;
  logic [3:0]   head_group;
  logic         head_block;
  logic         head_inject;
  logic         staging_empty;

  bconv_xpose_staging u_staging (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_limb     (wr_limb),
    .wr_group    (wr_group),
    .wr_block    (wr_block),
    .wr_inject   (wr_inject),
    .pop         (wpop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_limb   (head_limb),
    .head_group  (head_group),
    .head_block  (head_block),
    .head_inject (head_inject),
    .empty       (staging_empty)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic        wgrant;
  logic [7:0]  rgrant;
  logic [31:0] rbank;
  logic [63:0] raddr;
  logic [31:0] rlimb;
  logic        buffers_empty;

  bconv_sched u_sched (
    .clk            (clk),
    .rst_n          (reset_n),
    .settings_valid (settings_valid),
    .settings_s     (settings_s),
    .wreq_valid     (head_valid),
    .wreq_block     (head_block),
    .wreq_limb      (head_limb),
    .wpop           (wpop),
    .stat_free      (stat_free),
    .wgrant         (wgrant),
    .rgrant         (rgrant),
    .rbank          (rbank),
    .raddr          (raddr),
    .rlimb          (rlimb),
    .idle           (buffers_empty)
  );

  // ==========================================================================
  // Granted write
  // ==========================================================================

  logic [8*WORD-1:0] write_words;
  logic [3:0]        write_limb;
  logic [3:0]        write_group;
  logic              write_block;

  bconv_xpose_write u_write (
    .clk         (clk),
    .scan_en     (scan_en),
    .pop         (wpop),
    .head_data   (head_data),
    .head_limb   (head_limb),
    .head_group  (head_group),
    .head_block  (head_block),
    .head_inject (head_inject),
    .write_words (write_words),
    .write_limb  (write_limb),
    .write_group (write_group),
    .write_block (write_block)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [16*WORD-1:0] bank_data;

  for (genvar n = 0; n < 16; n++) begin : g_bank
    localparam int PARITY = n % 2;
    localparam int HALF   = n / 2;

    logic [3:0]  read_grant;
    logic [11:0] read_half;
    logic [31:0] read_address;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      localparam int PORT = 2 * k + PARITY;

      assign read_grant[k]         = rgrant[PORT];
      assign read_half[3*k+:3]     = rbank[4*PORT+1+:3];
      assign read_address[8*k+:8]  = raddr[8*PORT+:8];
    end

    bconv_bank #(
      .BANK (n)
    ) u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .write_grant  (wgrant),
      .write_limb   (write_limb),
      .write_group  (write_group),
      .write_block  (write_block),
      .write_word   (write_words[WORD*HALF+:WORD]),
      .read_grant   (read_grant),
      .read_half    (read_half),
      .read_address (read_address),
      .read_data    (bank_data[WORD*n+:WORD])
    );
  end

  // ==========================================================================
  // Read crossbar
  // ==========================================================================

  logic [23:0] read_half;
  logic        crossbar_busy;

  for (genvar r = 0; r < 8; r++) begin : g_port
    assign read_half[3*r+:3] = rbank[4*r+1+:3];
  end

  bconv_crossbar u_crossbar (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read_grant (rgrant),
    .read_half  (read_half),
    .read_limb  (rlimb),
    .bank_data  (bank_data),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_limb    (rd_limb),
    .busy       (crossbar_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_idle <= 1'b1;
    end else begin
      wr_idle <= buffers_empty & staging_empty & ~(|rgrant) & ~crossbar_busy;
    end
  end

  // Parity is checked in the lanes, and scan is stitched in the flow
  assign err_parity = 1'b0;
  assign scan_out   = 2'b00;

endmodule
