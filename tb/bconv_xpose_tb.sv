// ============================================================================
// bconv_xpose_tb.sv : vector testbench of the transpose partition
// ============================================================================

module bconv_xpose_tb;

  localparam int VECTOR_DEPTH    = 1 << 16;
  localparam int LINE_WIDTH      = 568;
  localparam int WATCHDOG_MARGIN = 200;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [223:0] wr_data;
  logic [3:0]   wr_limb;
  logic [3:0]   wr_group;
  logic         wr_block;
  logic         wr_inject;
  logic         wr_idle;
  logic [7:0]   rd_valid;
  logic [231:0] rd_data;
  logic [31:0]  rd_limb;
  logic [3:0]   stat_free;
  logic         cfg_valid;
  logic [2:0]   cfg_space;
  logic [7:0]   cfg_addr;
  logic [27:0]  cfg_data;
  logic         cfg_inject;
  logic         err_parity;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  bconv_xpose dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (wr_data),
    .wr_limb    (wr_limb),
    .wr_group   (wr_group),
    .wr_block   (wr_block),
    .wr_inject  (wr_inject),
    .wr_idle    (wr_idle),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_limb    (rd_limb),
    .stat_free  (stat_free),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_inject (cfg_inject),
    .err_parity (err_parity),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Vector line
  // ==========================================================================

  // Inputs of the cycle and the outputs that the model expects in it
  typedef struct packed {
    logic         last;
    logic [2:0]   spare;
    logic         check;
    logic         wr_idle;
    logic         wr_ready;
    logic         rst_n;
    logic         cfg_valid;
    logic         wr_valid;
    logic         wr_inject;
    logic         wr_block;
    logic [7:0]   known;
    logic [7:0]   rd_valid;
    logic [3:0]   stat_free;
    logic [3:0]   wr_group;
    logic [3:0]   wr_limb;
    logic         cfg_inject;
    logic [2:0]   cfg_space;
    logic [7:0]   cfg_addr;
    logic [27:0]  cfg_data;
    logic [31:0]  rd_limb;
    logic [231:0] rd_data;
    logic [223:0] wr_data;
  } line_t;

  logic [LINE_WIDTH-1:0] vectors [VECTOR_DEPTH];

  string case_name;
  string vector_file;
  int    vector_cycles;
  real   period_ns;
  int    period_ps;
  bit    failed;
  int    checked;
  int    words_seen;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("%s", message);
    $display("BENCH FAIL case %s", case_name);
    $finish;
  endtask

  // Valid, ready and idle in every cycle; held read words and limbs once loaded
  task automatic check_cycle(int cycle, line_t line);
    if (!line.check)
      return;
    if (wr_ready !== line.wr_ready)
      fail($sformatf("cycle %0d: wr_ready expected %b got %b", cycle, line.wr_ready, wr_ready));
    if (wr_idle !== line.wr_idle)
      fail($sformatf("cycle %0d: wr_idle expected %b got %b", cycle, line.wr_idle, wr_idle));
    if (rd_valid !== line.rd_valid)
      fail($sformatf("cycle %0d: rd_valid expected %b got %b", cycle, line.rd_valid, rd_valid));
    if (err_parity !== 1'b0)
      fail($sformatf("cycle %0d: err_parity is %b", cycle, err_parity));
    for (int r = 0; r < 8; r++) begin
      if (!line.known[r])
        continue;
      if (rd_data[29*r+:29] !== line.rd_data[29*r+:29])
        fail($sformatf("cycle %0d: rd_data of port %0d expected %h got %h",
                       cycle, r, line.rd_data[29*r+:29], rd_data[29*r+:29]));
      if (rd_limb[4*r+:4] !== line.rd_limb[4*r+:4])
        fail($sformatf("cycle %0d: rd_limb of port %0d expected %0d got %0d",
                       cycle, r, line.rd_limb[4*r+:4], rd_limb[4*r+:4]));
    end
    checked++;
    words_seen += $countones(rd_valid);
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
    line_t line;
    int    drive_point;
    int    half;
    int    check_point;

    clk           = 0;
    rst_n         = 0;
    wr_valid      = 0;
    wr_data       = '0;
    wr_limb       = '0;
    wr_group      = '0;
    wr_block      = 0;
    wr_inject     = 0;
    stat_free     = '0;
    cfg_valid     = 0;
    cfg_space     = '0;
    cfg_addr      = '0;
    cfg_data      = '0;
    cfg_inject    = 0;
    scan_en       = 0;
    scan_in       = '0;
    failed        = 0;
    checked       = 0;
    words_seen    = 0;
    vector_cycles = 0;

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    vector_file = {"tests/cases/", case_name, ".vec"};

    $readmemh(vector_file, vectors);
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      if (vectors[index][LINE_WIDTH-1] === 1'b1) begin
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
      line = line_t'(vectors[cycle]);
      #(drive_point * 1ps);
      rst_n      = line.rst_n;
      wr_valid   = line.wr_valid;
      wr_data    = line.wr_data;
      wr_limb    = line.wr_limb;
      wr_group   = line.wr_group;
      wr_block   = line.wr_block;
      wr_inject  = line.wr_inject;
      stat_free  = line.stat_free;
      cfg_valid  = line.cfg_valid;
      cfg_space  = line.cfg_space;
      cfg_addr   = line.cfg_addr;
      cfg_data   = line.cfg_data;
      cfg_inject = line.cfg_inject;
      #((half - drive_point) * 1ps);
      clk = 0;
      #((check_point - half) * 1ps);
      check_cycle(cycle, line);
      #((period_ps - check_point) * 1ps);
      clk = 1;
    end

    $display("%0d cycles checked, %0d read words seen", checked, words_seen);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
