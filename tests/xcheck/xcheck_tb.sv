// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // Shortest rst_n low time, in rising edges
  localparam int RESET_EDGES = 6;
  localparam int CYCLES      = 50;
  localparam int SIGNALS     = 32;

  logic  clk      = 1'b0;
  logic  rst_n    = 1'b0;

  string names          [SIGNALS];
  int    first_unknown  [SIGNALS];
  int    last_unknown   [SIGNALS];
  int    unknown_cycles [SIGNALS];
  int    used     = 0;
  int    cycle    = 0;
  int    failures = 0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Level under test, idle inputs
  // --------------------------------------------------------------------------

`ifdef LEVEL_SLICE
  logic [3:0] bank_perf;
  logic [3:0] fwd_lane_valid;
  logic [3:0] fwd_lane_write;
  logic [3:0] ret_bank_valid;
  logic       lane_valid;

  vlsu_slice u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (18'b0),
    .scan_out      (),
    .slice_id      (2'd0),
    .spine_valid   (1'b0),
    .spine_opcode  (3'b0),
    .spine_base    (32'b0),
    .spine_stride  (32'b0),
    .spine_index   (64'b0),
    .spine_wdata   (128'b0),
    .spine_mask    (4'b0),
    .bank_num      (),
    .bank_perf     (bank_perf),
    .route_launch  (4'b0),
    .route_lane_set(4'b0),
    .route_bank_set(4'b0),
    .route_last    (1'b0),
    .route_load    (1'b0),
    .fwd_lane_valid(fwd_lane_valid),
    .fwd_lane_write(fwd_lane_write),
    .fwd_lane_word (),
    .fwd_lane_data (),
    .fwd_bank_valid(4'b0),
    .fwd_bank_write(4'b0),
    .fwd_bank_word (36'b0),
    .fwd_bank_data (128'b0),
    .ret_bank_valid(ret_bank_valid),
    .ret_bank_data (),
    .ret_lane_valid(4'b0),
    .ret_lane_data (128'b0),
    .lane_valid    (lane_valid),
    .lane_data     (),
    .lane_fault    ()
  );

  task automatic check_all();
    check(0, "bank_perf", bank_perf);
    check(1, "fwd_lane_valid", fwd_lane_valid);
    check(2, "fwd_lane_write", fwd_lane_write);
    check(3, "ret_bank_valid", ret_bank_valid);
    check(4, "lane_valid", lane_valid);
  endtask
`endif

`ifdef LEVEL_CENTER
  logic [15:0] route_launch;
  logic [3:0]  route_last;
  logic [3:0]  route_load;
  logic [15:0] fwd_bank_valid;
  logic [15:0] fwd_bank_write;
  logic [15:0] ret_lane_valid;

  vlsu_center u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (),
    .grant_lanes   (16'b0),
    .grant_bank    (64'b0),
    .grant_last    (1'b0),
    .grant_load    (1'b0),
    .route_launch  (route_launch),
    .route_lane_set(),
    .route_bank_set(),
    .route_last    (route_last),
    .route_load    (route_load),
    .fwd_lane_valid(16'b0),
    .fwd_lane_write(16'b0),
    .fwd_lane_word (144'b0),
    .fwd_lane_data (512'b0),
    .fwd_bank_valid(fwd_bank_valid),
    .fwd_bank_write(fwd_bank_write),
    .fwd_bank_word (),
    .fwd_bank_data (),
    .ret_bank_valid(16'b0),
    .ret_bank_data (512'b0),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data ()
  );

  task automatic check_all();
    check(0, "route_launch", route_launch);
    check(1, "route_last", route_last);
    check(2, "route_load", route_load);
    check(3, "fwd_bank_valid", fwd_bank_valid);
    check(4, "fwd_bank_write", fwd_bank_write);
    check(5, "ret_lane_valid", ret_lane_valid);
  endtask
`endif

