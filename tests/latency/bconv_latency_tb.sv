// ============================================================================
// bconv_latency_tb.sv : read latency from grant to lane input
// ============================================================================

module bconv_latency_tb;

  localparam int VECTOR_DEPTH    = 1 << 18;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int READ_LIMIT      = 6;

  typedef struct {
    longint      cycle;
    logic [3:0]  limb;
    logic [28:0] word;
    logic        buffer;
    logic [6:0]  coefficient;
  } read_t;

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
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Write decision and the staging head that it takes
  logic         write_pop;
  logic         head_block;
  logic [3:0]   head_limb;
  logic [3:0]   head_group;
  logic         head_inject;
  logic [223:0] head_data;

  assign write_pop   = dut.u_xpose.wpop;
  assign head_block  = dut.u_xpose.head_block;
  assign head_limb   = dut.u_xpose.head_limb;
  assign head_group  = dut.u_xpose.head_group;
  assign head_inject = dut.u_xpose.head_inject;
  assign head_data   = dut.u_xpose.head_data;

  // Grant registers of the scheduler
  logic [7:0]  grant;
  logic [63:0] grant_address;
  logic [31:0] grant_limb;

  assign grant         = dut.u_xpose.u_sched.rgrant;
  assign grant_address = dut.u_xpose.u_sched.raddr;
  assign grant_limb    = dut.u_xpose.u_sched.rlimb;

  // Input registers of the lanes
  logic [1:0]       input_valid [4];
  logic [1:0][28:0] input_word  [4];
  logic [1:0][3:0]  input_limb  [4];

  assign input_valid[0] = dut.u_lane0.input_valid;
  assign input_valid[1] = dut.u_lane1.input_valid;
  assign input_valid[2] = dut.u_lane2.input_valid;
  assign input_valid[3] = dut.u_lane3.input_valid;
  assign input_word[0]  = dut.u_lane0.input_word;
  assign input_word[1]  = dut.u_lane1.input_word;
  assign input_word[2]  = dut.u_lane2.input_word;
  assign input_word[3]  = dut.u_lane3.input_word;
  assign input_limb[0]  = dut.u_lane0.input_limb;
  assign input_limb[1]  = dut.u_lane1.input_limb;
  assign input_limb[2]  = dut.u_lane2.input_limb;
  assign input_limb[3]  = dut.u_lane3.input_limb;

  // Stage 3 of the reset in every level that holds a read
  logic [5:0] stage3_n;

  assign stage3_n = {dut.u_xpose.reset_n, dut.reset_n, dut.u_lane0.reset_n_q,
                     dut.u_lane1.reset_n_q, dut.u_lane2.reset_n_q, dut.u_lane3.reset_n_q};

  // ==========================================================================
  // Vectors and counts
  // ==========================================================================

  logic [415:0] vectors [VECTOR_DEPTH];

  string  case_name;
  string  vector_file;
  int     vector_cycles;
  int     limit;
  bit     failed;
  bit     monitoring;

  // Resident words by buffer, coefficient and limb, with their parity
  logic [28:0] shadow [2][128][16];

  read_t  pending [8][$];
  longint reads_measured;
  longint reads_lost;
  int     latency_min;
  int     latency_max;
  longint latency_count [16];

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

  // ==========================================================================
  // One cycle, sampled before its closing edge
  // ==========================================================================

  task automatic arrive(longint cycle, int port, logic [3:0] limb, logic [28:0] word);
    read_t read;
    int    latency;

    if (pending[port].size() == 0) begin
      fail($sformatf("cycle %0d: port %0d word %h reached lane %0d with no granted read", cycle, port, word, port / 2));
      return;
    end
    read = pending[port].pop_front();
    latency = int'(cycle - read.cycle);

    if (limb !== read.limb || word !== read.word)
      fail($sformatf("cycle %0d: port %0d, grant register in cycle %0d (buffer %0d coefficient %0d limb %0d, word %h), got limb %0d word %h",
                     cycle, port, read.cycle, read.buffer, read.coefficient, read.limb, read.word, limb, word));
    if (latency > limit)
      fail($sformatf("cycle %0d: port %0d read with its grant register in cycle %0d took %0d cycles to the lane's input register, limit %0d",
                     cycle, port, read.cycle, latency, limit));

    reads_measured++;
    latency_count[latency < 15 ? latency : 15]++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endtask

  task automatic sample(longint cycle, logic [415:0] line);
    read_t read;

    // Registers hold random values until the first reset edge
    if (!monitoring) begin
      monitoring = stage3_n == '0;
      return;
    end

    // Stimulus still in step with the model
    if (line[408]) begin
      if (in_ready !== line[411])
        fail($sformatf("cycle %0d: in_ready expected %b got %b, the stimulus no longer fits", cycle, line[411], in_ready));
      if (out_valid !== line[410])
        fail($sformatf("cycle %0d: out_valid expected %b got %b, the stimulus no longer fits", cycle, line[410], out_valid));
    end

    // Words in the lanes' input registers
    for (int lane = 0; lane < 4; lane++)
      for (int p = 0; p < 2; p++)
        if (input_valid[lane][p] === 1'b1)
          arrive(cycle, 2 * lane + p, input_limb[lane][p], input_word[lane][p]);
        else if (input_valid[lane][p] !== 1'b0)
          fail($sformatf("cycle %0d: lane %0d input_valid[%0d] is %b", cycle, lane, p, input_valid[lane][p]));

    // Reads whose grant register is loaded
    for (int r = 0; r < 8; r++) begin
      if (grant[r] !== 1'b1)
        continue;
      read.cycle       = cycle;
      read.limb        = grant_limb[4 * r +: 4];
      read.buffer      = grant_address[8 * r + 7];
      read.coefficient = grant_address[8 * r +: 7];
      read.word        = shadow[read.buffer][read.coefficient][read.limb];
      pending[r].push_back(read);
    end

    // Write decided in this cycle
    if (write_pop === 1'b1)
      for (int i = 0; i < 8; i++)
        shadow[head_block][8 * head_group + i][head_limb] = {(^head_data[28 * i +: 28]) ^ head_inject, head_data[28 * i +: 28]};

    // Reads in flight are dropped at a reset edge
    if (stage3_n != '1) begin
      for (int port = 0; port < 8; port++) begin
        reads_lost += pending[port].size();
        pending[port].delete();
      end
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  task automatic watchdog();
    real limit_ns;

    limit_ns = real'(vector_cycles + WATCHDOG_MARGIN);
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: case %s ran past %0d cycles", case_name, vector_cycles + WATCHDOG_MARGIN));
  endtask

  // ==========================================================================
  // Stimulus, one vector line per cycle
  // ==========================================================================

  initial begin : main
    logic [415:0] line;
    int           waiting;

    clk            = 0;
    rst_n          = 0;
    in_valid       = 0;
    in_data        = '0;
    out_ready      = 0;
    failed         = 0;
    monitoring     = 0;
    vector_cycles  = 0;
    reads_measured = 0;
    reads_lost     = 0;
    latency_min    = 1 << 30;
    latency_max    = 0;
    latency_count  = '{default: 0};

    limit = READ_LIMIT;
    void'($value$plusargs("limit=%d", limit));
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
    $display("case %s: %0d cycles, limit %0d cycles", case_name, vector_cycles, limit);
    fork
      watchdog();
    join_none

    // Drive after the edge, sample before the next one
    for (int cycle = 0; cycle < vector_cycles; cycle++) begin
      line = vectors[cycle];
      #100ps;
      rst_n     = line[414];
      in_valid  = line[413];
      out_ready = line[412];
      in_data   = line[399:144];
      #400ps;
      clk = 0;
      #400ps;
      sample(cycle, line);
      #100ps;
      clk = 1;
    end

    // Verdict
    waiting = 0;
    for (int r = 0; r < 8; r++)
      waiting += pending[r].size();
    if (waiting != 0)
      fail($sformatf("%0d granted reads never reached a lane's input register", waiting));
    if (reads_measured == 0)
      fail($sformatf("case %s granted no read, nothing measured", case_name));

    $display("%0d reads measured, %0d dropped by a reset", reads_measured, reads_lost);
    for (int latency = 0; latency < 16; latency++)
      if (latency_count[latency] != 0)
        $display("latency %0d cycles: %0d reads", latency, latency_count[latency]);
    $display("FIGURE read_latency_min %0d", latency_min);
    $display("FIGURE read_latency_max %0d", latency_max);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
