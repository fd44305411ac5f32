// ============================================================================
// bconv_sched_tb.sv : grant-trace testbench of the bank scheduler
// ============================================================================

module bconv_sched_tb;

  localparam int VECTOR_DEPTH = 1 << 18;
  localparam int PERIOD_PS    = 1000;

  // ==========================================================================
  // Both policies side by side
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        settings_valid;
  logic [4:0]  settings_s;
  logic        wreq_valid;
  logic        wreq_block;
  logic [3:0]  wreq_limb;
  logic [3:0]  stat_free;

  logic        wpop   [2];
  logic        wgrant [2];
  logic [7:0]  rgrant [2];
  logic [31:0] rbank  [2];
  logic [63:0] raddr  [2];
  logic [31:0] rlimb  [2];
  logic        idle   [2];

  for (genvar policy = 0; policy < 2; policy++) begin : g_policy
    bconv_sched #(
      .OLDEST_FIRST (policy)
    ) u_sched (
      .clk            (clk),
      .rst_n          (rst_n),
      .settings_valid (settings_valid),
      .settings_s     (settings_s),
      .wreq_valid     (wreq_valid),
      .wreq_block     (wreq_block),
      .wreq_limb      (wreq_limb),
      .wpop           (wpop[policy]),
      .stat_free      (stat_free),
      .wgrant         (wgrant[policy]),
      .rgrant         (rgrant[policy]),
      .rbank          (rbank[policy]),
      .raddr          (raddr[policy]),
      .rlimb          (rlimb[policy]),
      .idle           (idle[policy])
    );
  end

  // ==========================================================================
  // Vectors and counts
  // ==========================================================================

  logic [39:0] vectors [VECTOR_DEPTH];

  string case_name;
  string vector_file;
  int    vector_cycles;
  int    policy;
  int    passed;
  int    failed;

  // Write decision of the cycle before, for the bank rules
  bit    write_pending;
  logic  write_parity;

  // First failure of the run in full, the rest only counted
  task automatic complain(longint cycle, string message);
    if (failed == 0)
      $display("cycle %0d: %s", cycle, message);
  endtask

  // Banks of the grants seen in this cycle: one access each, on the parity and map of the port
  function automatic string bank_fault(int who);
    logic [15:0] taken;
    int unsigned bank;
    int unsigned group;
    int unsigned lane;
    int unsigned limb;

    if (wgrant[who] !== write_pending)
      return $sformatf("wgrant %b after wpop %b", wgrant[who], write_pending);

    taken = '0;
    if (wgrant[who])
      for (int b = 0; b < 16; b++)
        if (b % 2 == int'(write_parity))
          taken[b] = 1;

    for (int port = 0; port < 8; port++) begin
      if (!rgrant[who][port])
        continue;
      bank  = rbank[who][4 * port +: 4];
      group = raddr[who][8 * port + 2 +: 5];
      lane  = raddr[who][8 * port +: 2];
      limb  = rlimb[who][4 * port +: 4];
      if (lane != port / 2 || limb % 2 != port % 2)
        return $sformatf("port %0d granted lane %0d limb %0d", port, lane, limb);
      if (bank != (8 * group + 2 * lane + limb) % 16)
        return $sformatf("port %0d granted bank %0d for group %0d limb %0d", port, bank, group, limb);
      if (taken[bank])
        return $sformatf("bank %0d granted twice (port %0d)", bank, port);
      taken[bank] = 1;
    end
    return "";
  endfunction

  // ==========================================================================
  // One vector line per cycle
  // ==========================================================================

  task automatic check_cycle(longint cycle, logic [39:0] line);
    logic [8:0] expected;
    logic [8:0] actual;
    string      fault;

    if (!line[9])
      return;

    expected = line[8:0];
    actual   = {wgrant[policy], rgrant[policy]};
    fault    = bank_fault(policy);
    if (actual !== expected) begin
      complain(cycle, $sformatf("wgrant, rgrant expected %b %b got %b %b",
                                expected[8], expected[7:0], actual[8], actual[7:0]));
      failed++;
    end
    else if (fault != "") begin
      complain(cycle, fault);
      failed++;
    end
    else begin
      passed++;
    end
  endtask

  initial begin : main
    logic [39:0] line;

    clk            = 0;
    rst_n          = 0;
    settings_valid = 0;
    settings_s     = '0;
    wreq_valid     = 0;
    wreq_block     = 0;
    wreq_limb      = '0;
    stat_free      = '0;
    passed         = 0;
    failed         = 0;
    vector_cycles  = 0;
    write_pending  = 0;
    write_parity   = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("no +case=NAME given");
      $fatal(1);
    end
    policy = 0;
    if (case_name.len() > 7 && case_name.substr(case_name.len() - 7, case_name.len() - 1) == "_oldest")
      policy = 1;
    vector_file = {"tests/cases/", case_name, ".vec"};

    $readmemh(vector_file, vectors);
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      if (vectors[index][39] === 1'b1) begin
        vector_cycles = index;
        break;
      end
    end
    if (vector_cycles == 0) begin
      $display("%s: no end marker", vector_file);
      $fatal(1);
    end
    $display("case %s: %0d cycles, OLDEST_FIRST %0d", case_name, vector_cycles, policy);

    // Drive after the edge, compare before the next one
    for (int cycle = 0; cycle < vector_cycles; cycle++) begin
      line = vectors[cycle];
      #((PERIOD_PS / 10) * 1ps);
      rst_n          = line[38];
      settings_valid = line[37];
      settings_s     = line[36:32];
      wreq_valid     = line[31];
      wreq_block     = line[30];
      wreq_limb      = line[29:26];
      stat_free      = line[25:22];
      #((PERIOD_PS / 2 - PERIOD_PS / 10) * 1ps);
      clk = 0;
      #((PERIOD_PS * 4 / 10) * 1ps);
      check_cycle(cycle, line);
      write_pending = rst_n && wpop[policy];
      write_parity  = wreq_limb[0];
      #((PERIOD_PS / 10) * 1ps);
      clk = 1;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
