// ============================================================================
// slice_return_miter.sv : slice return path and one mutant, reset rules
// ============================================================================

// vlsu_lane_net and vlsu_collect are connected as in vlsu_slice, behind the
// slice's reset distribution register. Nothing else in the slice reads their
// outputs, and the queue head that feeds them is left free, so equal ports
// here mean equal slice ports.
module slice_return_miter #(
  parameter int RESET_EDGES = 6,
  parameter int QUIET_EDGES = 6
) (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   route_launch,
  input logic [3:0]   route_lane_set,
  input logic         route_last,
  input logic         route_load,
  input logic         head_store,
  input logic [3:0]   head_faulted,
  input logic [35:0]  head_word,
  input logic [127:0] head_data,
  input logic [3:0]   ret_lane_valid,
  input logic [127:0] ret_lane_data
);

  // ==========================================================================
  // Both return paths
  // ==========================================================================

  logic stage_rst_n;

  always_ff @(posedge clk)
    stage_rst_n <= rst_n;

  logic [1:0][3:0]   fwd_lane_valid;
  logic [1:0][3:0]   fwd_lane_write;
  logic [1:0][35:0]  fwd_lane_word;
  logic [1:0][127:0] fwd_lane_data;
  logic [1:0][3:0]   return_valid;
  logic [1:0][127:0] return_data;
  logic [1:0]        lane_valid;
  logic [1:0][127:0] lane_data;
  logic [1:0][3:0]   lane_fault;

  lane_net_gold u_gold (
    .clk           (clk),
    .rst_n         (stage_rst_n),
    .route_launch  (route_launch),
    .route_lane_set(route_lane_set),
    .head_store    (head_store),
    .head_word     (head_word),
    .head_data     (head_data),
    .fwd_lane_valid(fwd_lane_valid[0]),
    .fwd_lane_write(fwd_lane_write[0]),
    .fwd_lane_word (fwd_lane_word[0]),
    .fwd_lane_data (fwd_lane_data[0]),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data (ret_lane_data),
    .return_valid  (return_valid[0]),
    .return_data   (return_data[0])
  );

  lane_net_mutant u_mutant (
    .clk           (clk),
    .rst_n         (stage_rst_n),
    .route_launch  (route_launch),
    .route_lane_set(route_lane_set),
    .head_store    (head_store),
    .head_word     (head_word),
    .head_data     (head_data),
    .fwd_lane_valid(fwd_lane_valid[1]),
    .fwd_lane_write(fwd_lane_write[1]),
    .fwd_lane_word (fwd_lane_word[1]),
    .fwd_lane_data (fwd_lane_data[1]),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data (ret_lane_data),
    .return_valid  (return_valid[1]),
    .return_data   (return_data[1])
  );

  collect_gold u_gold_collect (
    .clk         (clk),
    .rst_n       (stage_rst_n),
    .route_last  (route_last),
    .route_load  (route_load),
    .head_faulted(head_faulted),
    .return_valid(return_valid[0]),
    .return_data (return_data[0]),
    .lane_valid  (lane_valid[0]),
    .lane_data   (lane_data[0]),
    .lane_fault  (lane_fault[0])
  );

  collect_mutant u_mutant_collect (
    .clk         (clk),
    .rst_n       (stage_rst_n),
    .route_last  (route_last),
    .route_load  (route_load),
    .head_faulted(head_faulted),
    .return_valid(return_valid[1]),
    .return_data (return_data[1]),
    .lane_valid  (lane_valid[1]),
    .lane_data   (lane_data[1]),
    .lane_fault  (lane_fault[1])
  );

  // ==========================================================================
  // Reset rules
  // ==========================================================================

  // rst_n here is the synchronizer output, which follows the pin. It starts
  // low, and every low pulse lasts at least RESET_EDGES edges.
  logic [3:0] age = '0;
  logic [3:0] low_edges;
  logic [7:0] low_history;

  always_ff @(posedge clk) begin
    if (age != 4'd15)
      age <= age + 4'd1;
    low_edges   <= rst_n ? 4'd0 : low_edges == 4'd15 ? low_edges : low_edges + 4'd1;
    low_history <= {low_history[6:0], !rst_n};
  end

  always_comb begin
    if (age < 4'(RESET_EDGES))
      assume (!rst_n);
    if (age != 4'd0 && rst_n && low_edges != 4'd0)
      assume (low_edges >= 4'(RESET_EDGES));
  end

  // ==========================================================================
  // Return valid from the center
  // ==========================================================================

  // The center clears its return valid bits in reset, and a load accepted
  // after reset returns no earlier than 15 edges after its acceptance, so
  // ret_lane_valid stays low for QUIET_EDGES cycles after rst_n was low.
  always_comb
    if (age < 4'(RESET_EDGES + QUIET_EDGES) || low_history[QUIET_EDGES-1:0] != '0)
      assume (ret_lane_valid == '0);

  // ==========================================================================
  // Port compare
  // ==========================================================================

  always_comb
    if (age >= 4'(RESET_EDGES)) begin
      assert (fwd_lane_valid[0] == fwd_lane_valid[1]);
      assert (fwd_lane_write[0] == fwd_lane_write[1]);
      assert (fwd_lane_word[0] == fwd_lane_word[1]);
      assert (fwd_lane_data[0] == fwd_lane_data[1]);
      assert (lane_valid[0] == lane_valid[1]);
      assert (lane_data[0] == lane_data[1]);
      assert (lane_fault[0] == lane_fault[1]);
    end

endmodule
