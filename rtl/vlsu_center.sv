// ============================================================================
// vlsu_center.sv : routing computer and middle subnetworks
// ============================================================================

module vlsu_center (
  input  logic                               clk,
  input  logic                               rst_n,

  // Scan
  input  logic                               scan_en,
  input  logic [vlsu_pkg::CENTER_CHAINS-1:0] scan_in,
  output logic [vlsu_pkg::CENTER_CHAINS-1:0] scan_out,

  // Grant register
  input  logic [15:0]                        grant_lanes,
  input  logic [63:0]                        grant_bank,
  input  logic                               grant_last,
  input  logic                               grant_load,

  // Routing
  output logic [15:0]                        route_launch,
  output logic [15:0]                        route_lane_set,
  output logic [15:0]                        route_bank_set,
  output logic [3:0]                         route_last,
  output logic [3:0]                         route_load,

  // Forward network
  input  logic [15:0]                        fwd_lane_valid,
  input  logic [15:0]                        fwd_lane_write,
  input  logic [143:0]                       fwd_lane_word,
  input  logic [511:0]                       fwd_lane_data,
  output logic [15:0]                        fwd_bank_valid,
  output logic [15:0]                        fwd_bank_write,
  output logic [143:0]                       fwd_bank_word,
  output logic [511:0]                       fwd_bank_data,

  // Return network
  input  logic [15:0]                        ret_bank_valid,
  input  logic [511:0]                       ret_bank_data,
  output logic [15:0]                        ret_lane_valid,
  output logic [511:0]                       ret_lane_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Every copy takes rst_n at the same edge. Copies 4 and 5 reset each
  // settings register that steers a valid or write bit, so that no setting is
  // unknown while the routing pipeline fills after reset.
  localparam int RESET_COPIES = 6;

  logic [RESET_COPIES-1:0] reset_n;

  for (genvar r = 0; r < RESET_COPIES; r++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk)
      reset_n[r] <= rst_n;
  end

  // ==========================================================================
  // Grant flags, edges 6 to 9
  // ==========================================================================

  logic [3:0][15:0] launch_delay;
  logic [3:0]       last_delay;
  logic [3:0]       load_delay;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      launch_delay[1:0] <= '0;
      last_delay[1:0]   <= '0;
      load_delay[1:0]   <= '0;
    end else begin
      launch_delay[1:0] <= {launch_delay[0], grant_lanes};
      last_delay[1:0]   <= {last_delay[0], grant_last};
      load_delay[1:0]   <= {load_delay[0], grant_load};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[1]) begin
      launch_delay[3:2] <= '0;
      last_delay[3:2]   <= '0;
      load_delay[3:2]   <= '0;
    end else begin
      launch_delay[3:2] <= launch_delay[2:1];
      last_delay[3:2]   <= last_delay[2:1];
      load_delay[3:2]   <= load_delay[2:1];
    end
  end

  // ==========================================================================
  // Routing computer
  // ==========================================================================

  // The completion counts free banks on the assumption that no two granted
  // lanes share a bank, which the scoreboard guarantees.
  always_ff @(posedge clk)
    if (reset_n[0])
      for (int i = 1; i < 16; i++)
        for (int j = 0; j < i; j++)
          assert (!(grant_lanes[i] && grant_lanes[j] && grant_bank[4*i +: 4] == grant_bank[4*j +: 4]));

  // Completion and first step, edges 6 and 7
  logic [15:0][3:1]      lane_bank;
  logic [7:0][3:0]       even_bank_lane;
  logic [7:0][3:1]       odd_bank_lane;
  logic [2:0][15:0][3:0] step;
  logic [7:1][3:0]       step_even;
  logic [15:2][3:0]      step_head;

  vlsu_route_complete u_complete (
    .clk           (clk),
    .grant_lanes   (grant_lanes),
    .grant_bank    (grant_bank),
    .lane_bank     (lane_bank),
    .even_bank_lane(even_bank_lane),
    .odd_bank_lane (odd_bank_lane),
    .step          (step),
    .step_even     (step_even),
    .step_head     (step_head)
  );

  // 16-port level, edges 8 and 9
  logic [7:0]           lane_swap;
  logic [7:0]           bank_swap;
  logic [1:0][7:0][2:0] half_destination;
  logic [1:0][7:0][2:0] half_source;

  vlsu_route_level16 u_level16 (
    .clk              (clk),
    .rst_n            (reset_n[0]),
    .lane_bank        (lane_bank),
    .even_bank_lane   (even_bank_lane),
    .odd_bank_lane    (odd_bank_lane),
    .step             (step),
    .step_even        (step_even),
    .step_head        (step_head),
    .lane_swap        (lane_swap),
    .bank_swap        (bank_swap),
    .upper_destination(half_destination[0]),
    .upper_source     (half_source[0]),
    .lower_destination(half_destination[1]),
    .lower_source     (half_source[1])
  );

  // 8-port level, edge 10
  // Half h = 0 (U) feeds middle subnetworks 0 and 1, h = 1 (L) feeds 2 and 3.
  logic [1:0][3:0]      half_in_swap;
  logic [1:0][3:0]      half_out_swap;
  logic [1:0][3:0]      half_destination_high_q;
  logic [1:0][7:6][2:1] half_destination_q;
  logic [1:0][7:0][2:1] half_source_q;

  for (genvar h = 0; h < 2; h++) begin : g_half
    vlsu_route_level8 u_level8 (
      .clk               (clk),
      .rst_n             (reset_n[0]),
      .destination       (half_destination[h]),
      .source            (half_source[h]),
      .in_swap           (half_in_swap[h]),
      .out_swap          (half_out_swap[h]),
      .destination_high_q(half_destination_high_q[h]),
      .destination_q     (half_destination_q[h]),
      .source_q          (half_source_q[h])
    );
  end

  // 4-port and 2-port levels, edge 11
  // The middle settings are first used in cycle 12, so these two levels take
  // cycle 11 and leave cycle 10 to the 8-port level. Their registers serve as
  // the settings register after route_, one copy per group of data bits.
  localparam int FORWARD_WIDTH  = 43;
  localparam int RETURN_WIDTH   = 33;
  localparam int GROUP_WIDTH    = 11;
  localparam int FORWARD_GROUPS = (FORWARD_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int RETURN_GROUPS  = (RETURN_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic [3:0][FORWARD_GROUPS-1:0][1:0] first_swap;
  logic [3:0][FORWARD_GROUPS-1:0][1:0] middle_swap;
  logic [3:0][FORWARD_GROUPS-1:0][1:0] last_swap;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    vlsu_route_level4 #(
      .LOWER (1'(q % 2)),
      .COPIES(FORWARD_GROUPS)
    ) u_level4 (
      .clk                  (clk),
      .rst_n                (reset_n[4]),
      .half_in_swap         (half_in_swap[q / 2]),
      .half_out_swap        (half_out_swap[q / 2]),
      .half_destination_high(half_destination_high_q[q / 2]),
      .half_destination     (half_destination_q[q / 2]),
      .half_source          (half_source_q[q / 2]),
      .first_swap           (first_swap[q]),
      .middle_swap          (middle_swap[q]),
      .last_swap            (last_swap[q])
    );
  end

  // ==========================================================================
  // Slice settings, edge 10
  // ==========================================================================

  logic [7:0] lane_swap_q;
  logic [7:0] bank_swap_q;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      lane_swap_q <= '0;
      bank_swap_q <= '0;
    end else begin
      lane_swap_q <= lane_swap;
      bank_swap_q <= bank_swap;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign route_lane_set[4*s]     = lane_swap_q[2*s];
    assign route_lane_set[4*s + 1] = lane_swap_q[2*s + 1];
    assign route_lane_set[4*s + 2] = half_in_swap[0][s];
    assign route_lane_set[4*s + 3] = half_in_swap[1][s];
    assign route_bank_set[4*s]     = half_out_swap[0][s];
    assign route_bank_set[4*s + 1] = half_out_swap[1][s];
    assign route_bank_set[4*s + 2] = bank_swap_q[2*s];
    assign route_bank_set[4*s + 3] = bank_swap_q[2*s + 1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n[2])
      route_launch <= '0;
    else
      route_launch <= launch_delay[3];
  end

  // One flag flip-flop per slice
  for (genvar s = 0; s < 4; s++) begin : g_flag
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n[2]) begin
        route_last[s] <= 1'b0;
        route_load[s] <= 1'b0;
      end else begin
        route_last[s] <= last_delay[3];
        route_load[s] <= load_delay[3];
      end
    end
  end

  // ==========================================================================
  // Forward subnetworks, stages 2 to 4
  // ==========================================================================

  // Lanes outside the grant enter with their valid clear, and the completed
  // permutation sends them to banks that no granted lane uses, so the valids
  // need no other gating. Each group of data bits switches on its own copy
  // of the settings to keep the load of one settings flip-flop small.
  logic [3:0][3:0][FORWARD_WIDTH-1:0] forward_in;
  logic [3:0][3:0][FORWARD_WIDTH-1:0] forward_out;

  for (genvar q = 0; q < 4; q++) begin : g_forward
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign forward_in[q][p] = {fwd_lane_valid[4*p + q],
                                 fwd_lane_write[4*p + q],
                                 fwd_lane_word[9*(4*p + q) +: 9],
                                 fwd_lane_data[32*(4*p + q) +: 32]};
    end

    for (genvar g = 0; g < FORWARD_GROUPS; g++) begin : g_group
      localparam int LOW   = g * GROUP_WIDTH;
      localparam int WIDTH = FORWARD_WIDTH - LOW < GROUP_WIDTH ? FORWARD_WIDTH - LOW : GROUP_WIDTH;

      logic [3:0][WIDTH-1:0] group_in;
      logic [3:0][WIDTH-1:0] group_out;

      for (genvar p = 0; p < 4; p++) begin : g_port
        assign group_in[p]                     = forward_in[q][p][LOW +: WIDTH];
        assign forward_out[q][p][LOW +: WIDTH] = group_out[p];
      end

      vlsu_middle_net #(.WIDTH(WIDTH)) u_net (
        .first_swap (first_swap[q][g]),
        .middle_swap(middle_swap[q][g]),
        .last_swap  (last_swap[q][g]),
        .port_in    (group_in),
        .port_out   (group_out)
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++) begin
        fwd_bank_word[9*(4*p + q) +: 9]   <= forward_out[q][p][40:32];
        fwd_bank_data[32*(4*p + q) +: 32] <= forward_out[q][p][31:0];
      end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[3]) begin
      fwd_bank_valid <= '0;
      fwd_bank_write <= '0;
    end else begin
      for (int q = 0; q < 4; q++)
        for (int p = 0; p < 4; p++) begin
          fwd_bank_valid[4*p + q] <= forward_out[q][p][42];
          fwd_bank_write[4*p + q] <= forward_out[q][p][41];
        end
    end
  end

  // ==========================================================================
  // Return settings, edges 12 to 14
  // ==========================================================================

  logic [1:0][3:0][5:0]               middle_delay;
  logic [3:0][RETURN_GROUPS-1:0][5:0] return_set;

  always_ff @(posedge clk) begin
    if (!reset_n[5]) begin
      middle_delay <= '0;
    end else begin
      middle_delay[1] <= middle_delay[0];
      for (int q = 0; q < 4; q++)
        middle_delay[0][q] <= {last_swap[q][0], middle_swap[q][0], first_swap[q][0]};
    end
  end

  for (genvar g = 0; g < RETURN_GROUPS; g++) begin : g_return_set
    (* keep *)
    always_ff @(posedge clk)
      for (int q = 0; q < 4; q++)
        return_set[q][g] <= reset_n[5] ? middle_delay[1][q] : '0;
  end

  // ==========================================================================
  // Return subnetworks, stages 4 to 2
  // ==========================================================================

  logic [3:0][3:0][RETURN_WIDTH-1:0] return_in;
  logic [3:0][3:0][RETURN_WIDTH-1:0] return_out;

  for (genvar q = 0; q < 4; q++) begin : g_return
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign return_in[q][p] = {ret_bank_valid[4*p + q],
                                ret_bank_data[32*(4*p + q) +: 32]};
    end

    for (genvar g = 0; g < RETURN_GROUPS; g++) begin : g_group
      localparam int LOW   = g * GROUP_WIDTH;
      localparam int WIDTH = RETURN_WIDTH - LOW < GROUP_WIDTH ? RETURN_WIDTH - LOW : GROUP_WIDTH;

      logic [3:0][WIDTH-1:0] group_in;
      logic [3:0][WIDTH-1:0] group_out;

      for (genvar p = 0; p < 4; p++) begin : g_port
        assign group_in[p]                    = return_in[q][p][LOW +: WIDTH];
        assign return_out[q][p][LOW +: WIDTH] = group_out[p];
      end

      vlsu_middle_net #(.WIDTH(WIDTH)) u_net (
        .first_swap (return_set[q][g][5:4]),
        .middle_swap(return_set[q][g][3:2]),
        .last_swap  (return_set[q][g][1:0]),
        .port_in    (group_in),
        .port_out   (group_out)
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        ret_lane_data[32*(4*p + q) +: 32] <= return_out[q][p][31:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n[2])
      ret_lane_valid <= '0;
    else
      for (int q = 0; q < 4; q++)
        for (int p = 0; p < 4; p++)
          ret_lane_valid[4*p + q] <= return_out[q][p][32];
  end

endmodule
