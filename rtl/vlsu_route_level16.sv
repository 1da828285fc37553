// ============================================================================
// vlsu_route_level16.sv : looping algorithm, 16-port level
// ============================================================================

module vlsu_route_level16 (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0][3:1]      lane_bank,
  input  logic [7:0][3:0]       even_bank_lane,
  input  logic [7:0][3:1]       odd_bank_lane,
  input  logic [2:0][15:0][3:0] step,
  input  logic [7:1][3:0]       step_even,
  input  logic [15:2][3:0]      step_head,
  output logic [7:0]            lane_swap,
  output logic [7:0]            bank_swap,
  output logic [7:0][2:0]       upper_destination,
  output logic [7:0][2:0]       upper_source,
  output logic [7:0][2:0]       lower_destination,
  output logic [7:0][2:0]       lower_source
);

  // ==========================================================================
  // First cycle: pointer doubling
  // ==========================================================================

  // step(i) lies two lanes further along the loop of lane i and has its
  // colour. The loop minimum is even, so lane 2t takes the upper half
  // exactly when the lowest lane in its window is even.
  logic [15:0][3:0] step2;
  logic [15:0][3:0] step3;
  logic [7:1][3:0]  step4;

  // Every mux takes its select from a flip-flop copy of step, and only the
  // data ripple through the doublings.
  always_comb begin
    for (int i = 0; i < 16; i++)
      step2[i] = step[2][step[0][i]];
    for (int i = 0; i < 16; i++)
      step3[i] = step2[step[1][i]];
    for (int t = 1; t < 8; t++)
      step4[t] = step3[step_even[t]];
  end

  // Stepping back costs nothing, as step^-k(i) = step^k(i ^ 1) ^ 1, so the
  // window from step^-3 to step^4 covers the eight lanes of one colour in the
  // longest loop. Lane 2t and its nearest steps are reduced to one entry.
  function automatic logic [3:0] near(logic [3:0] lane, logic [3:0] ahead, logic [3:0] behind);
    logic [3:0] low;
    low = ahead < behind ? ahead : behind;
    return low < lane ? low : lane;
  endfunction

  logic [7:1][5:0][3:0] window;

  always_ff @(posedge clk) begin
    for (int t = 1; t < 8; t++) begin
      window[t][0] <= near(4'(2*t), step_head[2*t], step_head[2*t + 1] ^ 4'd1);
      window[t][1] <= step2[2*t];
      window[t][2] <= step2[2*t + 1] ^ 4'd1;
      window[t][3] <= step3[2*t];
      window[t][4] <= step3[2*t + 1] ^ 4'd1;
      window[t][5] <= step4[t];
    end
  end

  logic [15:0][3:1] lane_bank_q;
  logic [7:0][3:0]  even_bank_lane_q;
  logic [7:0][3:1]  odd_bank_lane_q;

  always_ff @(posedge clk) begin
    lane_bank_q      <= lane_bank;
    even_bank_lane_q <= even_bank_lane;
    odd_bank_lane_q  <= odd_bank_lane;
  end

  // ==========================================================================
  // Second cycle: colours, bank-side settings and 8-port permutations
  // ==========================================================================

  // Colour is bit 0 of the window minimum, found by all pairwise compares at
  // once rather than by a tree of minima. Lane 0 is the minimum of its own
  // loop, so switch 0 needs no window.
  logic [7:0] colour;

  always_comb begin
    logic [5:0] lowest;
    colour[0] = 1'b0;
    for (int t = 1; t < 8; t++) begin
      for (int k = 0; k < 6; k++) begin
        lowest[k] = 1'b1;
        for (int j = 0; j < 6; j++)
          if (j != k && window[t][j] < window[t][k])
            lowest[k] = 1'b0;
      end
      colour[t] = 1'b0;
      for (int k = 0; k < 6; k++)
        if (lowest[k] && window[t][k][0])
          colour[t] = 1'b1;
    end
  end

  // Bank-side switch u crosses when bank 2u is fed from the lower half
  logic [7:0]      out_swap;
  logic [7:0][2:0] upper_destination_next;
  logic [7:0][2:0] lower_destination_next;
  logic [7:0][2:0] upper_source_next;
  logic [7:0][2:0] lower_source_next;

  always_comb begin
    logic [3:0] head;
    for (int u = 0; u < 8; u++) begin
      head        = even_bank_lane_q[u];
      out_swap[u] = colour[head[3:1]] ^ head[0];
    end
  end

  // Subnetwork permutations by switch number
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      upper_destination_next[t] = colour[t] ? lane_bank_q[2*t + 1][3:1] : lane_bank_q[2*t][3:1];
      lower_destination_next[t] = colour[t] ? lane_bank_q[2*t][3:1] : lane_bank_q[2*t + 1][3:1];
      upper_source_next[t]      = out_swap[t] ? odd_bank_lane_q[t] : even_bank_lane_q[t][3:1];
      lower_source_next[t]      = out_swap[t] ? even_bank_lane_q[t][3:1] : odd_bank_lane_q[t];
    end
  end

  // Held straight in reset, so that no unknown setting steers a valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_swap <= '0;
      bank_swap <= '0;
    end else begin
      lane_swap <= colour;
      bank_swap <= out_swap;
    end
  end

  always_ff @(posedge clk) begin
    upper_destination <= upper_destination_next;
    lower_destination <= lower_destination_next;
    upper_source      <= upper_source_next;
    lower_source      <= lower_source_next;
  end

endmodule
