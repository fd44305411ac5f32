// ============================================================================
// bconv_queue_result.sv : result queue of one lane multiplier
// ============================================================================

module bconv_queue_result #(
  parameter int POINTER_WIDTH = 4,
  parameter int WIDTH         = 28,
  parameter int LIMIT         = 3
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             present,
  output logic [WIDTH-1:0] head_data,
  output logic             within_limit
);

  localparam int DEPTH = 2 ** POINTER_WIDTH;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_clk;
  logic [WIDTH-1:0]         entries [DEPTH];

  // Pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  assign present = count != '0;
  assign within_limit = count_next <= (POINTER_WIDTH+1)'(LIMIT);

  // Entries
  assign entry_load = push ? DEPTH'(1) << write_pointer : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    bconv_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign head_data = entries[read_pointer];

  // Overflow and underflow
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && !pop && count == (POINTER_WIDTH+1)'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
