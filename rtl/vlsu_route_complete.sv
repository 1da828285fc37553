// ============================================================================
// vlsu_route_complete.sv : grant completion and first loop step
// ============================================================================

module vlsu_route_complete (
  input  logic                  clk,
  input  logic [15:0]           grant_lanes,
  input  logic [63:0]           grant_bank,
  output logic [15:0][3:1]      lane_bank,
  output logic [7:0][3:0]       even_bank_lane,
  output logic [7:0][3:1]       odd_bank_lane,
  output logic [2:0][15:0][3:0] step,
  output logic [7:1][3:0]       step_even,
  output logic [15:2][3:0]      step_head
);

  // ==========================================================================
  // First cycle: ranks of idle lanes and free banks
  // ==========================================================================

  // A free bank b below 8 pairs with the idle lane that has as many idle
  // lanes below it as b has free banks below it, and a free bank from 8 up
  // pairs the same way from the top. Granted banks are distinct, so the
  // bank-side count is the distance to the end less the granted banks in
  // between, which stays under 8.
  function automatic logic [2:0] count_ones(logic [5:0] bits);
    logic [2:0][1:0] pairs;
    for (int k = 0; k < 3; k++)
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k + 1]};
    return {1'b0, pairs[0]} + {1'b0, pairs[1]} + {1'b0, pairs[2]};
  endfunction

  // Idle lanes below each lane of one half, exclusive
  function automatic logic [7:0][2:0] prefix_count(logic [7:0] bits);
    logic [7:0][2:0] count;
    count[0] = 3'd0;
    for (int i = 1; i < 8; i++)
      count[i] = {2'b00, bits[i - 1]};
    for (int span = 1; span < 8; span = 2 * span)
      for (int i = 7; i >= span; i--)
        count[i] = count[i] + count[i - span];
    return count;
  endfunction

  // Idle lanes in one half
  function automatic logic [3:0] count_half(logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int k = 0; k < 4; k++)
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k + 1]};
    for (int k = 0; k < 2; k++)
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k + 1]};
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  // Lane ranks are counted within each half, and the other half's total is
  // added in the next cycle where a rank crosses the middle. The granted
  // banks below each bank are counted in three groups of lanes, summed in
  // the next cycle as well, so that no bank decode lies ahead of the count.
  logic [15:0]           used_banks;
  logic [15:0]           idle;
  logic [15:0][2:0]      half_below;
  logic [15:0][2:0]      half_above;
  logic [1:0][3:0]       half_idle;
  logic [2:0][15:0][2:0] used_count;

  always_comb begin
    logic [15:0]     side;
    logic [7:0]      reversed;
    logic [7:0][2:0] count;
    used_banks = '0;
    for (int i = 0; i < 16; i++)
      for (int b = 0; b < 16; b++)
        if (grant_lanes[i] && grant_bank[4*i +: 4] == 4'(b))
          used_banks[b] = 1'b1;
    idle = ~grant_lanes;
    for (int h = 0; h < 2; h++) begin
      count = prefix_count(idle[8*h +: 8]);
      for (int k = 0; k < 8; k++)
        half_below[8*h + k] = count[k];
      for (int k = 0; k < 8; k++)
        reversed[k] = idle[8*h + 7 - k];
      count = prefix_count(reversed);
      for (int k = 0; k < 8; k++)
        half_above[8*h + 7 - k] = count[k];
      half_idle[h] = count_half(idle[8*h +: 8]);
    end
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < 16; i++)
        if (b < 8)
          side[i] = grant_lanes[i] && grant_bank[4*i +: 4] < 4'(b);
        else
          side[i] = grant_lanes[i] && grant_bank[4*i +: 4] > 4'(b);
      used_count[0][b] = count_ones(side[5:0]);
      used_count[1][b] = count_ones({1'b0, side[10:6]});
      used_count[2][b] = count_ones({1'b0, side[15:11]});
    end
  end

  // The ranks are registered before they are compared. Matching them in the
  // same cycle as the bank decode leaves counting identities in one cone,
  // which stalls the SAT sweeping of logic synthesis.
  logic [15:0]      granted_q;
  logic [15:0][3:0] grant_bank_q;
  logic [15:0]      free_q;
  logic [15:0][2:0] half_below_q;
  logic [15:0][2:0] half_above_q;
  logic [1:0][3:0]  half_idle_q;

  always_ff @(posedge clk) begin
    granted_q    <= grant_lanes;
    grant_bank_q <= grant_bank;
    free_q       <= ~used_banks;
    half_below_q <= half_below;
    half_above_q <= half_above;
    half_idle_q  <= half_idle;
  end

  // Each copy of the bank counts serves the rank compares of eight lanes
  logic [1:0][2:0][15:0][2:0] used_count_q;

  for (genvar c = 0; c < 2; c++) begin : g_used_count
    (* keep *)
    always_ff @(posedge clk)
      used_count_q[c] <= used_count;
  end

  // ==========================================================================
  // Second cycle: lane to bank pairs and the first step
  // ==========================================================================

  // Lane ranks from both ends
  logic [15:0][3:0] rank_below;
  logic [15:0][3:0] rank_above;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank_below[i]     = {1'b0, half_below_q[i]};
      rank_below[i + 8] = half_idle_q[0] + {1'b0, half_below_q[i + 8]};
      rank_above[i]     = half_idle_q[1] + {1'b0, half_above_q[i]};
      rank_above[i + 8] = {1'b0, half_above_q[i + 8]};
    end
  end

  // Rank compares
  logic [1:0][15:0][2:0] free_rank;
  logic [15:0][15:0]     pair;

  always_comb begin
    logic [3:0] lane_rank;
    for (int c = 0; c < 2; c++)
      for (int b = 0; b < 16; b++)
        free_rank[c][b] = 3'(b < 8 ? b : 15 - b) - used_count_q[c][0][b] - used_count_q[c][1][b]
                                                   - used_count_q[c][2][b];
    for (int i = 0; i < 16; i++)
      for (int b = 0; b < 16; b++) begin
        lane_rank = b < 8 ? rank_below[i] : rank_above[i];
        if (granted_q[i])
          pair[i][b] = grant_bank_q[i] == 4'(b);
        else
          pair[i][b] = free_q[b] && lane_rank == {1'b0, free_rank[i / 8][b]};
      end
  end

  // One-hot rows and columns to numbers
  logic [15:0][3:0] lane_bank_next;
  logic [15:0][3:0] bank_lane_next;

  always_comb begin
    lane_bank_next = '0;
    bank_lane_next = '0;
    for (int i = 0; i < 16; i++)
      for (int b = 0; b < 16; b++)
        if (pair[i][b]) begin
          lane_bank_next[i] = lane_bank_next[i] | 4'(b);
          bank_lane_next[b] = bank_lane_next[b] | 4'(i);
        end
  end

  // First step, step(i) = bank_lane(lane_bank(i ^ 1) ^ 1), with the row of
  // the pair matrix as a one-hot select.
  logic [15:0][3:0] step_next;

  always_comb begin
    step_next = '0;
    for (int i = 0; i < 16; i++)
      for (int b = 0; b < 16; b++)
        if (pair[i ^ 1][b ^ 1])
          step_next[i] = step_next[i] | bank_lane_next[b];
  end

  // The 8-port subnetworks take bank and lane numbers without bit 0, which
  // only the lane at each even bank keeps for the bank-side settings.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      lane_bank[i] <= lane_bank_next[i][3:1];
    for (int u = 0; u < 8; u++) begin
      even_bank_lane[u] <= bank_lane_next[2*u];
      odd_bank_lane[u]  <= bank_lane_next[2*u + 1][3:1];
    end
  end

  // Copies split the load of the next cycle's mux selects and data, and the
  // keep attribute holds them apart through synthesis. Switch 0 of the
  // 16-port level never crosses, so the select copy of the last doubling
  // holds the even lanes 2 to 14 and the window copy lanes 2 to 15.
  for (genvar c = 0; c < 3; c++) begin : g_step
    (* keep *)
    always_ff @(posedge clk)
      step[c] <= step_next;
  end

  (* keep *)
  always_ff @(posedge clk)
    for (int t = 1; t < 8; t++)
      step_even[t] <= step_next[2*t];

  (* keep *)
  always_ff @(posedge clk)
    step_head <= step_next[15:2];

endmodule
