// ============================================================================
// vlsu_bank_net.sv : network stages 5 and 6 with their return
// ============================================================================

module vlsu_bank_net (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   route_bank_set,

  input  logic [3:0]   fwd_bank_valid,
  input  logic [3:0]   fwd_bank_write,
  input  logic [35:0]  fwd_bank_word,
  input  logic [127:0] fwd_bank_data,

  output logic [3:0]   bank_valid,
  output logic [3:0]   bank_write,
  output logic [35:0]  bank_word,
  output logic [127:0] bank_data,

  input  logic [3:0]   read_valid,
  input  logic [127:0] read_data,

  output logic [3:0]   ret_bank_valid,
  output logic [127:0] ret_bank_data
);

  // Switch settings in route_bank_set
  localparam int FU = 0;
  localparam int FL = 1;
  localparam int G0 = 2;
  localparam int G1 = 3;

  // ==========================================================================
  // Settings delay, two and three registers
  // ==========================================================================

  logic [3:0] bank_set_delay [3];

  // Held straight in reset, so that no unknown setting steers a valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_set_delay[0] <= '0;
      bank_set_delay[1] <= '0;
      bank_set_delay[2] <= '0;
    end else begin
      bank_set_delay[0] <= route_bank_set;
      bank_set_delay[1] <= bank_set_delay[0];
      bank_set_delay[2] <= bank_set_delay[1];
    end
  end

  // ==========================================================================
  // Cycle 13: stages 5 and 6 into the SRAM pins
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [8:0]  word;
    logic [31:0] data;
  } element_t;

  logic [3:0]       forward_set;
  element_t [3:0]   port;
  element_t         fu_out0;
  element_t         fu_out1;
  element_t         fl_out0;
  element_t         fl_out1;
  element_t [3:0]   bank;

  assign forward_set = bank_set_delay[1];

  for (genvar q = 0; q < 4; q++) begin : g_port
    assign port[q].valid = fwd_bank_valid[q];
    assign port[q].write = fwd_bank_write[q];
    assign port[q].word  = fwd_bank_word[9*q +: 9];
    assign port[q].data  = fwd_bank_data[32*q +: 32];
  end

  vlsu_switch #(.WIDTH($bits(element_t))) u_fu (
    .swap(forward_set[FU]),
    .in0 (port[0]),
    .in1 (port[1]),
    .out0(fu_out0),
    .out1(fu_out1)
  );

  vlsu_switch #(.WIDTH($bits(element_t))) u_fl (
    .swap(forward_set[FL]),
    .in0 (port[2]),
    .in1 (port[3]),
    .out0(fl_out0),
    .out1(fl_out1)
  );

  vlsu_switch #(.WIDTH($bits(element_t))) u_g0 (
    .swap(forward_set[G0]),
    .in0 (fu_out0),
    .in1 (fl_out0),
    .out0(bank[0]),
    .out1(bank[1])
  );

  vlsu_switch #(.WIDTH($bits(element_t))) u_g1 (
    .swap(forward_set[G1]),
    .in0 (fu_out1),
    .in1 (fl_out1),
    .out0(bank[2]),
    .out1(bank[3])
  );

  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign bank_valid[j]         = bank[j].valid;
    assign bank_write[j]         = bank[j].write;
    assign bank_word[9*j +: 9]   = bank[j].word;
    assign bank_data[32*j +: 32] = bank[j].data;
  end

  // ==========================================================================
  // Cycle 14: return stages 6 and 5
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } reply_t;

  logic [3:0]       return_set;
  reply_t [3:0]     bank_reply;
  reply_t           g0_in0;
  reply_t           g0_in1;
  reply_t           g1_in0;
  reply_t           g1_in1;
  reply_t [3:0]     port_reply;

  assign return_set = bank_set_delay[2];

  for (genvar j = 0; j < 4; j++) begin : g_reply
    assign bank_reply[j].valid = read_valid[j];
    assign bank_reply[j].data  = read_data[32*j +: 32];
  end

  vlsu_switch #(.WIDTH($bits(reply_t))) u_g0_return (
    .swap(return_set[G0]),
    .in0 (bank_reply[0]),
    .in1 (bank_reply[1]),
    .out0(g0_in0),
    .out1(g0_in1)
  );

  vlsu_switch #(.WIDTH($bits(reply_t))) u_g1_return (
    .swap(return_set[G1]),
    .in0 (bank_reply[2]),
    .in1 (bank_reply[3]),
    .out0(g1_in0),
    .out1(g1_in1)
  );

  vlsu_switch #(.WIDTH($bits(reply_t))) u_fu_return (
    .swap(return_set[FU]),
    .in0 (g0_in0),
    .in1 (g1_in0),
    .out0(port_reply[0]),
    .out1(port_reply[1])
  );

  vlsu_switch #(.WIDTH($bits(reply_t))) u_fl_return (
    .swap(return_set[FL]),
    .in0 (g0_in1),
    .in1 (g1_in1),
    .out0(port_reply[2]),
    .out1(port_reply[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_bank_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        ret_bank_valid[q] <= port_reply[q].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      ret_bank_data[32*q +: 32] <= port_reply[q].data;
    end
  end

endmodule
