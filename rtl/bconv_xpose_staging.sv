// ============================================================================
// bconv_xpose_staging.sv : two-entry write staging
// ============================================================================

module bconv_xpose_staging (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [223:0] wr_data,
  input  logic [3:0]   wr_limb,
  input  logic [3:0]   wr_group,
  input  logic         wr_block,
  input  logic         wr_inject,
  input  logic         pop,
  output logic         head_valid,
  output logic [223:0] head_data,
  output logic [3:0]   head_limb,
  output logic [3:0]   head_group,
  output logic         head_block,
  output logic         head_inject,
  output logic         empty
);

  localparam int ENTRY_WIDTH = 234;

  logic       push;
  logic [1:0] count;
  logic [1:0] count_next;

  assign push = wr_valid & wr_ready;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count      <= 2'd0;
      wr_ready   <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      count      <= count_next;
      wr_ready   <= count_next != 2'd2;
      head_valid <= count_next != 2'd0;
    end
  end

  assign empty = count == 2'd0;

  // Entries: the head always sits in entry 0, so that the write path and the
  // scheduler see plain registers and no read select
  logic [ENTRY_WIDTH-1:0] beat;
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] second;
  logic                   head_load;
  logic                   second_load;
  logic                   head_clk;
  logic                   second_clk;

  assign beat        = {wr_inject, wr_block, wr_group, wr_limb, wr_data};
  assign head_load   = (push & (empty | pop)) | (pop & (count == 2'd2));
  assign second_load = push & ~empty & ~pop;

  bconv_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  bconv_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (count == 2'd2) ? second : beat;
  end

  always_ff @(posedge second_clk) begin
    second <= beat;
  end

  assign {head_inject, head_block, head_group, head_limb, head_data} = head;

endmodule
