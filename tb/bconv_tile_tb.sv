// ============================================================================
// bconv_tile_tb.sv : self-checking testbench of the tile
// ============================================================================

module bconv_tile_tb;

  import bconv_pkg::LANE_MULTIPLIERS;

  localparam int VECTOR_DEPTH    = 1 << 18;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int BLOCK_SLOTS     = 4;
  localparam int TIMED_BLOCKS     = 256;

  typedef longint unsigned wide_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [143:0] out_data;
  logic         err_parity;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bconv_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .err_parity (err_parity),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [415:0] vectors [VECTOR_DEPTH];

  string case_name;
  string vector_file;
  int    vector_cycles;
  real   period_ns;
  int    period_ps;
  bit    started;
  bit    failed;

  // ==========================================================================
  // Reference state from the specification
  // ==========================================================================

  // Configuration
  int unsigned  source_limbs;
  int unsigned  target_limbs;
  logic [27:0]  table_word [2][256];
  logic [27:0]  source_modulus [16];
  logic [27:0]  target_modulus [24];
  bit           inject_seen;

  // Blocks being written, one per buffer
  logic [27:0]  fill_residue [2][128][16];
  int unsigned  fill_beats [2];

  // Complete blocks waiting for their output beats
  logic [27:0]  expect_residue [2][BLOCK_SLOTS][32][24][4];
  int unsigned  expect_targets [2][BLOCK_SLOTS];
  int unsigned  slot_head [2];
  int unsigned  slot_count [2];

  // Output sequence
  int unsigned  sequence_block;
  int unsigned  sequence_group;
  int unsigned  sequence_target;
  int unsigned  blocks_out;
  longint       first_beat_cycle [TIMED_BLOCKS];
  int unsigned  beats_checked;

  // Output hold
  bit           out_waiting;
  logic [143:0] out_data_held;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // x 2^-34 mod q by halving, for x below q
  function automatic wide_t halve34(wide_t x, wide_t q);
    wide_t value;
    value = x;
    for (int step = 0; step < 34; step++) begin
      if (value[0])
        value = (value + q) >> 1;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic wide_t reduce(wide_t x, wide_t q);
    if (q == 0)
      return 0;
    return halve34(x % q, q);
  endfunction

  // Table that holds the scaling constant W_i for the multiplier that scales limb i
  function automatic int scaling_table(int unsigned limb, int unsigned targets);
    if (LANE_MULTIPLIERS == 1)
      return 0;
    if (targets % 2 == 1)
      return 1;
    return limb % 2;
  endfunction

  task automatic close_block(int unsigned buffer);
    int unsigned slot;
    int unsigned coefficient;
    wide_t       scaled [16];
    wide_t       sum;

    if (slot_count[buffer] == BLOCK_SLOTS)
      fail($sformatf("more than %0d complete blocks wait in buffer %0d", BLOCK_SLOTS, buffer));
    slot = (slot_head[buffer] + slot_count[buffer]) % BLOCK_SLOTS;

    for (int group = 0; group < 32; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        coefficient = 4 * group + lane;

        // Scaling
        for (int limb = 0; limb < source_limbs; limb++) begin
          scaled[limb] = reduce(wide_t'(fill_residue[buffer][coefficient][limb]) *
                                wide_t'(table_word[scaling_table(limb, target_limbs)][limb]),
                                wide_t'(source_modulus[limb]));
        end

        // Cross products
        for (int target = 0; target < target_limbs; target++) begin
          sum = 0;
          for (int limb = 0; limb < source_limbs; limb++)
            sum += scaled[limb] * wide_t'(table_word[target % 2][16 + 16 * (target >> 1) + limb]);
          expect_residue[buffer][slot][group][target][lane] = 28'(reduce(sum, wide_t'(target_modulus[target])));
        end
      end
    end

    expect_targets[buffer][slot] = target_limbs;
    slot_count[buffer]++;
  endtask

  // ==========================================================================
  // Transfers seen by the reference
  // ==========================================================================

  task automatic take_input(logic [255:0] beat);
    logic [31:0] tag;
    int unsigned buffer;
    int unsigned limb;
    int unsigned group;
    int unsigned space;
    int unsigned first;
    int unsigned address;
    logic [27:0] word;

    tag = beat[255:224];
    case (tag[31:30])
      2'd0: begin
        buffer = tag[29];
        limb   = tag[28:25];
        group  = tag[24:21];
        if (tag[20])
          inject_seen = 1;
        for (int i = 0; i < 8; i++)
          fill_residue[buffer][8 * group + i][limb] = beat[28 * i +: 28];
        fill_beats[buffer]++;
        if (fill_beats[buffer] == 16 * source_limbs) begin
          close_block(buffer);
          fill_beats[buffer] = 0;
        end
      end

      2'd1: begin
        space = tag[29:27];
        first = tag[25:18];
        if (tag[26])
          inject_seen = 1;
        for (int w = 0; w <= int'(tag[17:15]); w++) begin
          address = first + w;
          word    = beat[28 * w +: 28];
          case (space)
            0: if (address == 0) begin
              source_limbs = word[4:0];
              target_limbs = word[12:8];
            end
            1: if (address < 256) table_word[0][address] = word;
            2: if (address < 256) table_word[1][address] = word;
            3: if (address < 16)  source_modulus[address] = word;
            5: if (address < 24)  target_modulus[address] = word;
            default: ;
          endcase
        end
      end

      default: ;
    endcase
  endtask

  task automatic take_output(longint cycle, logic [143:0] beat);
    int unsigned slot;
    logic [31:0] address;
    logic [27:0] expected;

    if (slot_count[sequence_block] == 0)
      fail($sformatf("cycle %0d: output beat %h with no complete block in buffer %0d", cycle, beat, sequence_block));
    slot = slot_head[sequence_block];

    address = {21'd0, 1'(sequence_block), 5'(sequence_target), 5'(sequence_group)};
    if (beat[143:112] !== address)
      fail($sformatf("cycle %0d: output address expected %h (block %0d group %0d target %0d) got %h",
                     cycle, address, sequence_block, sequence_group, sequence_target, beat[143:112]));
    for (int lane = 0; lane < 4; lane++) begin
      expected = expect_residue[sequence_block][slot][sequence_group][sequence_target][lane];
      if (beat[28 * lane +: 28] !== expected)
        fail($sformatf("cycle %0d: block %0d group %0d target %0d coefficient %0d residue expected %h got %h",
                       cycle, sequence_block, sequence_group, sequence_target, 4 * sequence_group + lane,
                       expected, beat[28 * lane +: 28]));
    end
    beats_checked++;

    if (sequence_group == 0 && sequence_target == 0 && blocks_out < TIMED_BLOCKS)
      first_beat_cycle[blocks_out] = cycle;

    // Next beat
    sequence_target++;
    if (sequence_target == expect_targets[sequence_block][slot]) begin
      sequence_target = 0;
      sequence_group++;
    end
    if (sequence_group == 32) begin
      sequence_group = 0;
      slot_head[sequence_block]  = (slot_head[sequence_block] + 1) % BLOCK_SLOTS;
      slot_count[sequence_block]--;
      sequence_block ^= 1;
      blocks_out++;
    end
  endtask

  task automatic clear_reference();
    source_limbs    = 16;
    target_limbs    = 24;
    fill_beats      = '{0, 0};
    slot_head       = '{0, 0};
    slot_count      = '{0, 0};
    sequence_block  = 0;
    sequence_group  = 0;
    sequence_target = 0;
    blocks_out      = 0;
    out_waiting     = 0;
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The process runs on to its next delay after $finish, so only the first failure is printed
  task automatic fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("%s", message);
    $display("BENCH FAIL case %s", case_name);
    $finish;
  endtask

  task automatic check_bit(longint cycle, string name, logic expected, logic actual);
    if (actual !== expected)
      fail($sformatf("cycle %0d: %s expected %b got %b", cycle, name, expected, actual));
  endtask

  task automatic check_cycle(longint cycle, logic [415:0] line);
    if (line[408]) begin
      check_bit(cycle, "in_ready", line[411], in_ready);
      check_bit(cycle, "out_valid", line[410], out_valid);
      check_bit(cycle, "err_parity", line[409], err_parity);
      if (line[410] && out_data !== line[143:0])
        fail($sformatf("cycle %0d: out_data expected %h got %h", cycle, line[143:0], out_data));
      if (err_parity && !inject_seen)
        fail($sformatf("cycle %0d: err_parity high with no injected word written", cycle));
    end

    if (started) begin
      if (out_waiting && (!out_valid || out_data !== out_data_held))
        fail($sformatf("cycle %0d: output beat %h changed before its transfer", cycle, out_data_held));

      // Transfers at the coming edge
      if (out_valid && out_ready)
        take_output(cycle, out_data);
      if (rst_n && in_valid && in_ready)
        take_input(in_data);
      out_waiting   = out_valid && !out_ready;
      out_data_held = out_data;
    end

    if (!rst_n) begin
      started = 1;
      clear_reference();
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures();
    real cycles_per_coefficient;
    int  begun;
    int  last;

    $display("FIGURE cycles %0d", vector_cycles);
    begun = blocks_out + ((sequence_group != 0 || sequence_target != 0) ? 1 : 0);
    last  = (begun < TIMED_BLOCKS ? begun : TIMED_BLOCKS) - 1;

    // Steady state from block 1, else from block 0
    if (last >= 2)
      cycles_per_coefficient = real'(first_beat_cycle[last] - first_beat_cycle[1]) / real'(128 * (last - 1));
    else if (last == 1)
      cycles_per_coefficient = real'(first_beat_cycle[1] - first_beat_cycle[0]) / 128.0;
    else
      cycles_per_coefficient = 0.0;

    $display("%0d output beats checked, %0d blocks complete", beats_checked, blocks_out);
    if (case_name == "workload") begin
      if (last < 1)
        fail("workload: fewer than two blocks out, no throughput figure");
      $display("FIGURE cycles_per_coefficient %0.2f", cycles_per_coefficient);
    end
    if (case_name.substr(0, 5) == "small_" || case_name.substr(0, 4) == "port_") begin
      if (last < 1)
        fail($sformatf("%s: fewer than two blocks out, no period figure", case_name));
      $display("FIGURE period_%s %0.2f", case_name, 4.0 * cycles_per_coefficient);
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  task automatic watchdog();
    real limit_ns;

    limit_ns = real'(vector_cycles + WATCHDOG_MARGIN) * period_ns;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: case %s ran past %0d cycles", case_name, vector_cycles + WATCHDOG_MARGIN));
  endtask

  // ==========================================================================
  // Stimulus and checks, one vector line per cycle
  // ==========================================================================

  initial begin : main
    logic [415:0] line;
    int           drive_point;
    int           half;
    int           check_point;

    clk           = 0;
    rst_n         = 0;
    in_valid      = 0;
    in_data       = '0;
    out_ready     = 0;
    scan_en       = 0;
    scan_in       = '0;
    started       = 0;
    failed        = 0;
    inject_seen   = 0;
    beats_checked = 0;
    vector_cycles = 0;
    clear_reference();

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    vector_file = {"tests/cases/", case_name, ".vec"};

    $readmemh(vector_file, vectors);
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      if (vectors[index][415] === 1'b1) begin
        vector_cycles = index;
        break;
      end
    end
    if (vector_cycles == 0)
      fail($sformatf("%s: no end marker", vector_file));
    $display("case %s: %0d cycles, period %0d ps", case_name, vector_cycles, period_ps);
    fork
      watchdog();
    join_none

    // Drive after the edge, compare before the next one
    drive_point = period_ps / 10;
    half        = period_ps / 2;
    check_point = period_ps - period_ps / 10;
    for (int cycle = 0; cycle < vector_cycles; cycle++) begin
      line = vectors[cycle];
      #(drive_point * 1ps);
      rst_n     = line[414];
      in_valid  = line[413];
      out_ready = line[412];
      in_data   = line[399:144];
      #((half - drive_point) * 1ps);
      clk = 0;
      #((check_point - half) * 1ps);
      check_cycle(cycle, line);
      #((period_ps - check_point) * 1ps);
      clk = 1;
    end

    report_figures();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
