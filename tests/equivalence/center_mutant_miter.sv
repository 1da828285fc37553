// ============================================================================
// center_mutant_miter.sv : center and one mutant under the reset rules
// ============================================================================

module center_mutant_miter #(
  parameter int RESET_EDGES = 6,
  parameter bit IDLE_GRANTS = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  grant_lanes,
  input logic [63:0]  grant_bank,
  input logic         grant_last,
  input logic         grant_load,
  input logic [15:0]  fwd_lane_valid,
  input logic [15:0]  fwd_lane_write,
  input logic [143:0] fwd_lane_word,
  input logic [511:0] fwd_lane_data,
  input logic [15:0]  ret_bank_valid,
  input logic [511:0] ret_bank_data
);

  // ==========================================================================
  // Both centers
  // ==========================================================================

  logic [1:0][15:0]  scan_out;
  logic [1:0][15:0]  route_launch;
  logic [1:0][15:0]  route_lane_set;
  logic [1:0][15:0]  route_bank_set;
  logic [1:0][3:0]   route_last;
  logic [1:0][3:0]   route_load;
  logic [1:0][15:0]  fwd_bank_valid;
  logic [1:0][15:0]  fwd_bank_write;
  logic [1:0][143:0] fwd_bank_word;
  logic [1:0][511:0] fwd_bank_data;
  logic [1:0][15:0]  ret_lane_valid;
  logic [1:0][511:0] ret_lane_data;

  center_gold u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[0]),
    .grant_lanes   (grant_lanes),
    .grant_bank    (grant_bank),
    .grant_last    (grant_last),
    .grant_load    (grant_load),
    .route_launch  (route_launch[0]),
    .route_lane_set(route_lane_set[0]),
    .route_bank_set(route_bank_set[0]),
    .route_last    (route_last[0]),
    .route_load    (route_load[0]),
    .fwd_lane_valid(fwd_lane_valid),
    .fwd_lane_write(fwd_lane_write),
    .fwd_lane_word (fwd_lane_word),
    .fwd_lane_data (fwd_lane_data),
    .fwd_bank_valid(fwd_bank_valid[0]),
    .fwd_bank_write(fwd_bank_write[0]),
    .fwd_bank_word (fwd_bank_word[0]),
    .fwd_bank_data (fwd_bank_data[0]),
    .ret_bank_valid(ret_bank_valid),
    .ret_bank_data (ret_bank_data),
    .ret_lane_valid(ret_lane_valid[0]),
    .ret_lane_data (ret_lane_data[0])
  );

  center_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[1]),
    .grant_lanes   (grant_lanes),
    .grant_bank    (grant_bank),
    .grant_last    (grant_last),
    .grant_load    (grant_load),
    .route_launch  (route_launch[1]),
    .route_lane_set(route_lane_set[1]),
    .route_bank_set(route_bank_set[1]),
    .route_last    (route_last[1]),
    .route_load    (route_load[1]),
    .fwd_lane_valid(fwd_lane_valid),
    .fwd_lane_write(fwd_lane_write),
    .fwd_lane_word (fwd_lane_word),
    .fwd_lane_data (fwd_lane_data),
    .fwd_bank_valid(fwd_bank_valid[1]),
    .fwd_bank_write(fwd_bank_write[1]),
    .fwd_bank_word (fwd_bank_word[1]),
    .fwd_bank_data (fwd_bank_data[1]),
    .ret_bank_valid(ret_bank_valid),
    .ret_bank_data (ret_bank_data),
    .ret_lane_valid(ret_lane_valid[1]),
    .ret_lane_data (ret_lane_data[1])
  );

  // ==========================================================================
  // Reset rules
  // ==========================================================================

  // rst_n here is the synchronizer output, which follows the pin. It starts
  // low, and every low pulse lasts at least RESET_EDGES edges.
  logic [3:0] age = '0;
  logic [3:0] low_edges;
  logic [1:0] low_history;

  always_ff @(posedge clk) begin
    if (age != 4'd15)
      age <= age + 4'd1;
    low_edges   <= rst_n ? 4'd0 : low_edges == 4'd15 ? low_edges : low_edges + 4'd1;
    low_history <= {low_history[0], !rst_n};
  end

  always_comb begin
    if (age < 4'(RESET_EDGES))
      assume (!rst_n);
    if (age != 4'd0 && rst_n && low_edges != 4'd0)
      assume (low_edges >= 4'(RESET_EDGES));
  end

  // ==========================================================================
  // Grant register of the top
  // ==========================================================================

  // The grant register takes the stage reset, one edge after the center's
  // reset copies, so it is idle two cycles after a low rst_n. Its granted
  // lanes never share a bank.
  always_comb begin
    if (IDLE_GRANTS && age >= 4'd2 && low_history[1])
      assume (grant_lanes == '0 && !grant_last);
    for (int i = 1; i < 16; i++)
      for (int j = 0; j < i; j++)
        assume (!(grant_lanes[i] && grant_lanes[j] && grant_bank[4*i +: 4] == grant_bank[4*j +: 4]));
  end

  // ==========================================================================
  // Port compare
  // ==========================================================================

  always_comb
    if (age >= 4'(RESET_EDGES)) begin
      assert (scan_out[0] == scan_out[1]);
      assert (route_launch[0] == route_launch[1]);
      assert (route_lane_set[0] == route_lane_set[1]);
      assert (route_bank_set[0] == route_bank_set[1]);
      assert (route_last[0] == route_last[1]);
      assert (route_load[0] == route_load[1]);
      assert (fwd_bank_valid[0] == fwd_bank_valid[1]);
      assert (fwd_bank_write[0] == fwd_bank_write[1]);
      assert (fwd_bank_word[0] == fwd_bank_word[1]);
      assert (fwd_bank_data[0] == fwd_bank_data[1]);
      assert (ret_lane_valid[0] == ret_lane_valid[1]);
      assert (ret_lane_data[0] == ret_lane_data[1]);
    end

endmodule
