// ============================================================================
// bconv_queue_input.sv : two-beat input queue with registered ready
// ============================================================================

module bconv_queue_input #(
  parameter int WIDTH = 241
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_enable,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             head_valid_next;
  logic             second_valid_next;
  logic             head_load;
  logic             second_load;
  logic             head_clk;
  logic             second_clk;

  // Occupancy
  assign push = in_valid & in_ready;
  assign head_valid_next = pop ? (second_valid | push) : (head_valid | push);
  assign second_valid_next = pop ? (second_valid & push) : (second_valid | (head_valid & push));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    in_ready <= port_enable & !second_valid_next;
  end

  // Entries, head always in the first one. While the second entry is full
  // the head can only be loaded from it, so the register alone selects.
  assign head_load = pop ? (second_valid | push) : (push & !head_valid);
  assign second_load = push & (pop ? second_valid : head_valid);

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
    head_data <= second_valid ? second_data : in_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

endmodule
