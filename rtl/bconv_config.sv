// ============================================================================
// bconv_config.sv : configuration word serializer and settings copy
// ============================================================================

module bconv_config (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   start_space,
  input  logic [7:0]   start_address,
  input  logic [2:0]   start_last,
  input  logic         start_inject,
  input  logic [223:0] start_words,
  output logic         cfg_valid,
  output logic [2:0]   cfg_space,
  output logic [7:0]   cfg_addr,
  output logic [27:0]  cfg_data,
  output logic         cfg_inject,
  output logic [4:0]   last_target
);

  import bconv_pkg::*;

  logic [2:0]   remaining;
  logic [2:0]   next_word;
  logic [195:0] held_words;
  logic         advance;
  logic         word_load;
  logic         held_clk;
  logic         word_clk;

  // Word count
  assign advance = cfg_valid && remaining != 3'd0;
  assign word_load = start | advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      remaining <= 3'd0;
      next_word <= 3'd0;
    end else if (start) begin
      cfg_valid <= 1'b1;
      remaining <= start_last;
      next_word <= 3'd0;
    end else if (advance) begin
      remaining <= remaining - 3'd1;
      next_word <= next_word + 3'd1;
    end else begin
      cfg_valid <= 1'b0;
    end
  end

  // Beat fields; a word past address 255 lies outside every space, so it
  // goes out in the reserved space 7, which no partition writes
  localparam logic [2:0] SPACE_RESERVED = 3'd7;

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_space <= start_space;
      cfg_inject <= start_inject;
    end else if (advance && cfg_addr == 8'hFF) begin
      cfg_space <= SPACE_RESERVED;
    end
  end

  // Words 1 to 7 are held whole, so that start only selects the first word
  bconv_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_words <= start_words[223:28];
  end

  // One word per cycle
  bconv_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start) begin
      cfg_addr <= start_address;
      cfg_data <= start_words[27:0];
    end else begin
      cfg_addr <= cfg_addr + 8'd1;
      cfg_data <= held_words[28*next_word +: 28];
    end
  end

  // Settings copy for the output sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_target <= 5'd23;
    end else if (cfg_valid && cfg_space == SPACE_SETTINGS && cfg_addr == 8'd0) begin
      last_target <= cfg_data[12:8] - 5'd1;
    end
  end

endmodule
