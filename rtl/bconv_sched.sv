// ============================================================================
// bconv_sched.sv : bank scheduler of the transpose partition
// ============================================================================

module bconv_sched #(
  parameter int OLDEST_FIRST = bconv_pkg::SCHED_OLDEST_FIRST
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_valid,
  input  logic [4:0]  settings_s,
  input  logic        wreq_valid,
  input  logic        wreq_block,
  input  logic [3:0]  wreq_limb,
  output logic        wpop,
  input  logic [3:0]  stat_free,
  output logic        wgrant,
  output logic [7:0]  rgrant,
  output logic [31:0] rbank,
  output logic [63:0] raddr,
  output logic [31:0] rlimb,
  output logic        idle
);

  localparam int PORTS = bconv_pkg::READ_PORTS;
  localparam int LANES = bconv_pkg::LANES;

  // Credit: the next index is less than 32 above the released count
  function automatic logic has_credit(logic [1:0] distance_top);
    return distance_top[1] | ~distance_top[0];
  endfunction

  // ==========================================================================
  // Settings and free-running state
  // ==========================================================================

  logic [3:0] limbs_minus_one;
  logic       two_ports;
  logic [1:0] rot;
  logic       oldest;
  logic [1:0] release_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limbs_minus_one <= 4'd15;
    end else if (settings_valid) begin
      limbs_minus_one <= 4'(settings_s - 5'd1);
    end
  end

  assign two_ports = limbs_minus_one != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot    <= 2'd0;
      oldest <= 1'b0;
    end else begin
      rot    <= rot + 2'd1;
      oldest <= oldest ^ (|release_buffer);
    end
  end

  // ==========================================================================
  // Write grant
  // ==========================================================================

  logic [1:0] full;
  logic [1:0] write_takes;

  assign wpop = wreq_valid & ~full[wreq_block];

  assign write_takes[0] = wpop & ~wreq_limb[0];
  assign write_takes[1] = wpop & wreq_limb[0];

  // ==========================================================================
  // Block buffers
  // ==========================================================================

  logic [1:0]       full_next;
  logic [8:0]       write_count [2];
  logic [PORTS-1:0] port_passed [2];
  logic [PORTS-1:0] port_active;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_hit;
    logic last_beat;

    assign write_hit = wpop & (wreq_block == 1'(b));
    assign last_beat = write_count[b] == {1'b0, limbs_minus_one, 4'hf};

    // Released once every active port has passed its end
    assign release_buffer[b] = &(port_passed[b] | ~port_active);

    assign full_next[b] = (full[b] & ~release_buffer[b]) | (write_hit & last_beat);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_count[b] <= 9'd0;
        full[b]        <= 1'b0;
      end else begin
        full[b] <= full_next[b];
        if (release_buffer[b]) begin
          write_count[b] <= 9'd0;
        end else if (write_hit) begin
          write_count[b] <= write_count[b] + 9'd1;
        end
      end
    end
  end

  assign idle = (write_count[0] == 9'd0) & (write_count[1] == 9'd0);

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  logic [7:0]       port_bank [PORTS];
  logic [PORTS-1:0] port_request;
  logic [PORTS-1:0] port_buffer;
  logic [PORTS-1:0] grant;

  for (genvar r = 0; r < PORTS; r++) begin : g_arbiter
    localparam int LANE   = r / 2;
    localparam int PARITY = r % 2;

    logic [LANES-1:0] loses;

    for (genvar other = 0; other < LANES; other++) begin : g_rival
      localparam int RIVAL = 2 * other + PARITY;

      if (other == LANE) begin : g_self
        assign loses[other] = 1'b0;
      end else begin : g_other
        logic [1:0] own_rank;
        logic [1:0] rival_rank;
        logic       rotation_first;
        logic       rival_first;
        logic       contested;

        // Rank zero is the lane named by rot
        assign own_rank       = 2'(LANE) - rot;
        assign rival_rank     = 2'(other) - rot;
        assign rotation_first = rival_rank < own_rank;

        if (OLDEST_FIRST != 0) begin : g_oldest
          logic own_old;
          logic rival_old;

          assign own_old     = port_buffer[r] == oldest;
          assign rival_old   = port_buffer[RIVAL] == oldest;
          assign rival_first = (rival_old & ~own_old) | ((rival_old == own_old) & rotation_first);
        end else begin : g_rotation
          assign rival_first = rotation_first;
        end

        assign contested     = port_request[RIVAL] & (|(port_bank[r] & port_bank[RIVAL]));
        assign loses[other]  = contested & rival_first;
      end
    end

    assign grant[r] = port_request[r] & ~write_takes[PARITY] & ~(|loses);
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  for (genvar r = 0; r < PORTS; r++) begin : g_port
    localparam int         LANE      = r / 2;
    localparam int         PARITY    = r % 2;
    localparam logic [7:0] BANK_EVEN = 8'(1 << LANE);
    localparam logic [7:0] BANK_ODD  = 8'(1 << (LANE + 4));

    logic       buffer;
    logic [4:0] group;
    logic [2:0] half;
    logic [6:0] distance;
    logic [1:0] passed;
    logic       request;
    logic [7:0] bank;

    assign port_bank[r]      = bank;
    assign port_request[r]   = request;
    assign port_buffer[r]    = buffer;
    assign port_passed[0][r] = passed[0];
    assign port_passed[1][r] = passed[1];
    assign port_active[r]    = (PARITY == 0) | two_ports;

    // Position after a grant
    logic       last_limb;
    logic       end_of_buffer;
    logic       next_buffer;
    logic       first_last;
    logic       following_last;
    logic [6:0] step;

    assign end_of_buffer = last_limb & (&group);
    assign next_buffer   = buffer ^ end_of_buffer;

    // Whether limb p, or the limb after the present one, is the last below S
    assign first_last     = limbs_minus_one <= 4'(PARITY + 1);
    assign following_last = 5'({half, 1'(PARITY)}) + 5'd3 >= {1'b0, limbs_minus_one};

    // From the last limb to limb p of the next coefficient the index moves
    // by S - l + p, which is 1, 2 or 3
    assign step = (last_limb & ~limbs_minus_one[0]) ? 7'(2 * PARITY + 1) : 7'd2;

    // Distance for both outcomes and both credit returns. It is signed,
    // because a lane may release entries of one port while the other waits.
    logic [6:0] distance_less;
    logic [6:0] stepped;
    logic [6:0] stepped_less;
    (* keep *) logic [6:0] distance_kept;
    (* keep *) logic [6:0] distance_freed;
    logic [6:0] distance_next;

    assign distance_less  = distance - 7'd1;
    assign stepped        = distance + step;
    assign stepped_less   = distance + step - 7'd1;
    assign distance_kept  = grant[r] ? stepped : distance;
    assign distance_freed = grant[r] ? stepped_less : distance_less;

    // stat_free arrives late from the top, so it makes the last selection.
    // The kept nets stop synthesis from folding it back into the adders.
    assign distance_next = stat_free[LANE] ? distance_freed : distance_kept;

    // Next request for both outcomes
    logic still_passed;
    logic next_passed;
    logic open_refused;
    logic open_granted;
    (* keep *) logic request_kept;
    (* keep *) logic request_freed;
    logic request_next;

    assign still_passed = passed[buffer] & ~release_buffer[buffer];
    assign next_passed  = passed[next_buffer] & ~release_buffer[next_buffer];

    assign open_refused = port_active[r] & ~settings_valid & full_next[buffer] & ~still_passed;
    assign open_granted = port_active[r] & ~settings_valid & full_next[next_buffer] & ~next_passed;

    assign request_kept  = grant[r] ? open_granted & has_credit(stepped[6:5])
                                    : open_refused & has_credit(distance[6:5]);
    assign request_freed = grant[r] ? open_granted & has_credit(stepped_less[6:5])
                                    : open_refused & has_credit(distance_less[6:5]);
    assign request_next  = stat_free[LANE] ? request_freed : request_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request <= 1'b0;
      end else begin
        request <= request_next;
      end
    end

    // Passed flags
    for (genvar b = 0; b < 2; b++) begin : g_passed
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          passed[b] <= 1'b0;
        end else if (settings_valid | release_buffer[b]) begin
          passed[b] <= 1'b0;
        end else if (grant[r] & end_of_buffer & (buffer == 1'(b))) begin
          passed[b] <= 1'b1;
        end
      end
    end

    // Position
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer    <= 1'b0;
        group     <= 5'd0;
        half      <= 3'd0;
        last_limb <= 1'b0;
        distance  <= 7'(PARITY);
        bank      <= BANK_EVEN;
      end else if (settings_valid) begin
        buffer    <= oldest;
        group     <= 5'd0;
        half      <= 3'd0;
        last_limb <= settings_s <= 5'(PARITY + 2);
        distance  <= 7'(PARITY);
        bank      <= BANK_EVEN;
      end else begin
        distance <= distance_next;
        if (grant[r]) begin
          buffer <= next_buffer;
          if (last_limb) begin
            group     <= group + 5'd1;
            half      <= 3'd0;
            last_limb <= first_last;
            bank      <= group[0] ? BANK_EVEN : BANK_ODD;
          end else begin
            half      <= half + 3'd1;
            last_limb <= following_last;
            bank      <= {bank[6:0], bank[7]};
          end
        end
      end
    end

    // Grant registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rgrant[r] <= 1'b0;
      end else begin
        rgrant[r] <= grant[r];
      end
    end

    always_ff @(posedge clk) begin
      rbank[4*r+:4] <= {3'({group[0], 2'b00}) + 3'(LANE) + half, 1'(PARITY)};
      raddr[8*r+:8] <= {buffer, group, 2'(LANE)};
      rlimb[4*r+:4] <= {half, 1'(PARITY)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgrant <= 1'b0;
    end else begin
      wgrant <= wpop;
    end
  end

endmodule
