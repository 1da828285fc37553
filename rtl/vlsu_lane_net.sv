// ============================================================================
// vlsu_lane_net.sv : network stages 0 and 1 with their return
// ============================================================================

module vlsu_lane_net (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   route_launch,
  input  logic [3:0]   route_lane_set,
  input  logic         head_store,
  input  logic [35:0]  head_word,
  input  logic [127:0] head_data,

  output logic [3:0]   fwd_lane_valid,
  output logic [3:0]   fwd_lane_write,
  output logic [35:0]  fwd_lane_word,
  output logic [127:0] fwd_lane_data,

  input  logic [3:0]   ret_lane_valid,
  input  logic [127:0] ret_lane_data,

  output logic [3:0]   return_valid,
  output logic [127:0] return_data
);

  // Switch settings in route_lane_set
  localparam int A0 = 0;
  localparam int A1 = 1;
  localparam int BU = 2;
  localparam int BL = 3;

  // ==========================================================================
  // Cycle 11: stages 0 and 1
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [8:0]  word;
    logic [31:0] data;
  } element_t;

  element_t [3:0]   lane;
  element_t         a0_out0;
  element_t         a0_out1;
  element_t         a1_out0;
  element_t         a1_out1;
  element_t [3:0]   port;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane[j].valid = route_launch[j];
    assign lane[j].write = route_launch[j] & head_store;
    assign lane[j].word  = head_word[9*j +: 9];
    assign lane[j].data  = head_data[32*j +: 32];
  end

  vlsu_switch #(.WIDTH($bits(element_t))) u_a0 (
    .swap(route_lane_set[A0]),
    .in0 (lane[0]),
    .in1 (lane[1]),
    .out0(a0_out0),
    .out1(a0_out1)
  );

  vlsu_switch #(.WIDTH($bits(element_t))) u_a1 (
    .swap(route_lane_set[A1]),
    .in0 (lane[2]),
    .in1 (lane[3]),
    .out0(a1_out0),
    .out1(a1_out1)
  );

  vlsu_switch #(.WIDTH($bits(element_t))) u_bu (
    .swap(route_lane_set[BU]),
    .in0 (a0_out0),
    .in1 (a1_out0),
    .out0(port[0]),
    .out1(port[1])
  );

  vlsu_switch #(.WIDTH($bits(element_t))) u_bl (
    .swap(route_lane_set[BL]),
    .in0 (a0_out1),
    .in1 (a1_out1),
    .out0(port[2]),
    .out1(port[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_lane_valid <= '0;
      fwd_lane_write <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        fwd_lane_valid[q] <= port[q].valid;
        fwd_lane_write[q] <= port[q].write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      fwd_lane_word[9*q +: 9]   <= port[q].word;
      fwd_lane_data[32*q +: 32] <= port[q].data;
    end
  end

  // ==========================================================================
  // Settings delay, five registers
  // ==========================================================================

  logic [3:0] lane_set_delay [5];

  // Held straight in reset, so that no unknown setting steers a valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        lane_set_delay[stage] <= '0;
      end
    end else begin
      lane_set_delay[0] <= route_lane_set;
      for (int stage = 1; stage < 5; stage++) begin
        lane_set_delay[stage] <= lane_set_delay[stage-1];
      end
    end
  end

  // ==========================================================================
  // Cycle 16: return stages 1 and 0
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } reply_t;

  logic [3:0]       return_set;
  reply_t [3:0]     reply;
  reply_t           bu_in0;
  reply_t           bu_in1;
  reply_t           bl_in0;
  reply_t           bl_in1;
  reply_t [3:0]     lane_reply;

  assign return_set = lane_set_delay[4];

  for (genvar q = 0; q < 4; q++) begin : g_reply
    assign reply[q].valid = ret_lane_valid[q];
    assign reply[q].data  = ret_lane_data[32*q +: 32];
  end

  vlsu_switch #(.WIDTH($bits(reply_t))) u_bu_return (
    .swap(return_set[BU]),
    .in0 (reply[0]),
    .in1 (reply[1]),
    .out0(bu_in0),
    .out1(bu_in1)
  );

  vlsu_switch #(.WIDTH($bits(reply_t))) u_bl_return (
    .swap(return_set[BL]),
    .in0 (reply[2]),
    .in1 (reply[3]),
    .out0(bl_in0),
    .out1(bl_in1)
  );

  vlsu_switch #(.WIDTH($bits(reply_t))) u_a0_return (
    .swap(return_set[A0]),
    .in0 (bu_in0),
    .in1 (bl_in0),
    .out0(lane_reply[0]),
    .out1(lane_reply[1])
  );

  vlsu_switch #(.WIDTH($bits(reply_t))) u_a1_return (
    .swap(return_set[A1]),
    .in0 (bu_in1),
    .in1 (bl_in1),
    .out0(lane_reply[2]),
    .out1(lane_reply[3])
  );

  for (genvar j = 0; j < 4; j++) begin : g_return
    assign return_valid[j]         = lane_reply[j].valid;
    assign return_data[32*j +: 32] = lane_reply[j].data;
  end

endmodule
