// ============================================================================
// vlsu.sv : vector memory port top level
// ============================================================================

module vlsu
  import vlsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [2:0]            req_opcode,
  input  logic [31:0]           req_base,
  input  logic [31:0]           req_stride,
  input  logic [255:0]          req_index,
  input  logic [511:0]          req_wdata,
  input  logic [15:0]           req_mask,

  // Response
  output logic                  rsp_valid,
  output logic [511:0]          rsp_data,
  output logic [15:0]           rsp_fault,

  // Scan
  input  logic                  scan_en,
  input  logic [ALL_CHAINS-1:0] scan_in,
  output logic [ALL_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic              sync_rst_n;
  logic              stage_rst_n;

  logic [3:0]        spine_valid;
  logic [3:0][2:0]   spine_opcode;
  logic [3:0][31:0]  spine_base;
  logic [3:0][31:0]  spine_stride;
  logic [3:0][63:0]  spine_index;
  logic [3:0][127:0] spine_wdata;
  logic [3:0][3:0]   spine_mask;
  logic              access_valid;
  logic              access_load;

  logic [3:0][15:0]  bank_num;
  logic [3:0][3:0]   bank_perf;

  logic [15:0]       grant_lanes;
  logic [63:0]       grant_bank;
  logic              grant_last;
  logic              grant_load;
  logic              credit_release;

  logic [3:0][3:0]   route_launch;
  logic [3:0][3:0]   route_lane_set;
  logic [3:0][3:0]   route_bank_set;
  logic [3:0]        route_last;
  logic [3:0]        route_load;

  logic [3:0][3:0]   fwd_lane_valid;
  logic [3:0][3:0]   fwd_lane_write;
  logic [3:0][35:0]  fwd_lane_word;
  logic [3:0][127:0] fwd_lane_data;
  logic [3:0][3:0]   fwd_bank_valid;
  logic [3:0][3:0]   fwd_bank_write;
  logic [3:0][35:0]  fwd_bank_word;
  logic [3:0][127:0] fwd_bank_data;
  logic [3:0][3:0]   ret_bank_valid;
  logic [3:0][127:0] ret_bank_data;
  logic [3:0][3:0]   ret_lane_valid;
  logic [3:0][127:0] ret_lane_data;

  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_data;
  logic [3:0][3:0]   lane_fault;

  // ==========================================================================
  // Top units
  // ==========================================================================

  vlsu_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n),
    .stage_rst_n(stage_rst_n)
  );

  vlsu_channel u_channel (
    .clk         (clk),
    .rst_n       (stage_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_opcode  (req_opcode),
    .req_base    (req_base),
    .req_stride  (req_stride),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_mask    (req_mask),
    .spine_valid (spine_valid),
    .spine_opcode(spine_opcode),
    .spine_base  (spine_base),
    .spine_stride(spine_stride),
    .spine_index (spine_index),
    .spine_wdata (spine_wdata),
    .spine_mask  (spine_mask),
    .access_valid(access_valid),
    .access_load (access_load)
  );

  vlsu_credit u_credit (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .rst_n         (stage_rst_n),
    .req_valid     (req_valid),
    .req_config    (req_opcode[OP_CONFIG]),
    .req_ready     (req_ready),
    .grant_last    (grant_last),
    .credit_release(credit_release)
  );

  vlsu_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (stage_rst_n),
    .scan_en     (scan_en),
    .access_valid(access_valid),
    .access_load (access_load),
    .bank_num    (bank_num),
    .bank_perf   (bank_perf),
    .grant_lanes (grant_lanes),
    .grant_bank  (grant_bank),
    .grant_last  (grant_last),
    .grant_load  (grant_load)
  );

  vlsu_response u_response (
    .clk       (clk),
    .rst_n     (stage_rst_n),
    .lane_valid(lane_valid),
    .lane_data (lane_data),
    .lane_fault(lane_fault),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_fault (rsp_fault)
  );

  // Top chains, stitched after placement
  assign scan_out[ALL_CHAINS-1 -: TOP_CHAINS] = '0;

  // ==========================================================================
  // Slices
  // ==========================================================================

  vlsu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id      (2'd0),
    .spine_valid   (spine_valid[0]),
    .spine_opcode  (spine_opcode[0]),
    .spine_base    (spine_base[0]),
    .spine_stride  (spine_stride[0]),
    .spine_index   (spine_index[0]),
    .spine_wdata   (spine_wdata[0]),
    .spine_mask    (spine_mask[0]),
    .bank_num      (bank_num[0]),
    .bank_perf     (bank_perf[0]),
    .route_launch  (route_launch[0]),
    .route_lane_set(route_lane_set[0]),
    .route_bank_set(route_bank_set[0]),
    .route_last    (route_last[0]),
    .route_load    (route_load[0]),
    .fwd_lane_valid(fwd_lane_valid[0]),
    .fwd_lane_write(fwd_lane_write[0]),
    .fwd_lane_word (fwd_lane_word[0]),
    .fwd_lane_data (fwd_lane_data[0]),
    .fwd_bank_valid(fwd_bank_valid[0]),
    .fwd_bank_write(fwd_bank_write[0]),
    .fwd_bank_word (fwd_bank_word[0]),
    .fwd_bank_data (fwd_bank_data[0]),
    .ret_bank_valid(ret_bank_valid[0]),
    .ret_bank_data (ret_bank_data[0]),
    .ret_lane_valid(ret_lane_valid[0]),
    .ret_lane_data (ret_lane_data[0]),
    .lane_valid    (lane_valid[0]),
    .lane_data     (lane_data[0]),
    .lane_fault    (lane_fault[0])
  );

  vlsu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id      (2'd1),
    .spine_valid   (spine_valid[1]),
    .spine_opcode  (spine_opcode[1]),
    .spine_base    (spine_base[1]),
    .spine_stride  (spine_stride[1]),
    .spine_index   (spine_index[1]),
    .spine_wdata   (spine_wdata[1]),
    .spine_mask    (spine_mask[1]),
    .bank_num      (bank_num[1]),
    .bank_perf     (bank_perf[1]),
    .route_launch  (route_launch[1]),
    .route_lane_set(route_lane_set[1]),
    .route_bank_set(route_bank_set[1]),
    .route_last    (route_last[1]),
    .route_load    (route_load[1]),
    .fwd_lane_valid(fwd_lane_valid[1]),
    .fwd_lane_write(fwd_lane_write[1]),
    .fwd_lane_word (fwd_lane_word[1]),
    .fwd_lane_data (fwd_lane_data[1]),
    .fwd_bank_valid(fwd_bank_valid[1]),
    .fwd_bank_write(fwd_bank_write[1]),
    .fwd_bank_word (fwd_bank_word[1]),
    .fwd_bank_data (fwd_bank_data[1]),
    .ret_bank_valid(ret_bank_valid[1]),
    .ret_bank_data (ret_bank_data[1]),
    .ret_lane_valid(ret_lane_valid[1]),
    .ret_lane_data (ret_lane_data[1]),
    .lane_valid    (lane_valid[1]),
    .lane_data     (lane_data[1]),
    .lane_fault    (lane_fault[1])
  );

  vlsu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id      (2'd2),
    .spine_valid   (spine_valid[2]),
    .spine_opcode  (spine_opcode[2]),
    .spine_base    (spine_base[2]),
    .spine_stride  (spine_stride[2]),
    .spine_index   (spine_index[2]),
    .spine_wdata   (spine_wdata[2]),
    .spine_mask    (spine_mask[2]),
    .bank_num      (bank_num[2]),
    .bank_perf     (bank_perf[2]),
    .route_launch  (route_launch[2]),
    .route_lane_set(route_lane_set[2]),
    .route_bank_set(route_bank_set[2]),
    .route_last    (route_last[2]),
    .route_load    (route_load[2]),
    .fwd_lane_valid(fwd_lane_valid[2]),
    .fwd_lane_write(fwd_lane_write[2]),
    .fwd_lane_word (fwd_lane_word[2]),
    .fwd_lane_data (fwd_lane_data[2]),
    .fwd_bank_valid(fwd_bank_valid[2]),
    .fwd_bank_write(fwd_bank_write[2]),
    .fwd_bank_word (fwd_bank_word[2]),
    .fwd_bank_data (fwd_bank_data[2]),
    .ret_bank_valid(ret_bank_valid[2]),
    .ret_bank_data (ret_bank_data[2]),
    .ret_lane_valid(ret_lane_valid[2]),
    .ret_lane_data (ret_lane_data[2]),
    .lane_valid    (lane_valid[2]),
    .lane_data     (lane_data[2]),
    .lane_fault    (lane_fault[2])
  );

  vlsu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id      (2'd3),
    .spine_valid   (spine_valid[3]),
    .spine_opcode  (spine_opcode[3]),
    .spine_base    (spine_base[3]),
    .spine_stride  (spine_stride[3]),
    .spine_index   (spine_index[3]),
    .spine_wdata   (spine_wdata[3]),
    .spine_mask    (spine_mask[3]),
    .bank_num      (bank_num[3]),
    .bank_perf     (bank_perf[3]),
    .route_launch  (route_launch[3]),
    .route_lane_set(route_lane_set[3]),
    .route_bank_set(route_bank_set[3]),
    .route_last    (route_last[3]),
    .route_load    (route_load[3]),
    .fwd_lane_valid(fwd_lane_valid[3]),
    .fwd_lane_write(fwd_lane_write[3]),
    .fwd_lane_word (fwd_lane_word[3]),
    .fwd_lane_data (fwd_lane_data[3]),
    .fwd_bank_valid(fwd_bank_valid[3]),
    .fwd_bank_write(fwd_bank_write[3]),
    .fwd_bank_word (fwd_bank_word[3]),
    .fwd_bank_data (fwd_bank_data[3]),
    .ret_bank_valid(ret_bank_valid[3]),
    .ret_bank_data (ret_bank_data[3]),
    .ret_lane_valid(ret_lane_valid[3]),
    .ret_lane_data (ret_lane_data[3]),
    .lane_valid    (lane_valid[3]),
    .lane_data     (lane_data[3]),
    .lane_fault    (lane_fault[3])
  );

  // ==========================================================================
  // Center
  // ==========================================================================

  vlsu_center u_center (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*SLICE_CHAINS +: CENTER_CHAINS]),
    .scan_out      (scan_out[4*SLICE_CHAINS +: CENTER_CHAINS]),
    .grant_lanes   (grant_lanes),
    .grant_bank    (grant_bank),
    .grant_last    (grant_last),
    .grant_load    (grant_load),
    .route_launch  (route_launch),
    .route_lane_set(route_lane_set),
    .route_bank_set(route_bank_set),
    .route_last    (route_last),
    .route_load    (route_load),
    .fwd_lane_valid(fwd_lane_valid),
    .fwd_lane_write(fwd_lane_write),
    .fwd_lane_word (fwd_lane_word),
    .fwd_lane_data (fwd_lane_data),
    .fwd_bank_valid(fwd_bank_valid),
    .fwd_bank_write(fwd_bank_write),
    .fwd_bank_word (fwd_bank_word),
    .fwd_bank_data (fwd_bank_data),
    .ret_bank_valid(ret_bank_valid),
    .ret_bank_data (ret_bank_data),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data (ret_lane_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for the reset pin as well as the stage reset, because
  // flip-flops hold arbitrary values before the first reset reaches them.

  // The credit is released at the edge at which route_last advances the
  // lane queue heads, so a lane queue never takes a write while full.
  credit_at_advance : assert property (@(posedge clk) disable iff (!rst_n || !stage_rst_n)
    route_last == {4{credit_release}});

  lanes_together : assert property (@(posedge clk) disable iff (!rst_n || !stage_rst_n)
    lane_valid == '0 || lane_valid == '1);

  idle_lanes_zero : assert property (@(posedge clk) disable iff (!rst_n || !stage_rst_n)
    lane_valid == '0 |-> lane_data == '0 && lane_fault == '0);

endmodule
