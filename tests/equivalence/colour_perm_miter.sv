// ============================================================================
// colour_perm_miter.sv : 16-port windows on every lane to bank permutation
// ============================================================================

module colour_perm_miter #(
  parameter int WINDOW = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] lane_bank_in,
  input logic [15:0] colour_in
);

  // ==========================================================================
  // Permutation and its loops
  // ==========================================================================

  // The completion pairs every lane with one bank, so the level's inputs are
  // those of a permutation, built here as the completion builds them:
  // bank_lane is its inverse and step(i) = bank_lane(lane_bank(i ^ 1) ^ 1).
  // Lanes i and i ^ 1 share an input switch and lanes on banks b and b ^ 1
  // share an output switch. Each lane has one partner of each kind, so every
  // loop alternates the two and has even length, and the lanes can be
  // coloured so that both kinds of partner differ. colour_in is such a
  // colouring, which every permutation has.
  logic [15:0][3:0] lane_bank;
  logic [15:0][3:0] bank_lane;
  logic [15:0][3:0] step_lane;

  assign lane_bank = lane_bank_in;

  always_comb begin
    for (int i = 1; i < 16; i++)
      for (int j = 0; j < i; j++)
        assume (lane_bank[i] != lane_bank[j]);
    bank_lane = '0;
    for (int b = 0; b < 16; b++)
      for (int i = 0; i < 16; i++)
        if (lane_bank[i] == 4'(b))
          bank_lane[b] = bank_lane[b] | 4'(i);
    for (int i = 0; i < 16; i++) begin
      step_lane[i] = bank_lane[lane_bank[i ^ 1] ^ 4'd1];
      assume (colour_in[i ^ 1] != colour_in[i]);
      assume (colour_in[bank_lane[lane_bank[i] ^ 4'd1]] != colour_in[i]);
    end
  end

  // ==========================================================================
  // Level under test
  // ==========================================================================

  logic [47:0]  level_lane_bank;
  logic [31:0]  level_even_bank_lane;
  logic [23:0]  level_odd_bank_lane;
  logic [191:0] level_step;
  logic [27:0]  level_step_even;
  logic [55:0]  level_step_head;

  always_comb begin
    for (int i = 0; i < 16; i++)
      level_lane_bank[3*i +: 3] = lane_bank[i][3:1];
    for (int u = 0; u < 8; u++) begin
      level_even_bank_lane[4*u +: 4] = bank_lane[2*u];
      level_odd_bank_lane[3*u +: 3]  = bank_lane[2*u + 1][3:1];
    end
    for (int c = 0; c < 3; c++)
      level_step[64*c +: 64] = step_lane;
    for (int t = 1; t < 8; t++)
      level_step_even[4*(t - 1) +: 4] = step_lane[2*t];
    for (int i = 2; i < 16; i++)
      level_step_head[4*(i - 2) +: 4] = step_lane[i];
  end

  logic [7:0]  lane_swap;
  logic [7:0]  bank_swap;
  logic [23:0] upper_destination;
  logic [23:0] upper_source;
  logic [23:0] lower_destination;
  logic [23:0] lower_source;

  level16 u_level (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_bank        (level_lane_bank),
    .even_bank_lane   (level_even_bank_lane),
    .odd_bank_lane    (level_odd_bank_lane),
    .step             (level_step),
    .step_even        (level_step_even),
    .step_head        (level_step_head),
    .lane_swap        (lane_swap),
    .bank_swap        (bank_swap),
    .upper_destination(upper_destination),
    .upper_source     (upper_source),
    .lower_destination(lower_destination),
    .lower_source     (lower_source)
  );

  // ==========================================================================
  // Window rule
  // ==========================================================================

  // The script ties the probe to the window registers. Every entry of
  // window t has the colour of lane 2t, so no window holds the two lanes of
  // one input switch. One window is proven per run, as all seven at once
  // left the solver undecided after 25 minutes.
  logic [167:0] window;
  logic [15:0]  colour_q;
  logic         loaded = 1'b0;

  always_ff @(posedge clk) begin
    colour_q <= colour_in;
    loaded   <= 1'b1;
  end

  always_comb
    if (loaded)
      for (int j = 0; j < 6; j++) begin
        assert (colour_q[window[24*(WINDOW - 1) + 4*j +: 4]] == colour_q[2*WINDOW]);
        for (int k = 0; k < 6; k++)
          if (j != k)
            assert ((window[24*(WINDOW - 1) + 4*j +: 4] ^ window[24*(WINDOW - 1) + 4*k +: 4]) != 4'd1);
      end

endmodule