`ifdef LEVEL_TOP
  logic         req_ready;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [15:0]  rsp_fault;

  vlsu u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (1'b0),
    .req_ready (req_ready),
    .req_opcode(3'b0),
    .req_base  (32'b0),
    .req_stride(32'b0),
    .req_index (256'b0),
    .req_wdata (512'b0),
    .req_mask  (16'b0),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_fault (rsp_fault),
    .scan_en   (1'b0),
    .scan_in   (104'b0),
    .scan_out  ()
  );

  // Partition outputs are checked where they leave each hard block
  task automatic check_all();
    check(0, "req_ready", req_ready);
    check(1, "rsp_valid", rsp_valid);
    check(2, "rsp_fault", rsp_fault);
    check(3, "rsp_data", rsp_data);
    check(4, "u_center.route_launch", u_dut.u_center.route_launch);
    check(5, "u_center.route_last", u_dut.u_center.route_last);
    check(6, "u_center.route_load", u_dut.u_center.route_load);
    check(7, "u_center.fwd_bank_valid", u_dut.u_center.fwd_bank_valid);
    check(8, "u_center.fwd_bank_write", u_dut.u_center.fwd_bank_write);
    check(9, "u_center.ret_lane_valid", u_dut.u_center.ret_lane_valid);
    check(10, "u_slice0.bank_perf", u_dut.u_slice0.bank_perf);
    check(11, "u_slice0.fwd_lane_valid", u_dut.u_slice0.fwd_lane_valid);
    check(12, "u_slice0.fwd_lane_write", u_dut.u_slice0.fwd_lane_write);
    check(13, "u_slice0.ret_bank_valid", u_dut.u_slice0.ret_bank_valid);
    check(14, "u_slice0.lane_valid", u_dut.u_slice0.lane_valid);
    check(15, "u_slice1.bank_perf", u_dut.u_slice1.bank_perf);
    check(16, "u_slice1.fwd_lane_valid", u_dut.u_slice1.fwd_lane_valid);
    check(17, "u_slice1.fwd_lane_write", u_dut.u_slice1.fwd_lane_write);
    check(18, "u_slice1.ret_bank_valid", u_dut.u_slice1.ret_bank_valid);
    check(19, "u_slice1.lane_valid", u_dut.u_slice1.lane_valid);
    check(20, "u_slice2.bank_perf", u_dut.u_slice2.bank_perf);
    check(21, "u_slice2.fwd_lane_valid", u_dut.u_slice2.fwd_lane_valid);
    check(22, "u_slice2.fwd_lane_write", u_dut.u_slice2.fwd_lane_write);
    check(23, "u_slice2.ret_bank_valid", u_dut.u_slice2.ret_bank_valid);
    check(24, "u_slice2.lane_valid", u_dut.u_slice2.lane_valid);
    check(25, "u_slice3.bank_perf", u_dut.u_slice3.bank_perf);
    check(26, "u_slice3.fwd_lane_valid", u_dut.u_slice3.fwd_lane_valid);
    check(27, "u_slice3.fwd_lane_write", u_dut.u_slice3.fwd_lane_write);
    check(28, "u_slice3.ret_bank_valid", u_dut.u_slice3.ret_bank_valid);
    check(29, "u_slice3.lane_valid", u_dut.u_slice3.lane_valid);
  endtask
`endif

`ifdef LEVEL_CASE
  logic valid_out;
  logic ready_out;

  xcheck_case u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid_out(valid_out),
    .ready_out(ready_out)
  );

  task automatic check_all();
    check(0, "valid_out", valid_out);
    check(1, "ready_out", ready_out);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  task automatic check(input int id, input string name, input logic [511:0] value);
    if (id >= used) begin
      used = id + 1;
    end
    names[id] = name;
    if ((^value) === 1'bx) begin
      if (first_unknown[id] < 0) begin
        first_unknown[id] = cycle;
        failures++;
      end
      last_unknown[id] = cycle;
      unknown_cycles[id]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int id = 0; id < SIGNALS; id++) begin
      first_unknown[id]  = -1;
      last_unknown[id]   = -1;
      unknown_cycles[id] = 0;
    end

    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      check_all();
      @(negedge clk);
    end

    for (int id = 0; id < used; id++) begin
      if (first_unknown[id] < 0) begin
        $display("xcheck %-26s known       PASS", names[id]);
      end else begin
        $display("xcheck %-26s unknown in %0d cycles from %0d to %0d  FAIL", names[id], unknown_cycles[id], first_unknown[id], last_unknown[id]);
      end
    end
    if (failures == 0) begin
      $display("PASS xcheck, %0d outputs known for %0d cycles after reset", used, CYCLES);
    end else begin
      $display("FAIL xcheck, %0d outputs unknown", failures);
    end
    $finish;
  end

endmodule
