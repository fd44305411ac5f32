// ============================================================================
// bconv_lane.sv : lane partition, scaling and cross products
// ============================================================================

module bconv_lane #(
  parameter int MULTIPLIERS = bconv_pkg::LANE_MULTIPLIERS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    rd_valid,
  input  logic [57:0]                   rd_data,
  input  logic [7:0]                    rd_limb,
  output logic                          stat_free,
  input  logic                          cfg_valid,
  input  logic [2:0]                    cfg_space,
  input  logic [7:0]                    cfg_addr,
  input  logic [27:0]                   cfg_data,
  input  logic                          cfg_inject,
  output logic [MULTIPLIERS-1:0]        res_valid,
  output logic [28*MULTIPLIERS-1:0]     res_data,
  output logic [5*MULTIPLIERS-1:0]      res_target,
  input  logic [MULTIPLIERS-1:0]        res_ready,
  output logic                          res_idle,
  output logic                          err_parity,
  input  logic                          scan_en,
  input  logic [2:0]                    scan_in,
  output logic [2:0]                    scan_out
);

  import bconv_pkg::*;

  localparam int M = MULTIPLIERS;

  // ==========================================================================
  // Reset stage 3 and scan
  // ==========================================================================

  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // Chains are stitched at scan insertion
  assign scan_out = 3'd0;

  // ==========================================================================
  // Configuration input register
  // ==========================================================================

  logic        cfg_valid_q;
  logic [2:0]  cfg_space_q;
  logic [7:0]  cfg_addr_q;
  logic [27:0] cfg_data_q;
  logic        cfg_inject_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_space_q <= cfg_space;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cfg_inject_q <= cfg_inject;
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic       settings_write;
  logic [4:0] source_count;
  logic [4:0] target_count;
  logic       realign;

  assign settings_write = cfg_valid_q & (cfg_space_q == SPACE_SETTINGS) & (cfg_addr_q == 8'd0);

  // Pointers realign one cycle after the write, so that they see the new S and T
  always_ff @(posedge clk) begin
    if (reset) begin
      source_count <= 5'd16;
      target_count <= 5'd24;
      realign <= 1'b0;
    end else begin
      realign <= settings_write;
      if (settings_write) begin
        source_count <= cfg_data_q[4:0];
        target_count <= cfg_data_q[12:8];
      end
    end
  end

  // ==========================================================================
  // Issue permission
  // ==========================================================================

  // Each multiplier is held by its own result queue only. A shared hold deadlocks
  // at M = 2 when one queue fills while the other multiplier owes the next beat.
  logic [M-1:0] ready_q;
  logic [M-1:0] allow;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '0;
    end else begin
      ready_q <= res_ready;
    end
  end

  // No issue while the pointers realign, because they still follow the old S and T
  // while the settings registers already hold the new ones
  assign allow = ready_q & {M{~realign}};

  // ==========================================================================
  // Input registers and arrival tracking
  // ==========================================================================

  logic [1:0]       input_valid;
  logic [1:0][28:0] input_word;
  logic [1:0][3:0]  input_limb;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 2'd0;
    end else begin
      input_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= rd_data;
    input_limb <= rd_limb;
  end

  logic [5:0]      released;
  logic [1:0][5:0] arrival_base;
  logic [1:0][5:0] arrival_index;
  logic [1:0]      input_error;
  logic [5:0]      arrival_count;

  // Limb l of the lane's n-th coefficient has index nS + l
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic coefficient_end;

    assign arrival_index[port] = arrival_base[port] + 6'(input_limb[port]);
    assign coefficient_end = ({1'b0, input_limb[port]} + 5'd2) >= source_count;
    assign input_error[port] = input_valid[port] & (^input_word[port]);

    always_ff @(posedge clk) begin
      if (reset) begin
        arrival_base[port] <= 6'd0;
      end else if (realign) begin
        arrival_base[port] <= released;
      end else if (input_valid[port] & coefficient_end) begin
        arrival_base[port] <= arrival_base[port] + 6'(source_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_count <= 6'd0;
    end else if (realign) begin
      arrival_count <= released;
    end else begin
      arrival_count <= arrival_count + 6'(input_valid[0]) + 6'(input_valid[1]);
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic [M-1:0]       has_targets;
  logic [M-1:0][5:0]  release_next;
  logic [M-1:0]       issue_valid;
  logic [M-1:0]       issue_scale;
  logic [M-1:0]       issue_first;
  logic [M-1:0]       issue_last;
  logic [M-1:0][5:0]  issue_index;
  logic [M-1:0][4:0]  issue_number;
  logic [M-1:0][7:0]  issue_address;
  logic [M-1:0][27:0] operand;
  logic [M-1:0][28:0] table_word;
  logic [M-1:0]       table_error;
  logic [M-1:0][5:0]  modulus_select;
  logic [M-1:0][10:0] modulus_factor;
  logic [M-1:0][23:0] modulus_digits;
  logic [M-1:0]       multiplier_busy;
  logic [M-1:0]       write_valid;
  logic [M-1:0][5:0]  write_index;
  logic [M-1:0][27:0] result_data;
  logic [M-1:0][4:0]  result_number;
  logic [31:0]        arrived_generation;
  logic [31:0]        scaled_generation;

  for (genvar number = 0; number < M; number++) begin : g_multiplier
    bconv_lane_sequencer #(
      .MULTIPLIERS (M),
      .NUMBER      (number)
    ) u_sequencer (
      .clk                (clk),
      .reset              (reset),
      .realign            (realign),
      .released           (released),
      .source_count       (source_count),
      .target_count       (target_count),
      .allow              (allow[number]),
      .arrived_generation (arrived_generation),
      .scaled_generation  (scaled_generation),
      .has_targets        (has_targets[number]),
      .release_next       (release_next[number]),
      .issue_valid        (issue_valid[number]),
      .issue_scale        (issue_scale[number]),
      .issue_first        (issue_first[number]),
      .issue_last         (issue_last[number]),
      .issue_index        (issue_index[number]),
      .issue_number       (issue_number[number]),
      .issue_address      (issue_address[number])
    );

    bconv_mult u_mult (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .issue_valid    (issue_valid[number]),
      .issue_scale    (issue_scale[number]),
      .issue_first    (issue_first[number]),
      .issue_last     (issue_last[number]),
      .issue_index    (issue_index[number]),
      .issue_number   (issue_number[number]),
      .operand        (operand[number]),
      .table_word     (table_word[number]),
      .table_error    (table_error[number]),
      .modulus_select (modulus_select[number]),
      .modulus_factor (modulus_factor[number]),
      .modulus_digits (modulus_digits[number]),
      .busy           (multiplier_busy[number]),
      .result_valid   (res_valid[number]),
      .write_valid    (write_valid[number]),
      .result_index   (write_index[number]),
      .result_number  (result_number[number]),
      .result_data    (result_data[number])
    );

    assign res_data[28 * number +: 28] = result_data[number];
    assign res_target[5 * number +: 5] = result_number[number];
  end

  // ==========================================================================
  // Register file and entry flags
  // ==========================================================================

  logic [M+1:0]       regfile_write;
  logic [M+1:0][4:0]  regfile_entry;
  logic [M+1:0][27:0] regfile_data;
  logic [M-1:0][4:0]  read_entry;

  for (genvar port = 0; port < 2; port++) begin : g_arrival_write
    assign regfile_write[port] = input_valid[port];
    assign regfile_entry[port] = arrival_index[port][4:0];
    assign regfile_data[port] = input_word[port][27:0];
  end

  logic [M-1:0] write_generation;

  for (genvar number = 0; number < M; number++) begin : g_scaled_write
    assign write_generation[number] = write_index[number][5];
    assign regfile_write[2 + number] = write_valid[number];
    assign regfile_entry[2 + number] = write_index[number][4:0];
    assign regfile_data[2 + number] = result_data[number];
    assign read_entry[number] = issue_index[number][4:0];
  end

  bconv_lane_regfile #(
    .WRITE_PORTS (M + 2),
    .READ_PORTS  (M)
  ) u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (regfile_write),
    .write_entry  (regfile_entry),
    .write_data   (regfile_data),
    .read_entry   (read_entry),
    .read_data    (operand)
  );

  // Each flag holds index bit 5 of the entry's latest word, so a reused entry reads as empty
  for (genvar entry = 0; entry < 32; entry++) begin : g_flags
    logic [1:0]   arrival_hit;
    logic [M-1:0] scaled_hit;

    for (genvar port = 0; port < 2; port++) begin : g_arrival_hit
      assign arrival_hit[port] = input_valid[port] & (arrival_index[port][4:0] == 5'(entry));
    end

    for (genvar number = 0; number < M; number++) begin : g_scaled_hit
      assign scaled_hit[number] = write_valid[number] & (write_index[number][4:0] == 5'(entry));
    end

    logic arrived;
    logic scaled;
    logic scaled_next;

    always_ff @(posedge clk) begin
      if (reset) begin
        arrived <= 1'b1;
      end else if (arrival_hit[0]) begin
        arrived <= arrival_index[0][5];
      end else if (arrival_hit[1]) begin
        arrived <= arrival_index[1][5];
      end
    end

    always_comb begin
      scaled_next = scaled;
      for (int number = 0; number < M; number++) begin
        if (scaled_hit[number]) begin
          scaled_next = write_generation[number];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        scaled <= 1'b1;
      end else begin
        scaled <= scaled_next;
      end
    end

    assign arrived_generation[entry] = arrived;
    assign scaled_generation[entry] = scaled;
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic release_entry;

  always_comb begin
    release_entry = 1'b1;
    for (int number = 0; number < M; number++) begin
      if (has_targets[number] && release_next[number] == released) begin
        release_entry = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      released <= 6'd0;
      stat_free <= 1'b0;
    end else begin
      stat_free <= release_entry;
      if (release_entry) begin
        released <= released + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Modulus descriptors
  // ==========================================================================

  // With two multipliers, multiplier p meets only targets of parity p, and multiplier 0
  // scales only even limbs, so those select bits are constants
  logic [M-1:0][5:0] modulus_read;

  for (genvar number = 0; number < M; number++) begin : g_modulus_read
    if (M == 2) begin : g_fixed
      logic low_bit;
      assign low_bit = modulus_select[number][5] ? 1'(number) : (number == 0) ? 1'b0 : modulus_select[number][0];
      assign modulus_read[number] = {modulus_select[number][5:1], low_bit};
    end else begin : g_free
      assign modulus_read[number] = modulus_select[number];
    end
  end

  bconv_lane_moduli #(
    .READ_PORTS (M)
  ) u_moduli (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_valid   (cfg_valid_q),
    .write_space   (cfg_space_q),
    .write_address (cfg_addr_q),
    .write_data    (cfg_data_q),
    .read_select   (modulus_read),
    .read_factor   (modulus_factor),
    .read_digits   (modulus_digits)
  );

  // ==========================================================================
  // Constant tables
  // ==========================================================================

  // Configuration writes never meet product reads, because the barrier empties the lane first
  logic [1:0]       table_write;
  logic [1:0]       table_read;
  logic [1:0][7:0]  table_read_address;
  logic [1:0][31:0] table_data;
  logic [28:0]      write_word;

  assign table_write[0] = cfg_valid_q & (cfg_space_q == SPACE_TABLE0);
  assign table_write[1] = cfg_valid_q & (cfg_space_q == SPACE_TABLE1);
  assign write_word = {(^cfg_data_q) ^ cfg_inject_q, cfg_data_q};

  // A single multiplier takes W_i from table 0 and C_ij from table j mod 2
  if (M == 1) begin : g_shared_tables
    logic table_select;
    logic table_select_q;

    assign table_select = ~issue_scale[0] & issue_number[0][0];
    assign table_read[0] = issue_valid[0] & ~table_select;
    assign table_read[1] = issue_valid[0] & table_select;
    assign table_read_address[0] = issue_address[0];
    assign table_read_address[1] = issue_address[0];

    always_ff @(posedge clk) begin
      table_select_q <= table_select;
    end

    assign table_word[0] = table_select_q ? table_data[1][28:0] : table_data[0][28:0];
  end else begin : g_own_tables
    for (genvar number = 0; number < 2; number++) begin : g_table
      assign table_read[number] = issue_valid[number];
      assign table_read_address[number] = issue_address[number];
      assign table_word[number] = table_data[number][28:0];
    end
  end

  for (genvar number = 0; number < 2; number++) begin : g_sram
    bconv_sram_256x32 u_table (
      .clk        (clk),
      .enable     (table_write[number] | table_read[number]),
      .write      (table_write[number]),
      .address    (table_write[number] ? cfg_addr_q : table_read_address[number]),
      .write_data ({3'd0, write_word}),
      .read_data  (table_data[number])
    );
  end

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  logic lane_busy;

  assign lane_busy = (|rd_valid) | (|input_valid) | (arrival_count != released) | (|issue_valid) | (|multiplier_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_idle <= 1'b1;
      err_parity <= 1'b0;
    end else begin
      res_idle <= ~lane_busy;
      err_parity <= (|input_error) | (|table_error);
    end
  end

endmodule
