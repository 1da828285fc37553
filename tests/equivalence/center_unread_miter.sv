// ============================================================================
// center_unread_miter.sv : center before and after, compared at the ports
// ============================================================================

module center_unread_miter #(
  parameter int SETTLE = 10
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

  // Both centers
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

  center_before u_before (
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

  center_after u_after (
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

  // Settling count
  // Both centers start from any state, and the pipeline has no feedback,
  // so every register holds a function of the inputs after SETTLE edges.
  logic [3:0] cycle = '0;

  always_ff @(posedge clk)
    if (cycle != 4'(SETTLE))
      cycle <= cycle + 4'd1;

  // Port compare
  always_comb
    if (cycle == 4'(SETTLE)) begin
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
