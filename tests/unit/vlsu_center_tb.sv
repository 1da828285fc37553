// ============================================================================
// vlsu_center_tb.sv : center unit testbench with slice stage models
// ============================================================================

module vlsu_center_tb;

  localparam int GRANTS = 12000;
  localparam int DEPTH  = 12;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n;
  logic [15:0]  grant_lanes = 16'h0000;
  logic [63:0]  grant_bank;
  logic         grant_last;
  logic         grant_load;
  logic [15:0]  route_launch;
  logic [15:0]  route_lane_set;
  logic [15:0]  route_bank_set;
  logic [3:0]   route_last;
  logic [3:0]   route_load;
  logic [15:0]  fwd_lane_valid;
  logic [15:0]  fwd_lane_write;
  logic [143:0] fwd_lane_word;
  logic [511:0] fwd_lane_data;
  logic [15:0]  fwd_bank_valid;
  logic [15:0]  fwd_bank_write;
  logic [143:0] fwd_bank_word;
  logic [511:0] fwd_bank_data;
  logic [15:0]  ret_bank_valid;
  logic [511:0] ret_bank_data;
  logic [15:0]  ret_lane_valid;
  logic [511:0] ret_lane_data;
  logic [15:0]  scan_out;

  vlsu_center dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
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
  // Grant schedule
  // ==========================================================================

  logic [15:0] plan_lanes [GRANTS];
  logic [63:0] plan_bank  [GRANTS];
  logic        plan_last  [GRANTS];
  logic        plan_load  [GRANTS];
  int          plan_count;

  int full_grants    = 0;
  int partial_grants = 0;
  int empty_grants   = 0;

  function automatic logic [31:0] mix(int a, int b, int salt);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(salt) * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x ^ (x >> 13);
  endfunction

  // Banks of lanes outside the grant are random and may repeat granted ones
  task automatic add_grant(logic [15:0] lanes, logic [15:0][3:0] bank, logic last, logic load);
    logic [63:0] field;
    for (int i = 0; i < 16; i++)
      field[4*i +: 4] = lanes[i] ? bank[i] : 4'($urandom_range(0, 15));
    plan_lanes[plan_count] = lanes;
    plan_bank[plan_count]  = field;
    plan_last[plan_count]  = last;
    plan_load[plan_count]  = load;
    plan_count++;
    if (lanes == 16'hFFFF)
      full_grants++;
    else if (lanes == 16'h0000)
      empty_grants++;
    else
      partial_grants++;
  endtask

  task automatic add_idle();
    add_grant(16'h0000, '0, 1'b0, 1'b0);
    empty_grants--;
  endtask

  function automatic logic [15:0][3:0] shuffled();
    logic [15:0][3:0] bank;
    int j;
    logic [3:0] swap;
    for (int i = 0; i < 16; i++)
      bank[i] = 4'(i);
    for (int i = 15; i > 0; i--) begin
      j       = $urandom_range(0, i);
      swap    = bank[i];
      bank[i] = bank[j];
      bank[j] = swap;
    end
    return bank;
  endfunction

  task automatic build_plan();
    logic [15:0][3:0] bank;
    logic [15:0]      lanes;
    int               density;

    plan_count = 0;

    // Idle, empty grants and the longest loop
    for (int n = 0; n < 3; n++)
      add_idle();
    add_grant(16'h0000, '0, 1'b1, 1'b1);
    add_grant(16'h0000, '0, 1'b1, 1'b0);
    for (int load = 0; load < 2; load++) begin
      for (int i = 0; i < 16; i++)
        bank[i] = 4'(i + 1);
      add_grant(16'hFFFF, bank, 1'b1, 1'(load));
    end

    // Rotations, reflections and bit permutations
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++)
        bank[i] = 4'(i + k);
      add_grant(16'hFFFF, bank, 1'b1, 1'b1);
      for (int i = 0; i < 16; i++)
        bank[i] = 4'(i) ^ 4'(k);
      add_grant(16'hFFFF, bank, 1'b0, 1'b1);
      for (int i = 0; i < 16; i++)
        bank[i] = 4'(k - i);
      add_grant(16'hFFFF, bank, 1'b1, 1'b0);
      for (int i = 0; i < 16; i++)
        bank[i] = 4'(i * (2 * k + 1));
      add_grant(16'hFFFF, bank, 1'b1, 1'b1);
    end
    for (int i = 0; i < 16; i++)
      bank[i] = {i[0], i[1], i[2], i[3]};
    add_grant(16'hFFFF, bank, 1'b1, 1'b1);

    // Longest loop with lanes removed
    for (int n = 0; n < 64; n++) begin
      for (int i = 0; i < 16; i++)
        bank[i] = 4'(i + 1);
      add_grant(16'($urandom()), bank, 1'($urandom()), 1'b1);
    end

    // Random permutations, full and partial, with idle cycles between
    while (plan_count < GRANTS - 16) begin
      bank = shuffled();
      density = $urandom_range(0, 3);
      case (density)
        0:       lanes = 16'hFFFF;
        1:       lanes = 16'($urandom()) & 16'($urandom());
        2:       lanes = 16'($urandom()) | 16'($urandom());
        default: lanes = 16'($urandom());
      endcase
      if ($urandom_range(0, 63) == 0)
        lanes = 16'h0000;
      if ($urandom_range(0, 31) == 0)
        add_idle();
      add_grant(lanes, bank, 1'($urandom()), 1'($urandom()));
    end
  endtask

  // ==========================================================================
  // Grant register (edge 5) and grant history
  // ==========================================================================

  // history[k] is the grant that entered grant_ k edges before the last one,
  // or -1 for an idle cycle.
  int history [DEPTH] = '{default: -1};
  int next_grant      = 0;
  bit running         = 1'b0;
  bit checking        = 1'b0;
  bit flood           = 1'b0;

  always @(posedge clk) begin
    if (flood) begin
      grant_lanes <= 16'hFFFF;
      grant_bank  <= 64'($urandom()) << 32 | 64'($urandom());
      grant_last  <= 1'b1;
      grant_load  <= 1'b1;
      history[0]  <= -1;
    end else if (running && next_grant < plan_count) begin
      grant_lanes <= plan_lanes[next_grant];
      grant_bank  <= plan_bank[next_grant];
      grant_last  <= plan_last[next_grant];
      grant_load  <= plan_load[next_grant];
      history[0]  <= next_grant;
      next_grant  <= next_grant + 1;
    end else begin
      grant_lanes <= 16'h0000;
      grant_bank  <= 64'($urandom()) << 32 | 64'($urandom());
      grant_last  <= 1'b0;
      grant_load  <= 1'b0;
      history[0]  <= -1;
    end
    for (int k = 1; k < DEPTH; k++)
      history[k] <= history[k - 1];

    // A reset drops every grant in flight
    if (!rst_n)
      for (int k = 0; k < DEPTH; k++)
        history[k] <= -1;
  end

  function automatic logic granted(int id, int lane);
    if (id < 0)
      return 1'b0;
    return plan_lanes[id][lane];
  endfunction

  function automatic logic [3:0] bank_of(int id, int lane);
    return plan_bank[id][4*lane +: 4];
  endfunction

  function automatic logic is_load(int id);
    return id >= 0 && plan_load[id];
  endfunction

  // Forward element {valid, write, word, data}
  function automatic logic [42:0] element(int id, int lane);
    logic [31:0] tag;
    tag = mix(id, lane, 1);
    return {1'b1, ~plan_load[id], tag[8:0], mix(id, lane, 2)};
  endfunction

  function automatic logic [31:0] read_data(int id, int bank);
    return mix(id, bank, 3);
  endfunction

  // ==========================================================================
  // Reference routing
  // ==========================================================================

  // The k-th idle lane takes the k-th free bank
  function automatic void completed(int id, output int bank[16]);
    logic [15:0] used;
    int          next;
    used = '0;
    for (int i = 0; i < 16; i++)
      if (granted(id, i))
        used[bank_of(id, i)] = 1'b1;
    next = 0;
    for (int i = 0; i < 16; i++) begin
      if (granted(id, i))
        bank[i] = int'(bank_of(id, i));
      else begin
        while (used[next])
          next++;
        bank[i] = next;
        next++;
      end
    end
  endfunction

  // One looping level by a serial walk, the lowest port of a loop on top
  function automatic void split(int ports, int target[16], output logic [7:0] in_swap,
                                output logic [7:0] out_swap, output int upper[16], output int lower[16]);
    int source[16];
    int colour[16];
    int here;
    int partner;
    int next;
    for (int p = 0; p < ports; p++) begin
      source[target[p]] = p;
      colour[p] = -1;
    end
    for (int p = 0; p < ports; p++)
      if (colour[p] < 0) begin
        here = p;
        colour[here] = 0;
        forever begin
          partner = here ^ 1;
          colour[partner] = 1;
          next = source[target[partner] ^ 1];
          if (colour[next] >= 0)
            break;
          colour[next] = 0;
          here = next;
        end
      end
    in_swap  = '0;
    out_swap = '0;
    for (int k = 0; k < ports / 2; k++) begin
      in_swap[k]  = colour[2*k] == 1;
      out_swap[k] = colour[source[2*k]] == 1;
      upper[k]    = target[2*k + colour[2*k]] >> 1;
      lower[k]    = target[2*k + 1 - colour[2*k]] >> 1;
    end
  endfunction

  typedef struct packed {
    logic [15:0]     lane_set;
    logic [15:0]     bank_set;
    logic [3:0][1:0] first;
    logic [3:0][1:0] middle;
    logic [3:0][1:0] last;
  } settings_t;

  function automatic settings_t reference(int id);
    settings_t  result;
    int         bank[16];
    int         half[2][16];
    int         quarter[4][16];
    int         pair[16];
    int         unused[16];
    logic [7:0] lane_swap;
    logic [7:0] bank_swap;
    logic [7:0] in_swap;
    logic [7:0] out_swap;
    completed(id, bank);
    split(16, bank, lane_swap, bank_swap, half[0], half[1]);
    for (int s = 0; s < 4; s++) begin
      result.lane_set[4*s]     = lane_swap[2*s];
      result.lane_set[4*s + 1] = lane_swap[2*s + 1];
      result.bank_set[4*s + 2] = bank_swap[2*s];
      result.bank_set[4*s + 3] = bank_swap[2*s + 1];
    end
    for (int h = 0; h < 2; h++) begin
      split(8, half[h], in_swap, out_swap, quarter[2*h], quarter[2*h + 1]);
      for (int s = 0; s < 4; s++) begin
        result.lane_set[4*s + 2 + h] = in_swap[s];
        result.bank_set[4*s + h]     = out_swap[s];
      end
    end
    for (int q = 0; q < 4; q++) begin
      split(4, quarter[q], in_swap, out_swap, pair, unused);
      result.first[q]     = in_swap[1:0];
      result.last[q]      = out_swap[1:0];
      result.middle[q][0] = pair[0] == 1;
      result.middle[q][1] = unused[0] == 1;
    end
    return result;
  endfunction

  // Tag of an element that is not launched, valid clear
  function automatic logic [42:0] idle_element(int id, int lane);
    logic [31:0] tag;
    tag = mix(id, lane, 4);
    return {1'b0, tag[9:0], mix(id, lane, 5)};
  endfunction

  // ==========================================================================
  // Slice models
  // ==========================================================================

  function automatic void switch2(logic swap, logic [42:0] in0, logic [42:0] in1,
                                  output logic [42:0] out0, output logic [42:0] out1);
    out0 = swap ? in1 : in0;
    out1 = swap ? in0 : in1;
  endfunction

  // Settings delayed after route_, entry k is k registers late
  logic [15:0] lane_set_delay [1:5];
  logic [15:0] bank_set_delay [1:5];

  always @(posedge clk) begin
    lane_set_delay[1] <= route_lane_set;
    bank_set_delay[1] <= route_bank_set;
    for (int k = 2; k <= 5; k++) begin
      lane_set_delay[k] <= lane_set_delay[k - 1];
      bank_set_delay[k] <= bank_set_delay[k - 1];
    end
  end

  int errors         = 0;
  int lanes_sent     = 0;
  int lanes_returned = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, what);
  endtask

  // Edge 11: queue read under the launch mask, stages 0 and 1
  always @(posedge clk) begin
    logic [3:0][42:0] lane_element;
    logic [42:0]      a0_out0, a0_out1, a1_out0, a1_out1;
    logic [3:0][42:0] port;
    settings_t        expected_set;
    int               id;

    id = history[5];
    if (checking) begin
      for (int i = 0; i < 16; i++)
        if (route_launch[i] !== granted(id, i))
          fail($sformatf("grant %0d: route_launch lane %0d", id, i));
      if (route_last !== {4{id >= 0 && plan_last[id]}})
        fail($sformatf("grant %0d: route_last %b", id, route_last));
      if (route_load !== {4{is_load(id)}})
        fail($sformatf("grant %0d: route_load %b", id, route_load));
      expected_set = reference(id);
      if (id >= 0 && (route_lane_set !== expected_set.lane_set || route_bank_set !== expected_set.bank_set))
        fail($sformatf("grant %0d: route sets %h %h, expected %h %h", id, route_lane_set,
                       route_bank_set, expected_set.lane_set, expected_set.bank_set));
    end

    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        lane_element[j] = idle_element(id, 4*s + j);
        if (route_launch[4*s + j] && id >= 0)
          lane_element[j] = element(id, 4*s + j);
        if (flood)
          lane_element[j][42] = 1'b1;
      end
      switch2(route_lane_set[4*s],     lane_element[0], lane_element[1], a0_out0, a0_out1);
      switch2(route_lane_set[4*s + 1], lane_element[2], lane_element[3], a1_out0, a1_out1);
      switch2(route_lane_set[4*s + 2], a0_out0, a1_out0, port[0], port[1]);
      switch2(route_lane_set[4*s + 3], a0_out1, a1_out1, port[2], port[3]);
      for (int q = 0; q < 4; q++) begin
        fwd_lane_valid[4*s + q]             <= port[q][42];
        fwd_lane_write[4*s + q]             <= port[q][41];
        fwd_lane_word[9*(4*s + q) +: 9]     <= port[q][40:32];
        fwd_lane_data[32*(4*s + q) +: 32]   <= port[q][31:0];
      end
    end
  end

  // Edge 12: middle settings inside the center. The unit run reads them
  // from inside the design, which the sign-off bench rules forbid, so that
  // run alone defines CENTER_INTERNAL_CHECKS.
`ifdef CENTER_INTERNAL_CHECKS
  always @(posedge clk) begin
    settings_t expected_set;
    int        id;

    id = history[6];
    if (checking && id >= 0) begin
      expected_set = reference(id);
      for (int q = 0; q < 4; q++)
        if (dut.first_swap[q][0] !== expected_set.first[q] ||
            dut.middle_swap[q][0] !== expected_set.middle[q] ||
            dut.last_swap[q][0] !== expected_set.last[q])
          fail($sformatf("grant %0d: middle %0d settings", id, q));
    end
  end
`endif

  // Edge 13: stages 5 and 6 reach the banks, reads are captured
  logic [15:0] read_valid;

  always @(posedge clk) begin
    logic [3:0][42:0] port;
    logic [42:0]      fu_out0, fu_out1, fl_out0, fl_out1;
    logic [15:0][42:0] bank_element;
    logic [42:0]      expected;
    int               full[16];
    int               id;

    id = history[7];
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 4; q++)
        port[q] = {fwd_bank_valid[4*s + q], fwd_bank_write[4*s + q],
                   fwd_bank_word[9*(4*s + q) +: 9], fwd_bank_data[32*(4*s + q) +: 32]};
      switch2(bank_set_delay[2][4*s],     port[0], port[1], fu_out0, fu_out1);
      switch2(bank_set_delay[2][4*s + 1], port[2], port[3], fl_out0, fl_out1);
      switch2(bank_set_delay[2][4*s + 2], fu_out0, fl_out0, bank_element[4*s],     bank_element[4*s + 1]);
      switch2(bank_set_delay[2][4*s + 3], fu_out1, fl_out1, bank_element[4*s + 2], bank_element[4*s + 3]);
    end

    if (checking) begin
      completed(id, full);
      for (int b = 0; b < 16; b++) begin
        for (int i = 0; i < 16; i++)
          if (full[i] == b)
            expected = granted(id, i) ? element(id, i) : idle_element(id, i);
        if (expected[42])
          lanes_sent++;
        if (id < 0 && bank_element[b][42] !== 1'b0)
          fail($sformatf("idle cycle: bank %0d valid", b));
        else if (id >= 0 && expected !== bank_element[b])
          fail($sformatf("grant %0d: bank %0d element %h, expected %h", id, b, bank_element[b], expected));
      end
    end

    for (int b = 0; b < 16; b++)
      read_valid[b] <= bank_element[b][42] && !bank_element[b][41];
  end

  // Edge 14: read data, return stages 6 and 5
  always @(posedge clk) begin
    logic [3:0][42:0] bank_word;
    logic [42:0]      g0_out0, g0_out1, g1_out0, g1_out1;
    logic [3:0][42:0] port;
    int               id;

    id = history[8];
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        bank_word[j] = {11'($urandom()), 32'($urandom())};
        bank_word[j][42] = read_valid[4*s + j];
        if (read_valid[4*s + j] && id >= 0)
          bank_word[j][31:0] = read_data(id, 4*s + j);
        if (flood)
          bank_word[j][42] = 1'b1;
      end
      switch2(bank_set_delay[3][4*s + 2], bank_word[0], bank_word[1], g0_out0, g0_out1);
      switch2(bank_set_delay[3][4*s + 3], bank_word[2], bank_word[3], g1_out0, g1_out1);
      switch2(bank_set_delay[3][4*s],     g0_out0, g1_out0, port[0], port[1]);
      switch2(bank_set_delay[3][4*s + 1], g0_out1, g1_out1, port[2], port[3]);
      for (int q = 0; q < 4; q++) begin
        ret_bank_valid[4*s + q]           <= port[q][42];
        ret_bank_data[32*(4*s + q) +: 32] <= port[q][31:0];
      end
    end
  end

  // Edge 16: return stages 1 and 0 reach the lanes
  always @(posedge clk) begin
    logic [3:0][42:0] port;
    logic [42:0]      bu_out0, bu_out1, bl_out0, bl_out1;
    logic [15:0][42:0] lane_word;
    logic             expected_valid;
    logic [31:0]      expected_data;
    int               id;

    id = history[10];
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 4; q++)
        port[q] = {ret_lane_valid[4*s + q], 10'h000, ret_lane_data[32*(4*s + q) +: 32]};
      switch2(lane_set_delay[5][4*s + 2], port[0], port[1], bu_out0, bu_out1);
      switch2(lane_set_delay[5][4*s + 3], port[2], port[3], bl_out0, bl_out1);
      switch2(lane_set_delay[5][4*s],     bu_out0, bl_out0, lane_word[4*s],     lane_word[4*s + 1]);
      switch2(lane_set_delay[5][4*s + 1], bu_out1, bl_out1, lane_word[4*s + 2], lane_word[4*s + 3]);
    end

    if (checking) begin
      for (int i = 0; i < 16; i++) begin
        expected_valid = granted(id, i) && is_load(id);
        if (lane_word[i][42] !== expected_valid)
          fail($sformatf("grant %0d: lane %0d return valid %b", id, i, lane_word[i][42]));
        else if (expected_valid) begin
          expected_data = read_data(id, int'(bank_of(id, i)));
          lanes_returned++;
          if (lane_word[i][31:0] !== expected_data)
            fail($sformatf("grant %0d: lane %0d data %h, expected %h", id, i, lane_word[i][31:0], expected_data));
        end
      end
    end
  end

  // ==========================================================================
  // Data paths in reset
  // ==========================================================================

  // Every settings register is held straight in reset. route_lane_set and
  // route_bank_set are zero from the second reset edge to the first edge
  // after the reset. From the third reset edge to the second edge after it,
  // every data output is its input of one cycle before on the same port.
  // Valid bits are checked separately.
  logic [2:0]   reset_history = '0;
  logic [143:0] fwd_word_before;
  logic [511:0] fwd_data_before;
  logic [511:0] ret_data_before;
  int           straight_checks = 0;

  always @(posedge clk) begin
    if (reset_history[1] && (route_lane_set !== '0 || route_bank_set !== '0))
      fail($sformatf("reset: route sets %h %h", route_lane_set, route_bank_set));
    if (reset_history[2]) begin
      straight_checks++;
      if (fwd_bank_word !== fwd_word_before || fwd_bank_data !== fwd_data_before)
        fail("reset: forward data not passed straight");
      if (ret_lane_data !== ret_data_before)
        fail("reset: return data not passed straight");
    end
    reset_history   = {reset_history[1:0], !rst_n};
    fwd_word_before = fwd_lane_word;
    fwd_data_before = fwd_lane_data;
    ret_data_before = ret_bank_data;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Shortest low time of rst_n at the partitions, in rising edges
  localparam int RESET_EDGES = 6;

  task automatic check_cleared(string when);
    if (route_launch !== '0 || route_last !== '0 || route_load !== '0)
      fail($sformatf("%s: route flags not cleared", when));
    if (fwd_bank_valid !== '0 || fwd_bank_write !== '0)
      fail($sformatf("%s: forward valid or write not cleared", when));
    if (ret_lane_valid !== '0)
      fail($sformatf("%s: return valid not cleared", when));
    if (scan_out !== '0)
      fail($sformatf("%s: scan_out not low", when));
  endtask

  task automatic run_grants(int last_grant);
    running = 1'b1;
    while (next_grant < last_grant)
      @(negedge clk);
    running = 1'b0;
  endtask

  // Reset of the minimum length while the last grants are in flight. With
  // flood set, every valid input is raised from the second reset edge to
  // the fifth. The next grant enters in the first cycle after reset.
  task automatic reset_in_traffic(bit with_flood);
    checking = 1'b0;
    rst_n    = 1'b0;
    for (int n = 0; n < RESET_EDGES; n++) begin
      @(negedge clk);
      flood = with_flood && n < RESET_EDGES - 2;
    end
    check_cleared(with_flood ? "reset with valid inputs" : "reset in traffic");
    rst_n    = 1'b1;
    checking = 1'b1;
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_plan();

    // Reset from power-up, from whatever state the run starts in
    rst_n = 1'b0;
    repeat (RESET_EDGES)
      @(negedge clk);
    check_cleared("power-up reset");
    rst_n    = 1'b1;
    checking = 1'b1;

    // Grants in four parts, with a reset after each of the first three
    for (int part = 1; part <= 4; part++) begin
      run_grants(plan_count * part / 4);
      if (part < 4)
        reset_in_traffic(part == 2);
    end
    repeat (DEPTH + 2)
      @(negedge clk);

    $display("center: seed %0d, %0d grants (%0d full, %0d partial, %0d empty), %0d lanes at banks, %0d lanes returned",
             seed, plan_count, full_grants, partial_grants, empty_grants, lanes_sent, lanes_returned);
    $display("center: data checked straight in %0d reset cycles", straight_checks);
    if (straight_checks != 4 * RESET_EDGES)
      fail($sformatf("%0d reset cycles checked, expected %0d", straight_checks, 4 * RESET_EDGES));
    if (errors != 0) begin
      $display("FAIL vlsu_center_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("PASS vlsu_center_tb");
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
