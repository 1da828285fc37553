// ============================================================================
// vlsu_slice_tb.sv : four slices against a model top and center
// ============================================================================

module vlsu_slice_tb;
  import vlsu_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [2:0]        opcode;
    logic [31:0]       base;
    logic [31:0]       stride;
    logic [15:0][15:0] index;
    logic [15:0][31:0] data;
    logic [15:0]       mask;
  } request_t;

  typedef struct packed {
    logic [31:0]       due;
    logic [15:0]       perf;
    logic [15:0][3:0]  bank;
  } bank_check_t;

  typedef struct packed {
    logic              load;
    logic [31:0]       ready;
    logic [15:0]       performed;
    logic [15:0]       pending;
    logic [15:0]       faulted;
    logic [15:0][3:0]  bank;
    logic [15:0][8:0]  word;
    logic [15:0][31:0] data;
  } access_t;

  typedef struct packed {
    logic [31:0]       due;
    logic [15:0]       fault;
    logic [15:0][31:0] data;
  } response_t;

  typedef int unsigned map_t [16];

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic              spine_valid;
  logic [2:0]        spine_opcode;
  logic [31:0]       spine_base;
  logic [31:0]       spine_stride;
  logic [3:0][63:0]  spine_index;
  logic [3:0][127:0] spine_wdata;
  logic [3:0][3:0]   spine_mask;
  logic [3:0][15:0]  bank_num;
  logic [3:0][3:0]   bank_perf;
  logic [3:0][3:0]   route_launch;
  logic [3:0][3:0]   route_lane_set;
  logic [3:0][3:0]   route_bank_set;
  logic              route_last;
  logic              route_load;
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
  logic [3:0][vlsu_pkg::SLICE_CHAINS-1:0] scan_out;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    vlsu_slice u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .scan_in       ('0),
      .scan_out      (scan_out[s]),
      .slice_id      (2'(s)),
      .spine_valid   (spine_valid),
      .spine_opcode  (spine_opcode),
      .spine_base    (spine_base),
      .spine_stride  (spine_stride),
      .spine_index   (spine_index[s]),
      .spine_wdata   (spine_wdata[s]),
      .spine_mask    (spine_mask[s]),
      .bank_num      (bank_num[s]),
      .bank_perf     (bank_perf[s]),
      .route_launch  (route_launch[s]),
      .route_lane_set(route_lane_set[s]),
      .route_bank_set(route_bank_set[s]),
      .route_last    (route_last),
      .route_load    (route_load),
      .fwd_lane_valid(fwd_lane_valid[s]),
      .fwd_lane_write(fwd_lane_write[s]),
      .fwd_lane_word (fwd_lane_word[s]),
      .fwd_lane_data (fwd_lane_data[s]),
      .fwd_bank_valid(fwd_bank_valid[s]),
      .fwd_bank_write(fwd_bank_write[s]),
      .fwd_bank_word (fwd_bank_word[s]),
      .fwd_bank_data (fwd_bank_data[s]),
      .ret_bank_valid(ret_bank_valid[s]),
      .ret_bank_data (ret_bank_data[s]),
      .ret_lane_valid(ret_lane_valid[s]),
      .ret_lane_data (ret_lane_data[s]),
      .lane_valid    (lane_valid[s]),
      .lane_data     (lane_data[s]),
      .lane_fault    (lane_fault[s])
    );
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [18:0]       window;
  logic [3:0][8:0]   rows;
  logic [31:0]       memory [16][512];
  logic              known  [16][512];
  int                errors;

  task automatic reset_config();
    window  = '0;
    rows[0] = SKEW_ROW0_RESET;
    rows[1] = SKEW_ROW1_RESET;
    rows[2] = SKEW_ROW2_RESET;
    rows[3] = SKEW_ROW3_RESET;
  endtask

  function automatic access_t map_request(input request_t request);
    access_t     access;
    logic [31:0] address;
    logic [8:0]  middle;
    logic        in_window;
    access           = '0;
    access.load      = ~request.opcode[OP_STORE];
    for (int lane = 0; lane < 16; lane++) begin
      if (request.opcode[OP_INDEXED]) begin
        address = request.base + {16'd0, request.index[lane]};
      end else begin
        address = request.base + 32'(lane) * request.stride;
      end
      middle    = address[12:4];
      in_window = address[31:13] == window;
      access.performed[lane] = request.mask[lane] & in_window;
      access.pending[lane]   = request.mask[lane] & in_window;
      access.faulted[lane]   = request.mask[lane] & ~in_window;
      access.word[lane]      = middle;
      access.data[lane]      = request.data[lane];
      for (int k = 0; k < 4; k++) begin
        access.bank[lane][k] = address[k] ^ (^(middle & rows[k]));
      end
    end
    return access;
  endfunction

  // ==========================================================================
  // Router: looping algorithm, level by level
  // ==========================================================================

  function automatic void split(
    input  int          size,
    input  map_t        route,
    output logic [7:0]  in_set,
    output logic [7:0]  out_set,
    output map_t        upper,
    output map_t        lower
  );
    map_t        inverse;
    logic [15:0] placed;
    logic [15:0] lower_side;
    int unsigned lane;
    inverse    = '{default: 0};
    upper      = '{default: 0};
    lower      = '{default: 0};
    in_set     = '0;
    out_set    = '0;
    placed     = '0;
    lower_side = '0;
    for (int i = 0; i < size; i++) begin
      inverse[route[i]] = i;
    end
    for (int k = 0; k < size / 2; k++) begin
      lane = 2 * k;
      while (!placed[lane]) begin
        placed[lane]         = 1'b1;
        placed[lane ^ 1]     = 1'b1;
        lower_side[lane ^ 1] = 1'b1;
        lane = inverse[route[lane ^ 1] ^ 1];
      end
    end
    for (int k = 0; k < size / 2; k++) begin
      in_set[k] = lower_side[2*k];
      upper[k]  = route[lower_side[2*k] ? 2*k + 1 : 2*k] >> 1;
      lower[k]  = route[lower_side[2*k] ? 2*k : 2*k + 1] >> 1;
      out_set[k] = lower_side[inverse[2*k]];
    end
  endfunction

  // Middle settings per subnetwork: {e1, e0, d1, d0, c1, c0}
  function automatic void route_settings(
    input  map_t            route,
    output logic [3:0][3:0] lane_set,
    output logic [3:0][3:0] bank_set,
    output logic [3:0][5:0] middle_set
  );
    logic [7:0] in16;
    logic [7:0] out16;
    logic [7:0] in8;
    logic [7:0] out8;
    logic [7:0] in4;
    logic [7:0] out4;
    map_t       half    [2];
    map_t       quarter [2];
    map_t       pair    [2];
    split(16, route, in16, out16, half[0], half[1]);
    for (int s = 0; s < 4; s++) begin
      lane_set[s][0] = in16[2*s];
      lane_set[s][1] = in16[2*s+1];
      bank_set[s][2] = out16[2*s];
      bank_set[s][3] = out16[2*s+1];
    end
    for (int h = 0; h < 2; h++) begin
      split(8, half[h], in8, out8, quarter[0], quarter[1]);
      for (int s = 0; s < 4; s++) begin
        lane_set[s][2+h] = in8[s];
        bank_set[s][h]   = out8[s];
      end
      for (int u = 0; u < 2; u++) begin
        split(4, quarter[u], in4, out4, pair[0], pair[1]);
        middle_set[2*h+u] = {out4[1], out4[0], pair[1][0] != 0, pair[0][0] != 0,
                             in4[1], in4[0]};
      end
    end
  endfunction

  // ==========================================================================
  // Middle subnetworks
  // ==========================================================================

  function automatic void exchange(
    input  logic        swap,
    input  logic [42:0] in0,
    input  logic [42:0] in1,
    output logic [42:0] out0,
    output logic [42:0] out1
  );
    out0 = swap ? in1 : in0;
    out1 = swap ? in0 : in1;
  endfunction

  // Forward when not reversed, otherwise the same switches from the far side
  function automatic void middle(
    input  logic             reversed,
    input  logic [5:0]       set,
    input  logic [3:0][42:0] in,
    output logic [3:0][42:0] out
  );
    logic [42:0] c0_out0, c0_out1, c1_out0, c1_out1;
    logic [42:0] d0_out0, d0_out1, d1_out0, d1_out1;
    if (!reversed) begin
      exchange(set[0], in[0], in[1], c0_out0, c0_out1);
      exchange(set[1], in[2], in[3], c1_out0, c1_out1);
      exchange(set[2], c0_out0, c1_out0, d0_out0, d0_out1);
      exchange(set[3], c0_out1, c1_out1, d1_out0, d1_out1);
      exchange(set[4], d0_out0, d1_out0, out[0], out[1]);
      exchange(set[5], d0_out1, d1_out1, out[2], out[3]);
    end else begin
      exchange(set[4], in[0], in[1], d0_out0, d1_out0);
      exchange(set[5], in[2], in[3], d0_out1, d1_out1);
      exchange(set[2], d0_out0, d0_out1, c0_out0, c1_out0);
      exchange(set[3], d1_out0, d1_out1, c0_out1, c1_out1);
      exchange(set[0], c0_out0, c0_out1, out[0], out[1]);
      exchange(set[1], c1_out0, c1_out1, out[2], out[3]);
    end
  endfunction

  // ==========================================================================
  // Model top and center
  // ==========================================================================

  request_t        stimulus [$];
  bank_check_t     bank_checks [$];
  access_t         accesses [$];
  response_t       responses [$];
  logic [3:0][5:0] middle_history [8];
  int unsigned     cycle;
  int unsigned     sent;
  int unsigned     released;
  logic            last_before1;
  logic            last_before2;
  int              quiet;
  int              responses_seen;
  int              faults_seen;
  int              grant_cycles;
  int              lanes_served;
  int              full_cycles;

  task automatic clear_model();
    stimulus.delete();
    bank_checks.delete();
    accesses.delete();
    responses.delete();
    sent         = 0;
    released     = 0;
    last_before1 = 1'b0;
    last_before2 = 1'b0;
    quiet        = 4;
    reset_config();
  endtask

  function automatic void issue_grant(
    inout  access_t         access,
    output logic [15:0]     grant,
    output logic [3:0][3:0] lane_set,
    output logic [3:0][3:0] bank_set,
    output logic [3:0][5:0] middle_set
  );
    logic [15:0] used;
    map_t        route;
    int          spare_bank;
    grant = '0;
    used  = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (access.pending[lane] && !used[access.bank[lane]]) begin
        grant[lane]             = 1'b1;
        used[access.bank[lane]] = 1'b1;
      end
    end

    // Complete the permutation in lane and bank order
    spare_bank = 0;
    for (int lane = 0; lane < 16; lane++) begin
      if (grant[lane]) begin
        route[lane] = 32'(access.bank[lane]);
      end else begin
        while (used[spare_bank]) begin
          spare_bank++;
        end
        route[lane]      = spare_bank;
        used[spare_bank] = 1'b1;
      end
    end
    route_settings(route, lane_set, bank_set, middle_set);

    // Storage effect in grant order
    for (int lane = 0; lane < 16; lane++) begin
      if (grant[lane] && !access.load) begin
        memory[access.bank[lane]][access.word[lane]] = access.data[lane];
        known[access.bank[lane]][access.word[lane]]  = 1'b1;
      end else if (grant[lane]) begin
        access.data[lane] = memory[access.bank[lane]][access.word[lane]];
        if (!known[access.bank[lane]][access.word[lane]]) begin
          $display("FAIL: load of a word never written, bank %0d word %0d",
                   access.bank[lane], access.word[lane]);
          errors++;
        end
      end
    end
    access.pending &= ~grant;
  endfunction

  always @(posedge clk) begin
    logic [15:0]       grant;
    logic [3:0][3:0]   lane_set;
    logic [3:0][3:0]   bank_set;
    logic [3:0][5:0]   middle_set;
    logic [3:0][42:0]  ports;
    logic [3:0][42:0]  far_ports;
    logic              last;
    request_t          request;
    access_t           access;
    bank_check_t       check;
    response_t         response;

    cycle++;

    if (!rst_n) begin
      clear_model();
      spine_valid    <= 1'b0;
      route_launch   <= '0;
      route_last     <= 1'b0;
      route_load     <= 1'b0;
      fwd_bank_valid <= '0;
      ret_lane_valid <= '0;
    end else begin

      // Checks of the outputs registered at the previous edge
      if (quiet > 0) begin
        quiet--;
      end else begin
        check = '0;
        if (bank_checks.size() != 0 && bank_checks[0].due == cycle) begin
          check = bank_checks.pop_front();
        end
        for (int s = 0; s < 4; s++) begin
          for (int j = 0; j < 4; j++) begin
            if (bank_perf[s][j] !== check.perf[4*s+j]
                || bank_num[s][4*j +: 4] !== (check.perf[4*s+j] ? check.bank[4*s+j] : 4'd0)) begin
              $display("FAIL: cycle %0d lane %0d bank_perf %b bank_num %0d, expected %b %0d",
                       cycle, 4*s+j, bank_perf[s][j], bank_num[s][4*j +: 4],
                       check.perf[4*s+j], check.bank[4*s+j]);
              errors++;
            end
          end
        end

        if (lane_valid != 4'b0000 && lane_valid != 4'b1111) begin
          $display("FAIL: cycle %0d lane_valid %b differs between slices", cycle, lane_valid);
          errors++;
        end
        if (lane_valid[0]) begin
          if (responses.size() == 0) begin
            $display("FAIL: cycle %0d response without a load", cycle);
            errors++;
          end else begin
            response = responses.pop_front();
            if (response.due != cycle) begin
              $display("FAIL: cycle %0d response due at %0d", cycle, response.due);
              errors++;
            end
            if (lane_data !== response.data || lane_fault !== response.fault) begin
              $display("FAIL: cycle %0d response data or fault mismatch, fault %h expected %h",
                       cycle, lane_fault, response.fault);
              errors++;
            end
            responses_seen++;
            faults_seen += $countones(response.fault);
          end
        end else if (lane_data != '0 || lane_fault != '0) begin
          $display("FAIL: cycle %0d lane_data or lane_fault set without lane_valid", cycle);
          errors++;
        end
        if (scan_out != '0) begin
          $display("FAIL: scan_out not tied low");
          errors++;
        end
      end

      // Credits as the top counts them
      released += int'(last_before2);
      if (sent - released == QUEUE_ENTRIES) begin
        full_cycles++;
      end

      // Spine
      spine_valid <= 1'b0;
      if (stimulus.size() != 0 && (stimulus[0].opcode[OP_CONFIG] || sent - released < QUEUE_ENTRIES)) begin
        request = stimulus.pop_front();
        spine_valid  <= 1'b1;
        spine_opcode <= request.opcode;
        spine_base   <= request.base;
        spine_stride <= request.stride;
        for (int s = 0; s < 4; s++) begin
          for (int j = 0; j < 4; j++) begin
            spine_index[s][16*j +: 16] <= request.index[4*s+j];
            spine_wdata[s][32*j +: 32] <= request.data[4*s+j];
            spine_mask[s][j]           <= request.mask[4*s+j];
          end
        end
        check     = '0;
        check.due = cycle + 4;
        if (request.opcode[OP_CONFIG]) begin
          window  = request.base[31:13];
          rows[0] = request.stride[8:0];
          rows[1] = request.stride[17:9];
          rows[2] = request.stride[26:18];
          rows[3] = request.base[8:0];
        end else begin
          access       = map_request(request);
          access.ready = cycle + 10;
          check.perf   = access.pending;
          check.bank   = access.bank;
          accesses.push_back(access);
          sent++;
        end
        bank_checks.push_back(check);
      end

      // Scoreboard grant and routing computer
      last       = 1'b0;
      grant      = '0;
      lane_set   = '0;
      bank_set   = '0;
      middle_set = '0;
      if (accesses.size() != 0 && accesses[0].ready <= cycle) begin
        access = accesses[0];
        issue_grant(access, grant, lane_set, bank_set, middle_set);
        grant_cycles++;
        lanes_served += $countones(grant);
        last = access.pending == '0;
        accesses[0] = access;
        if (last) begin
          void'(accesses.pop_front());
          if (access.load) begin
            response.due   = cycle + 7;
            response.fault = access.faulted;
            for (int lane = 0; lane < 16; lane++) begin
              response.data[lane] = access.performed[lane] ? access.data[lane] : 32'd0;
            end
            responses.push_back(response);
          end
        end
        route_load <= access.load;
      end
      for (int s = 0; s < 4; s++) begin
        route_launch[s] <= grant[4*s +: 4];
      end
      route_lane_set <= lane_set;
      route_bank_set <= bank_set;
      route_last     <= last;
      middle_history[cycle % 8] = middle_set;
      last_before2 = last_before1;
      last_before1 = last;

      // Center stages 2 to 4, one register after route_
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < 4; s++) begin
          ports[s] = {fwd_lane_valid[s][q], fwd_lane_write[s][q],
                      fwd_lane_word[s][9*q +: 9], fwd_lane_data[s][32*q +: 32]};
        end
        middle(1'b0, middle_history[(cycle - 2) % 8][q], ports, far_ports);
        for (int s = 0; s < 4; s++) begin
          {fwd_bank_valid[s][q], fwd_bank_write[s][q], fwd_bank_word[s][9*q +: 9],
           fwd_bank_data[s][32*q +: 32]} <= far_ports[s];
        end
      end

      // Center return stages 4 to 2, four registers after route_
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < 4; s++) begin
          far_ports[s] = {ret_bank_valid[s][q], 10'd0, ret_bank_data[s][32*q +: 32]};
        end
        middle(1'b1, middle_history[(cycle - 5) % 8][q], far_ports, ports);
        for (int s = 0; s < 4; s++) begin
          ret_lane_valid[s][q]         <= ports[s][42];
          ret_lane_data[s][32*q +: 32] <= ports[s][31:0];
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [18:0] next_window;

  function automatic request_t config_request(input logic [18:0] base_high,
                                              input logic [3:0][8:0] skew_rows);
    request_t request;
    request        = '0;
    request.opcode = 3'b100 | 3'($urandom_range(0, 3));
    request.base   = {base_high, 4'($urandom), skew_rows[3]};
    request.stride = {5'($urandom), skew_rows[2], skew_rows[1], skew_rows[0]};
    request.mask   = 16'($urandom);
    next_window    = base_high;
    return request;
  endfunction

  function automatic request_t access_request(input logic [2:0] opcode,
                                              input logic [31:0] base,
                                              input logic [31:0] stride,
                                              input logic [15:0] mask);
    request_t request;
    request.opcode = opcode;
    request.base   = base;
    request.stride = stride;
    request.mask   = mask;
    for (int lane = 0; lane < 16; lane++) begin
      request.index[lane] = 16'($urandom);
      request.data[lane]  = $urandom;
    end
    return request;
  endfunction

  function automatic request_t random_request(input logic allow_store);
    logic [2:0]      opcode;
    logic [31:0]     base;
    logic [31:0]     stride;
    logic [15:0]     mask;
    logic [3:0][8:0] skew_rows;
    logic [18:0]     window_choice [4];
    request_t        request;
    window_choice = '{19'd0, 19'd1, 19'h7ffff, 19'h2a5c3};
    if ($urandom_range(0, 9) == 0) begin
      if ($urandom_range(0, 1) == 0) begin
        skew_rows = {SKEW_ROW3_RESET, SKEW_ROW2_RESET, SKEW_ROW1_RESET, SKEW_ROW0_RESET};
      end else begin
        skew_rows = 36'({$urandom, $urandom});
      end
      return config_request(window_choice[$urandom_range(0, 3)], skew_rows);
    end

    opcode = {1'b0, allow_store && $urandom_range(0, 2) == 0, 1'($urandom)};
    case ($urandom_range(0, 3))
      0:       base = {next_window, 13'($urandom)};
      1:       base = {next_window, 13'd0} - 32'($urandom_range(0, 400));
      2:       base = {next_window, 13'd0} + 32'd8192 - 32'($urandom_range(0, 400));
      default: base = $urandom;
    endcase
    case ($urandom_range(0, 6))
      0:       stride = 32'd1;
      1:       stride = -32'd1;
      2:       stride = 32'd1 << $urandom_range(1, 9);
      3:       stride = -(32'd1 << $urandom_range(0, 9));
      4:       stride = 32'($signed(8'($urandom)));
      5:       stride = 32'd0;
      default: stride = $urandom;
    endcase
    mask = ($urandom_range(0, 1) == 0) ? 16'hffff : 16'($urandom);
    request = access_request(opcode, base, stride, mask);
    if ($urandom_range(0, 1) == 0) begin
      for (int lane = 0; lane < 16; lane++) begin
        request.index[lane] = 16'($urandom_range(0, 9000));
      end
    end
    return request;
  endfunction

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((stimulus.size() != 0 || accesses.size() != 0 || responses.size() != 0
            || bank_checks.size() != 0) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout == 100000) begin
      $display("FAIL: traffic did not drain");
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic apply_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    // The top accepts again three edges after the slices' rst_n rises
    repeat (3) @(posedge clk);
  endtask

  int loads_sent;

  task automatic send(input request_t request);
    stimulus.push_back(request);
    if (!request.opcode[OP_CONFIG] && !request.opcode[OP_STORE]) begin
      loads_sent++;
    end
  endtask

  initial begin
    logic [3:0][8:0] skew_rows;
    errors         = 0;
    cycle          = 0;
    responses_seen = 0;
    faults_seen    = 0;
    grant_cycles   = 0;
    lanes_served   = 0;
    full_cycles    = 0;
    loads_sent     = 0;
    next_window    = '0;
    spine_valid    = 1'b0;
    route_launch   = '0;
    route_last     = 1'b0;
    route_load     = 1'b0;
    fwd_bank_valid = '0;
    ret_lane_valid = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int word = 0; word < 512; word++) begin
        known[bank][word] = 1'b0;
      end
    end
    void'($urandom(20261224));

    // Power-up reset
    @(posedge clk);
    apply_reset(6);

    // Fill every bank and word under the reset mapping
    for (int row = 0; row < 512; row++) begin
      send(access_request(3'b010, 32'(16 * row), 32'd1, 16'hffff));
    end

    // Power-of-two strides under the reset rows
    for (int shift = 0; shift < 10; shift++) begin
      send(access_request(3'b000, 32'h40 << shift, 32'd1 << shift, 16'hffff));
    end
    drain();

    // Back-to-back configurations between accesses
    skew_rows = {9'h1ff, 9'h0f0, 9'h00f, 9'h155};
    send(access_request(3'b000, 32'h0000_0123, 32'd3, 16'hffff));
    send(config_request(19'd1, skew_rows));
    send(access_request(3'b000, 32'h0000_2123, 32'd3, 16'hffff));
    send(config_request(19'd0, {SKEW_ROW3_RESET, SKEW_ROW2_RESET,
                                SKEW_ROW1_RESET, SKEW_ROW0_RESET}));
    send(config_request(19'd0, skew_rows));
    send(access_request(3'b001, 32'h0000_0010, 32'd0, 16'hffff));
    send(access_request(3'b010, 32'h0000_1ff8, -32'd1, 16'hffff));
    send(access_request(3'b000, 32'h0000_1ff8, -32'd1, 16'hffff));
    send(config_request(19'd0, {SKEW_ROW3_RESET, SKEW_ROW2_RESET,
                                SKEW_ROW1_RESET, SKEW_ROW0_RESET}));

    // Window edges, zero stride and lanes on one word
    send(access_request(3'b010, 32'h0000_1ffa, 32'd1, 16'hffff));
    send(access_request(3'b000, 32'h0000_1ffa, 32'd1, 16'hffff));
    send(access_request(3'b000, 32'hffff_fffc, 32'd1, 16'hffff));
    send(access_request(3'b010, 32'h0000_0777, 32'd0, 16'hffff));
    send(access_request(3'b000, 32'h0000_0777, 32'd0, 16'h8421));
    send(access_request(3'b000, 32'h0000_4000, 32'd1, 16'hffff));
    send(access_request(3'b000, 32'h0000_0000, 32'd1, 16'h0000));
    drain();

    // Random traffic
    for (int n = 0; n < 4000; n++) begin
      send(random_request(1'b1));
    end
    drain();

    // Reset while a load on one word is half collected
    send(config_request(19'd0, {SKEW_ROW3_RESET, SKEW_ROW2_RESET,
                                SKEW_ROW1_RESET, SKEW_ROW0_RESET}));
    send(access_request(3'b000, 32'h0000_0777, 32'd0, 16'hffff));
    for (int n = 0; n < 40; n++) begin
      send(random_request(1'b0));
    end
    repeat (25) @(posedge clk);
    apply_reset(6);
    next_window = '0;
    send(access_request(3'b000, 32'h0000_0040, 32'd16, 16'h0000));
    send(access_request(3'b000, 32'h0000_0040, 32'd16, 16'hffff));
    send(access_request(3'b001, 32'h0000_0000, 32'd0, 16'hffff));
    for (int n = 0; n < 200; n++) begin
      send(random_request(1'b1));
    end
    drain();

    $display("loads %0d, responses %0d, faulted lanes %0d", loads_sent, responses_seen,
             faults_seen);
    $display("grant cycles %0d, lanes served %0d, cycles with every credit held %0d",
             grant_cycles, lanes_served, full_cycles);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
