// ============================================================================
// vlsu_tb.sv : self-checking testbench of the vector memory port
// ============================================================================

`timescale 1ns/1ps

package vlsu_bench_pkg;

  import vlsu_model_pkg::*;

  typedef struct {
    vlsu_access access;
    int         accept_edge;
    int         due_edge;
    bit         conflict_free;
    int         resets_before;
  } load_record_t;

  typedef struct {
    vlsu_access access;
    int         last_write_edge;
  } store_record_t;

  // Queue entries allowed for replay depths 2 to 8
  localparam int QUEUE_MIN = 14;
  localparam int QUEUE_MAX = 20;

  // A response may follow its predicted edge by up to three edges, which
  // is the 20-cycle limit for a conflict-free load
  localparam int LATENCY_SLACK = 3;

  // A store whose predicted last write lies less than this many edges
  // before a reset counts as cut, so that a late write path is not judged
  localparam int INTERRUPT_GUARD = 8;

  // Shortest rst_n low time that the specification allows, in rising edges
  localparam int RESET_EDGES_MIN = 6;

  // ==========================================================================
  // Expected behaviour edge by edge, and request builders
  // ==========================================================================

  class vlsu_bench;

    vlsu_model     model;
    int            edge_now;
    int            edge_limit;
    bit            failed;
    bit            trace;

    // Reset path as specified: two synchronizer stages, then the
    // distribution register in front of every other stage
    int            reset_low_from;
    int            reset_low_until;
    bit            sync_first;
    bit            sync_second;
    bit            distributed;
    bit            sync_first_known;
    bit            sync_second_known;
    bit            distributed_known;
    bit            stages_known;
    int            first_reset_edge;
    int            last_reset_edge;
    int            resets_seen;

    // Scoreboard timing
    int            last_grant_edge;
    int            credit_release [$];
    load_record_t  pending [$];
    store_record_t in_flight [$];

    // Queue size as far as req_ready has shown it
    int            queue_low;
    int            queue_high;
    bit            ready_before;
    int            ready_falls;

    bit            seen_ready;
    bit            seen_valid;
    bit [511:0]    seen_data;
    bit [15:0]     seen_fault;

    int            window_first_edge;
    int            window_last_edge;
    int            window_transfers;
    real           window_start_ns;
    real           window_end_ns;

    bit [511:0]    response_data [int];

    int            accepted_accesses;
    int            accepted_configs;
    int            accepted_loads;
    int            responses_seen;
    int            worst_free_latency;
    int            worst_latency_over_due;

    function new();
      model                  = new();
      edge_now               = 0;
      edge_limit             = 8000;
      failed                 = 1'b0;
      trace                  = 1'b0;
      reset_low_from         = 0;
      reset_low_until        = 0;
      sync_first             = 1'b0;
      sync_second            = 1'b0;
      distributed            = 1'b0;
      sync_first_known       = 1'b0;
      sync_second_known      = 1'b0;
      distributed_known      = 1'b0;
      stages_known           = 1'b0;
      first_reset_edge       = -1;
      last_reset_edge        = -2;
      resets_seen            = 0;
      last_grant_edge        = 0;
      queue_low              = QUEUE_MIN;
      queue_high             = QUEUE_MAX;
      ready_before           = 1'b0;
      ready_falls            = 0;
      window_first_edge      = -1;
      window_last_edge       = -1;
      window_transfers       = 0;
      window_start_ns        = 0.0;
      window_end_ns          = 0.0;
      accepted_accesses      = 0;
      accepted_configs       = 0;
      accepted_loads         = 0;
      responses_seen         = 0;
      worst_free_latency     = 0;
      worst_latency_over_due = -100;
    endfunction

    function void fail(string message);
      if (failed) begin
        return;
      end
      failed = 1'b1;
      $display("ERROR edge %0d: %s", edge_now, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function bit busy();
      return pending.size() > 0 || credit_release.size() > 0;
    endfunction

    // rst_n is sampled low by the rising edges first_low to first_low + edges - 1
    function void schedule_reset(int first_low, int edges);
      reset_low_from  = first_low;
      reset_low_until = first_low + edges;
    endfunction

    function bit reset_level(int edge_index);
      return !(edge_index >= reset_low_from && edge_index < reset_low_until);
    endfunction

    function void interrupt_stores(int reset_edge);
      vlsu_access stores [$];
      foreach (in_flight[n]) begin
        if (in_flight[n].last_write_edge >= reset_edge - INTERRUPT_GUARD) begin
          stores.push_back(in_flight[n].access);
        end
      end
      model.interrupt(stores);
      if (trace) begin
        $display("edge %0d: stages in reset, %0d loads dropped, %0d stores may be cut", reset_edge,
                 pending.size(), stores.size());
      end
    endfunction

    function void stage_reset(int reset_edge);
      interrupt_stores(reset_edge);
      in_flight.delete();
      pending.delete();
      credit_release.delete();
      model.reset_config();
      last_grant_edge = reset_edge;
      if (!stages_known) begin
        first_reset_edge = reset_edge;
      end
      if (last_reset_edge != reset_edge - 1) begin
        resets_seen++;
      end
      last_reset_edge = reset_edge;
      stages_known    = 1'b1;
    endfunction

    function void check_ready(int edge_index, bit forced_low);
      int credits;

      while (credit_release.size() > 0 && credit_release[0] <= edge_index) begin
        void'(credit_release.pop_front());
      end
      credits = credit_release.size();

      if (forced_low) begin
        if (seen_ready) begin
          fail("req_ready high while the logic behind the channel is in reset");
        end
        ready_before = 1'b0;
        return;
      end

      if (seen_ready) begin
        if (credits >= queue_high) begin
          fail($sformatf("req_ready high with %0d credits held (queue entries at most %0d)",
                         credits, queue_high));
        end
        if (credits + 1 > queue_low) begin
          queue_low = credits + 1;
        end
      end else begin
        if (credits < queue_low) begin
          fail($sformatf("req_ready low with %0d credits held (queue entries at least %0d)",
                         credits, queue_low));
        end
        if (credits < queue_high) begin
          queue_high = credits;
        end
        if (ready_before) begin
          ready_falls++;
        end
      end
      ready_before = seen_ready;

      if (edge_index >= window_first_edge && edge_index < window_last_edge && !seen_ready) begin
        fail("req_ready fell inside the measured stream");
      end
    endfunction

    function void check_response(int edge_index);
      load_record_t record;
      string        report;
      int           latency;

      if (!seen_valid) begin
        if (edge_index > first_reset_edge && (seen_data != '0 || seen_fault != '0)) begin
          fail($sformatf("rsp_data or rsp_fault not zero while rsp_valid is low (fault %04h)", seen_fault));
        end
        if (pending.size() > 0 && pending[0].due_edge + LATENCY_SLACK <= edge_index) begin
          fail($sformatf("missing response: %s accepted at edge %0d, due at edge %0d",
                         pending[0].access.describe(), pending[0].accept_edge, pending[0].due_edge));
        end
        return;
      end

      if (pending.size() == 0) begin
        fail($sformatf("unexpected response (fault %04h)", seen_fault));
        return;
      end

      record  = pending.pop_front();
      response_data[record.accept_edge] = seen_data;
      if (trace) begin
        $display("edge %0d: response to the load accepted at edge %0d", edge_index, record.accept_edge);
      end
      latency = edge_index - record.accept_edge;
      responses_seen++;
      if (record.conflict_free && latency > worst_free_latency) begin
        worst_free_latency = latency;
      end
      if (edge_index - record.due_edge > worst_latency_over_due) begin
        worst_latency_over_due = edge_index - record.due_edge;
      end

      // With no reset since acceptance the pipeline fixes the edge exactly
      if (resets_seen == record.resets_before && edge_index != record.due_edge) begin
        fail($sformatf("response to the load accepted at edge %0d at edge %0d, due at edge %0d",
                       record.accept_edge, edge_index, record.due_edge));
      end

      if (model.check(record.access, seen_data, seen_fault, report) != 0) begin
        fail($sformatf("response to %s accepted at edge %0d:%s", record.access.describe(),
                       record.accept_edge, report));
      end
    endfunction

    // One call per rising edge, with rst_n as that edge sampled it and the
    // outputs that it produced
    function void observe(bit reset_sample, bit ready, bit valid, bit [511:0] data, bit [15:0] fault,
                          real now_ns);
      bit reset_now;
      bit ready_known;
      bit forced_low;

      edge_now++;
      seen_ready = ready;
      seen_valid = valid;
      seen_data  = data;
      seen_fault = fault;

      // Values before this edge
      reset_now   = distributed_known && !distributed;
      forced_low  = (sync_second_known && !sync_second) || reset_now;
      ready_known = forced_low || (sync_second_known && distributed_known && stages_known);

      distributed       = sync_second;
      distributed_known = sync_second_known;
      sync_second       = sync_first;
      sync_second_known = sync_first_known;
      sync_first        = reset_sample;
      sync_first_known  = 1'b1;

      if (reset_now) begin
        stage_reset(edge_now);
      end

      if (ready_known) begin
        check_ready(edge_now, forced_low);
      end

      if (stages_known) begin
        check_response(edge_now);
      end

      if (edge_now == window_first_edge) begin
        window_start_ns = now_ns;
      end
      if (edge_now == window_last_edge) begin
        window_end_ns = now_ns;
      end

      while (in_flight.size() > 0 && in_flight[0].last_write_edge < edge_now - 64) begin
        void'(in_flight.pop_front());
      end

      if (edge_now >= edge_limit) begin
        fail($sformatf("watchdog: run still busy after %0d edges", edge_limit));
      end
    endfunction

    function bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    function int below(int limit);
      return int'($urandom % limit);
    endfunction

    function vlsu_request_t junk_request();
      vlsu_request_t request;
      request.opcode = 3'($urandom);
      request.base   = $urandom;
      request.stride = $urandom;
      for (int k = 0; k < 8; k++) begin
        request.index[32*k +: 32] = $urandom;
      end
      for (int k = 0; k < 16; k++) begin
        request.wdata[32*k +: 32] = $urandom;
      end
      request.mask = 16'($urandom);
      return request;
    endfunction

    function vlsu_request_t strided_request(bit store, bit [31:0] base, bit [31:0] stride,
                                            bit [15:0] mask);
      vlsu_request_t request;
      request        = junk_request();
      request.opcode = {1'b0, store, 1'b0};
      request.base   = base;
      request.stride = stride;
      request.mask   = mask;
      return request;
    endfunction

    // Indexed access that puts lane i on bank[i] and word[i]. The base sits
    // below the window by a random lift that the indices make up again.
    function vlsu_request_t placed_request(bit store, bit [3:0] bank [16], bit [8:0] word [16],
                                           bit [15:0] mask);
      vlsu_request_t request;
      int            lift;
      lift           = chance(25) ? 0 : below(65536 - 8192 + 1);
      request        = junk_request();
      request.opcode = {1'b0, store, 1'b1};
      request.base   = model.window_base() - 32'(lift);
      request.mask   = mask;
      for (int lane = 0; lane < 16; lane++) begin
        request.index[16*lane +: 16] = 16'(lift + int'(model.element_offset(bank[lane], word[lane])));
      end
      return request;
    endfunction

    function vlsu_request_t config_request(bit [18:0] window, bit [8:0] rows [4]);
      vlsu_request_t request;
      request                = junk_request();
      request.opcode[2]      = 1'b1;
      request.base[31:13]    = window;
      request.base[8:0]      = rows[3];
      request.stride[8:0]    = rows[0];
      request.stride[17:9]   = rows[1];
      request.stride[26:18]  = rows[2];
      return request;
    endfunction

    function vlsu_request_t default_config(bit [18:0] window);
      return config_request(window, ROW_RESET);
    endfunction

    function void random_rows(ref bit [8:0] rows [4]);
      case (below(4))
        0: rows = ROW_RESET;
        1: begin
          for (int k = 0; k < 4; k++) begin
            rows[k] = 9'($urandom);
          end
        end
        2: begin
          for (int k = 0; k < 4; k++) begin
            rows[k] = 9'(1 << below(9));
          end
        end
        default: begin
          for (int k = 0; k < 4; k++) begin
            rows[k] = chance(50) ? 9'h000 : 9'($urandom);
          end
        end
      endcase
    endfunction

    function void shuffle(ref int order [16]);
      for (int k = 15; k > 0; k--) begin
        int pick;
        int held;
        pick        = below(k + 1);
        held        = order[k];
        order[k]    = order[pick];
        order[pick] = held;
      end
    endfunction

    function void permutation(int pattern, ref int order [16]);
      for (int lane = 0; lane < 16; lane++) begin
        case (pattern)
          0:       order[lane] = lane;
          1:       order[lane] = (lane + 1) % 16;
          2:       order[lane] = (lane + 15) % 16;
          3:       order[lane] = 15 - lane;
          4:       order[lane] = lane ^ 1;
          5:       order[lane] = lane ^ 8;
          6:       order[lane] = 32'({lane[0], lane[1], lane[2], lane[3]});
          7:       order[lane] = (lane + 8) % 16;
          8:       order[lane] = (lane * 5 + 3) % 16;
          default: order[lane] = lane;
        endcase
      end
      if (pattern > 8) begin
        shuffle(order);
      end
    endfunction

    // Indexed access over a full permutation of the banks, words in a range
    function vlsu_request_t permuted_request(bit store, int pattern, int first_word, int words,
                                             bit [15:0] mask);
      int       order [16];
      bit [3:0] bank [16];
      bit [8:0] word [16];
      permutation(pattern, order);
      for (int lane = 0; lane < 16; lane++) begin
        bank[lane] = 4'(order[lane]);
        word[lane] = 9'(first_word + below(words));
      end
      return placed_request(store, bank, word, mask);
    endfunction

    // Strided access with a power-of-two stride whose lanes meet no bank twice
    function vlsu_request_t stream_request(bit store, bit [15:0] mask);
      vlsu_request_t request;
      vlsu_access    access;
      repeat (16) begin
        int stride;
        int span;
        int offset;
        stride = 1 << below(10);
        span   = 15 * stride;
        offset = below(8192 - span);
        if (chance(30)) begin
          offset = offset + span;
          stride = -stride;
        end
        request = strided_request(store, model.window_base() + 32'(offset), 32'(stride), mask);
        access  = model.map(request);
        if (access.grants == 1 && (access.faulted == 0)) begin
          return request;
        end
      end
      return strided_request(store, model.window_base() + 32'(16 * below(512)), 32'd1, mask);
    endfunction

    function vlsu_request_t one_bank_request(bit store, bit [3:0] bank, int first_word, int words,
                                             bit [15:0] mask);
      bit [3:0] banks [16];
      bit [8:0] word [16];
      for (int lane = 0; lane < 16; lane++) begin
        banks[lane] = bank;
        word[lane]  = 9'(first_word + below(words));
      end
      return placed_request(store, banks, word, mask);
    endfunction

    // Mostly full masks, some random and a few empty
    function bit [15:0] random_mask();
      if (chance(70)) begin
        return 16'hffff;
      end
      if (chance(10)) begin
        return 16'h0000;
      end
      return 16'($urandom);
    endfunction

    function void commit(vlsu_request_t request, int accept_edge);
      vlsu_access    access;
      load_record_t  load_record;
      store_record_t store_record;
      int            first_grant;

      access = model.apply(request);
      if (trace) begin
        $display("edge %0d: accepted %s", accept_edge, access.describe());
      end
      if (accept_edge > window_first_edge && accept_edge <= window_last_edge) begin
        window_transfers++;
      end
      if (access.config_packet) begin
        accepted_configs++;
        return;
      end
      accepted_accesses++;

      // Grant register five edges after acceptance, one grant cycle per lane
      // that shares a bank, and the head advance six edges after the last grant
      first_grant     = (accept_edge + 5 > last_grant_edge + 1) ? accept_edge + 5 : last_grant_edge + 1;
      last_grant_edge = first_grant + access.grants - 1;
      credit_release.push_back(last_grant_edge + 6);

      if (access.store) begin
        store_record.access          = access;
        store_record.last_write_edge = last_grant_edge + 8;
        in_flight.push_back(store_record);
      end else begin
        load_record.access        = access;
        load_record.accept_edge   = accept_edge;
        load_record.due_edge      = last_grant_edge + 12;
        load_record.conflict_free = access.grants == 1 && first_grant == accept_edge + 5;
        load_record.resets_before = resets_seen;
        pending.push_back(load_record);
        accepted_loads++;
      end
    endfunction

  endclass

endpackage

module vlsu_tb;

  import vlsu_model_pkg::*;
  import vlsu_bench_pkg::*;

  // ==========================================================================
  // Design and clock
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_opcode;
  logic [31:0]  req_base;
  logic [31:0]  req_stride;
  logic [255:0] req_index;
  logic [511:0] req_wdata;
  logic [15:0]  req_mask;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [15:0]  rsp_fault;
  logic         scan_en;
  logic [103:0] scan_in;
  logic [103:0] scan_out;

`ifdef CENTER_BENCH

  // The center alone is the design. The rest of the top level stands around
  // it in a shell generated from the top's RTL.
  logic         center_clk;
  logic         center_rst_n;
  logic         center_scan_en;
  logic [15:0]  center_scan_in;
  logic [15:0]  center_scan_out;
  logic [15:0]  center_grant_lanes;
  logic [63:0]  center_grant_bank;
  logic         center_grant_last;
  logic         center_grant_load;
  logic [15:0]  center_route_launch;
  logic [15:0]  center_route_lane_set;
  logic [15:0]  center_route_bank_set;
  logic [3:0]   center_route_last;
  logic [3:0]   center_route_load;
  logic [15:0]  center_fwd_lane_valid;
  logic [15:0]  center_fwd_lane_write;
  logic [143:0] center_fwd_lane_word;
  logic [511:0] center_fwd_lane_data;
  logic [15:0]  center_fwd_bank_valid;
  logic [15:0]  center_fwd_bank_write;
  logic [143:0] center_fwd_bank_word;
  logic [511:0] center_fwd_bank_data;
  logic [15:0]  center_ret_bank_valid;
  logic [511:0] center_ret_bank_data;
  logic [15:0]  center_ret_lane_valid;
  logic [511:0] center_ret_lane_data;

  vlsu_center_shell shell (
    .clk                  (clk),
    .rst_n                (rst_n),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_opcode           (req_opcode),
    .req_base             (req_base),
    .req_stride           (req_stride),
    .req_index            (req_index),
    .req_wdata            (req_wdata),
    .req_mask             (req_mask),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_fault            (rsp_fault),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .center_clk           (center_clk),
    .center_rst_n         (center_rst_n),
    .center_scan_en       (center_scan_en),
    .center_scan_in       (center_scan_in),
    .center_scan_out      (center_scan_out),
    .center_grant_lanes   (center_grant_lanes),
    .center_grant_bank    (center_grant_bank),
    .center_grant_last    (center_grant_last),
    .center_grant_load    (center_grant_load),
    .center_route_launch  (center_route_launch),
    .center_route_lane_set(center_route_lane_set),
    .center_route_bank_set(center_route_bank_set),
    .center_route_last    (center_route_last),
    .center_route_load    (center_route_load),
    .center_fwd_lane_valid(center_fwd_lane_valid),
    .center_fwd_lane_write(center_fwd_lane_write),
    .center_fwd_lane_word (center_fwd_lane_word),
    .center_fwd_lane_data (center_fwd_lane_data),
    .center_fwd_bank_valid(center_fwd_bank_valid),
    .center_fwd_bank_write(center_fwd_bank_write),
    .center_fwd_bank_word (center_fwd_bank_word),
    .center_fwd_bank_data (center_fwd_bank_data),
    .center_ret_bank_valid(center_ret_bank_valid),
    .center_ret_bank_data (center_ret_bank_data),
    .center_ret_lane_valid(center_ret_lane_valid),
    .center_ret_lane_data (center_ret_lane_data)
  );

  vlsu_center dut (
    .clk           (center_clk),
    .rst_n         (center_rst_n),
    .scan_en       (center_scan_en),
    .scan_in       (center_scan_in),
    .scan_out      (center_scan_out),
    .grant_lanes   (center_grant_lanes),
    .grant_bank    (center_grant_bank),
    .grant_last    (center_grant_last),
    .grant_load    (center_grant_load),
    .route_launch  (center_route_launch),
    .route_lane_set(center_route_lane_set),
    .route_bank_set(center_route_bank_set),
    .route_last    (center_route_last),
    .route_load    (center_route_load),
    .fwd_lane_valid(center_fwd_lane_valid),
    .fwd_lane_write(center_fwd_lane_write),
    .fwd_lane_word (center_fwd_lane_word),
    .fwd_lane_data (center_fwd_lane_data),
    .fwd_bank_valid(center_fwd_bank_valid),
    .fwd_bank_write(center_fwd_bank_write),
    .fwd_bank_word (center_fwd_bank_word),
    .fwd_bank_data (center_fwd_bank_data),
    .ret_bank_valid(center_ret_bank_valid),
    .ret_bank_data (center_ret_bank_data),
    .ret_lane_valid(center_ret_lane_valid),
    .ret_lane_data (center_ret_lane_data)
  );

`else

  vlsu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_opcode(req_opcode),
    .req_base  (req_base),
    .req_stride(req_stride),
    .req_index (req_index),
    .req_wdata (req_wdata),
    .req_mask  (req_mask),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_fault (rsp_fault),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

`endif

  real        period_ns;
  real        high_ns;
  real        low_ns;
  vlsu_bench  bench;
  vlsu_model  model;
  string      test_name;
  int         seed;

  logic       sampled_ready;
  logic       sampled_valid;
  logic [511:0] sampled_data;
  logic [15:0]  sampled_fault;

  // ==========================================================================
  // Cycle and handshake
  // ==========================================================================

  // One process drives the channel and judges the outputs at every falling
  // edge. Tests hand it requests and wait on the observed event, which keeps
  // the per-call code small.
  event          observed;
  vlsu_request_t offered [$];
  int            start_edges;

  function automatic void drive_request(vlsu_request_t request, bit valid);
    req_valid  = valid;
    req_opcode = request.opcode;
    req_base   = request.base;
    req_stride = request.stride;
    req_index  = request.index;
    req_wdata  = request.wdata;
    req_mask   = request.mask;
  endfunction

  // Inputs change just after the falling edge. The outputs are checked again
  // before the rising edge, because they come from flip-flops and so must not
  // follow the new inputs.
  task automatic run_channel();
    forever begin
      @(negedge clk);
      bench.observe(rst_n, req_ready, rsp_valid, rsp_data, rsp_fault, $realtime);
      sampled_ready = req_ready;
      sampled_valid = rsp_valid;
      sampled_data  = rsp_data;
      sampled_fault = rsp_fault;
      -> observed;

      #(low_ns / 8.0);
      rst_n   = bench.reset_level(bench.edge_now + 1);
      scan_in = {$urandom, $urandom, $urandom, $urandom};
      if (bench.edge_now < start_edges) begin
        drive_request(bench.junk_request(), bench.chance(50));
      end else if (offered.size() > 0) begin
        drive_request(offered[0], 1'b1);
        if (req_ready) begin
          bench.commit(offered.pop_front(), bench.edge_now + 1);
        end
      end else begin
        drive_request(bench.junk_request(), 1'b0);
      end

      #(low_ns / 2.0);
      if (req_ready !== sampled_ready || rsp_valid !== sampled_valid || rsp_data !== sampled_data ||
          rsp_fault !== sampled_fault) begin
        bench.fail("an output changed between clock edges");
      end
    end
  endtask

  // Returns after the edge that accepted the request
  task automatic send(vlsu_request_t request);
    offered.push_back(request);
    do begin
      @(observed);
    end while (offered.size() > 0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(observed);
    end
  endtask

  task automatic wait_quiet();
    while (bench.busy()) begin
      @(observed);
    end
  endtask

  task automatic drain();
    wait_quiet();
    idle(24);
  endtask

  task automatic fill_words(int first_word, int words);
    for (int word = first_word; word < first_word + words; word++) begin
      send(bench.strided_request(1'b1, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
    end
  endtask

`ifdef CENTER_BENCH

  // ==========================================================================
  // Center ports in reset
  // ==========================================================================

  // The center holds its switches straight in reset. The route sets are
  // zero from the second edge that samples its rst_n low to the first that
  // samples it high, and from the third low edge to the second high one every
  // data output repeats its own port's input of the cycle before. The slices
  // hold their own outputs in reset, so only this bench can see these ports.
  logic [2:0]   center_low      = '0;
  int           center_checks   = 0;
  logic [143:0] fwd_word_before = '0;
  logic [511:0] fwd_data_before = '0;
  logic [511:0] ret_data_before = '0;

  always @(negedge clk) begin
    if (center_low[1] && (center_route_lane_set !== '0 || center_route_bank_set !== '0)) begin
      bench.fail($sformatf("center in reset: route sets %h %h", center_route_lane_set, center_route_bank_set));
    end
    if (center_low[2]) begin
      center_checks++;
      if (center_fwd_bank_word !== fwd_word_before || center_fwd_bank_data !== fwd_data_before) begin
        bench.fail("center in reset: forward data not passed straight");
      end
      if (center_ret_lane_data !== ret_data_before) begin
        bench.fail("center in reset: return data not passed straight");
      end
    end
    center_low      = {center_low[1:0], !center_rst_n};
    fwd_word_before = center_fwd_lane_word;
    fwd_data_before = center_fwd_lane_data;
    ret_data_before = center_ret_bank_data;
  end

`endif

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Conflict-free stream of loads and stores, measured over 2,048 cycles
  task automatic test_workload();
    int accesses;
    bench.edge_limit = 4000;
    send(bench.default_config(19'($urandom)));
    fill_words(0, 512);

    accesses = 0;
    while (bench.window_last_edge < 0 || bench.edge_now < bench.window_last_edge + 4) begin
      bit [15:0] mask;
      int        kind;
      mask = bench.chance(5) ? 16'($urandom) : 16'hffff;
      kind = bench.below(100);
      if (kind < 35) begin
        send(bench.stream_request(1'b0, mask));
      end else if (kind < 60) begin
        send(bench.stream_request(1'b1, mask));
      end else if (kind < 82) begin
        send(bench.permuted_request(1'b0, bench.below(24), 0, 512, mask));
      end else begin
        send(bench.permuted_request(1'b1, bench.below(24), 0, 512, mask));
      end
      accesses++;
      if (accesses == 32) begin
        bench.window_first_edge = bench.edge_now + 1;
        bench.window_last_edge  = bench.window_first_edge + 2048;
      end
    end
    drain();

    // 64 bytes per accepted access over the window, in bytes per ns
    $display("FIGURE stream_gbps %0.3f",
             64.0 * bench.window_transfers / (bench.window_end_ns - bench.window_start_ns));
    $display("FIGURE load_latency_cycles %0d", bench.worst_free_latency);
    $display("FIGURE stream_start_ns %0.3f", bench.window_start_ns);
    $display("FIGURE stream_end_ns %0.3f", bench.window_end_ns);
  endtask

  // Sixteen lanes on one bank, on distinct words and on one word
  task automatic test_one_bank();
    bench.edge_limit = 2500;
    fill_words(0, 64);
    for (int round = 0; round < 10; round++) begin
      bit [3:0] bank;
      int       word;
      int       order [16];
      bit [3:0] banks [16];
      bit [8:0] words [16];
      bit [8:0] shuffled [16];
      bank = 4'($urandom);

      for (int lane = 0; lane < 16; lane++) begin
        order[lane] = lane;
      end
      bench.shuffle(order);
      for (int lane = 0; lane < 16; lane++) begin
        banks[lane] = bank;
        words[lane] = 9'(4 * order[lane] + bench.below(4));
      end
      send(bench.placed_request(1'b1, banks, words, 16'hffff));

      // The same words again, each from another lane
      for (int lane = 0; lane < 16; lane++) begin
        order[lane] = lane;
      end
      bench.shuffle(order);
      for (int lane = 0; lane < 16; lane++) begin
        shuffled[lane] = words[order[lane]];
      end
      send(bench.placed_request(1'b0, banks, shuffled, 16'hffff));

      // Stride zero puts every lane on one word
      word = bench.below(64);
      send(bench.strided_request(1'b1,
                                 model.window_base() + 32'(model.element_offset(4'($urandom), 9'(word))),
                                 32'd0, round[0] ? 16'hffff : 16'($urandom)));
      send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
      send(bench.strided_request(1'b0,
                                 model.window_base() + 32'(model.element_offset(4'($urandom), 9'(word))),
                                 32'd0, bench.random_mask()));

      send(bench.one_bank_request(1'b1, bank, bench.below(62), 2, 16'($urandom)));
      send(bench.one_bank_request(1'b0, bank, 0, 64, 16'hffff));
      send(bench.one_bank_request(1'b0, 4'($urandom), 0, 64, 16'($urandom)));
      if (bench.chance(50)) begin
        idle(bench.below(20));
      end
    end
    drain();
  endtask

  // Random conflicts over a few words, loads and stores mixed
  task automatic test_conflict();
    int first_word;
    int stride_choices [16] = '{0, 1, -1, 2, -2, 3, 5, -7, 8, 16, 17, -16, 32, 33, 128, -3};
    bench.edge_limit = 3000;
    first_word = bench.below(504);
    fill_words(first_word, 8);

    repeat (300) begin
      bit            store;
      bit [31:0]     region;
      vlsu_request_t request;
      store  = bench.chance(50);
      region = model.window_base() + 32'(16 * first_word);
      case (bench.below(4))
        0: begin
          int stride;
          stride  = bench.chance(80) ? stride_choices[bench.below(16)] : bench.below(129) - 64;
          request = bench.strided_request(store, region + 32'(bench.below(128)), 32'(stride),
                                          bench.random_mask());
        end
        1, 2: begin
          request        = bench.junk_request();
          request.opcode = {1'b0, store, 1'b1};
          request.base   = region;
          request.mask   = bench.random_mask();
          for (int lane = 0; lane < 16; lane++) begin
            request.index[16*lane +: 16] = 16'(bench.below(128));
          end
        end
        default: begin
          int spots [4];
          for (int k = 0; k < 4; k++) begin
            spots[k] = bench.below(128);
          end
          request        = bench.junk_request();
          request.opcode = {1'b0, store, 1'b1};
          request.base   = region;
          request.mask   = bench.random_mask();
          for (int lane = 0; lane < 16; lane++) begin
            request.index[16*lane +: 16] = 16'(spots[bench.below(4)]);
          end
        end
      endcase
      send(request);
      if (bench.chance(30)) begin
        idle(1 + bench.below(3));
      end
    end
    drain();
  endtask

  // Full permutations through the network, the longest loop among them
  task automatic test_loops();
    bench.edge_limit = 1200;
    for (int round = 0; round < 40; round++) begin
      int            pattern;
      int            order [16];
      int            lanes [16];
      bit [3:0]      bank [16];
      bit [8:0]      word [16];
      bit [3:0]      bank_read [16];
      bit [8:0]      word_read [16];
      pattern = round < 12 ? round : 9;
      bench.permutation(pattern, order);
      for (int lane = 0; lane < 16; lane++) begin
        bank[lane]  = 4'(order[lane]);
        word[lane]  = 9'($urandom);
        lanes[lane] = lane;
      end
      bench.shuffle(lanes);
      for (int lane = 0; lane < 16; lane++) begin
        bank_read[lane] = bank[lanes[lane]];
        word_read[lane] = word[lanes[lane]];
      end
      send(bench.placed_request(1'b1, bank, word, 16'hffff));
      send(bench.placed_request(1'b0, bank_read, word_read, 16'hffff));
      send(bench.placed_request(1'b0, bank, word, bench.chance(20) ? 16'($urandom) : 16'hffff));
      if (bench.chance(30)) begin
        idle(bench.below(4));
      end
    end

    // Every power-of-two stride, both signs
    for (int shift = 0; shift < 10; shift++) begin
      for (int sign = 0; sign < 2; sign++) begin
        int stride;
        int offset;
        stride = sign != 0 ? -(1 << shift) : (1 << shift);
        offset = sign != 0 ? 15 * (1 << shift) : 0;
        offset = offset + 16 * bench.below((8192 - 15 * (1 << shift)) / 16);
        send(bench.strided_request(1'b1, model.window_base() + 32'(offset), 32'(stride), 16'hffff));
        send(bench.strided_request(1'b0, model.window_base() + 32'(offset), 32'(stride), 16'hffff));
      end
    end

    // Back-to-back burst of random permutations
    repeat (96) begin
      send(bench.permuted_request(bench.chance(40), 9 + bench.below(8), 0, 512, 16'hffff));
    end
    drain();
  endtask

  // Configuration packets in the middle of traffic
  task automatic test_config();
    bench.edge_limit = 2000;
    fill_words(0, 64);
    for (int round = 0; round < 36; round++) begin
      bit [8:0]  rows [4];
      bit [18:0] window;
      bit [3:0]  bank;
      bit [8:0]  word;
      bit [31:0] element;
      bench.random_rows(rows);
      window = bench.chance(30) ? 19'($urandom) : model.window;
      bank   = 4'($urandom);
      word   = 9'(bench.below(64));

      case (round % 4)
        0: begin
          // Store, new mapping, then the same element and the moved one
          element = model.window_base() + 32'(model.element_offset(bank, word));
          send(bench.strided_request(1'b1, element, 32'd0, 16'h8000 >> bench.below(16)));
          send(bench.config_request(window, rows));
          send(bench.strided_request(1'b0, element, 32'd0, 16'hffff));
          send(bench.strided_request(1'b0, model.window_base() + 32'(element[12:0]), 32'd0, 16'hffff));
          send(bench.strided_request(1'b0, model.window_base() + 32'(model.element_offset(bank, word)), 32'd0,
                                     16'hffff));
          send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
        end
        1: begin
          send(bench.config_request(window, rows));
          send(bench.strided_request(1'b1, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
          bench.random_rows(rows);
          send(bench.config_request(window, rows));
          send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
          send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word + 3), 32'd5,
                                     bench.random_mask()));
        end
        2: begin
          // The packet arrives while a conflicting store still replays
          send(bench.one_bank_request(1'b1, bank, 0, 64, 16'hffff));
          send(bench.config_request(window, rows));
          send(bench.one_bank_request(1'b0, bank, 0, 64, 16'hffff));
          send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
        end
        default: begin
          // The old window faults after a move
          element = model.window_base() + 32'(16 * word);
          send(bench.strided_request(1'b0, element, 32'd1, 16'hffff));
          send(bench.config_request(window ^ 19'(1 << bench.below(19)), rows));
          send(bench.strided_request(1'b0, element, 32'd1, 16'hffff));
          send(bench.strided_request(1'b1, model.window_base() + 32'(16 * word + 8), 32'd1,
                                     bench.random_mask()));
          send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
        end
      endcase
      if (bench.chance(40)) begin
        idle(bench.below(12));
      end
    end
    send(bench.default_config('0));
    drain();
  endtask

  // Lanes outside the window and accesses with no performed lane
  task automatic test_fault();
    bench.edge_limit = 1200;
    fill_words(0, 16);
    fill_words(496, 16);

    for (int round = 0; round < 160; round++) begin
      bit            store;
      bit [31:0]     base;
      bit [31:0]     stride;
      bit [15:0]     mask;
      vlsu_request_t request;
      if (round % 40 == 0) begin
        send(bench.default_config(round == 40 ? 19'h7ffff : round == 80 ? 19'h00000 : 19'($urandom)));
      end
      store  = bench.chance(40);
      base   = model.window_base();
      stride = 32'd1;
      mask   = bench.random_mask();

      // Bases and strides that leave the window at either end or wrap
      case (bench.below(11))
        0: base = base - 32'(1 + bench.below(15));
        1: base = base + 32'(8177 + bench.below(15));
        2: begin
          base   = base + 32'(bench.below(256));
          stride = bench.chance(50) ? 32'd8192 : -32'sd8192;
        end
        3: begin
          base   = base + 32'(8191 - bench.below(16));
          stride = bench.chance(50) ? 32'd1 : -32'sd1;
        end
        4: begin
          base   = base + 32'(bench.below(16));
          stride = -32'sd1;
        end
        5: begin
          base   = base + 32'(bench.below(256));
          stride = $urandom;
          mask   = 16'h0000;
        end
        6: base = base + 32'(8192 * (1 + bench.below(8)) + bench.below(256));
        7: base = 32'hffff_fff0 + 32'(bench.below(16));
        8: begin
          base   = base + 32'(bench.below(256));
          stride = 32'h8000_0000 >> bench.below(18);
        end
        default: begin
          base = base + 32'(8000 + bench.below(100));
        end
      endcase
      request = bench.strided_request(store, base, stride, mask);

      // Indexed lanes that run past the top of the window
      if (base[12:0] >= 13'd8000 && bench.chance(50)) begin
        request.opcode[0] = 1'b1;
        for (int lane = 0; lane < 16; lane++) begin
          request.index[16*lane +: 16] = 16'(bench.below(400));
        end
      end
      send(request);

      // Runs of empty accesses
      if (bench.chance(8)) begin
        repeat (2 + bench.below(5)) begin
          send(bench.strided_request(bench.chance(30), $urandom, $urandom, 16'h0000));
        end
      end
      if (bench.chance(25)) begin
        idle(bench.below(4));
      end
    end

    // Random strides that bring one chosen lane into the window. The other
    // lanes land anywhere, so every carry of the lane address adders is
    // exercised where it decides the window check.
    bench.edge_limit = 2200;
    for (int round = 0; round < 480; round++) begin
      int unsigned lane;
      bit [31:0]   stride;
      bit [31:0]   target;
      if (round % 160 == 0) begin
        send(bench.default_config(19'($urandom)));
      end
      lane   = 1 + round % 15;
      stride = $urandom;
      target = model.window_base() + 32'(bench.below(8192));
      send(bench.strided_request(bench.chance(30), target - lane * stride, stride, 16'hffff));
    end

    // Read back both ends of the window for stray writes
    for (int word = 0; word < 16; word++) begin
      send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
      send(bench.strided_request(1'b0, model.window_base() + 32'(16 * (496 + word)), 32'd1, 16'hffff));
    end
    drain();
  endtask

  // Conflict chains that fill the replay queues while requests keep coming
  task automatic test_replay();
    bench.edge_limit = 2500;
    fill_words(0, 32);
    repeat (130) begin
      bit store;
      int kind;
      store = bench.chance(50);
      kind  = bench.below(100);
      if (kind < 40) begin
        send(bench.one_bank_request(store, 4'($urandom), 0, 32, 16'hffff));
      end else if (kind < 55) begin
        bit [3:0] bank [16];
        bit [8:0] word [16];
        bit [3:0] pair;
        pair = 4'($urandom);
        for (int lane = 0; lane < 16; lane++) begin
          bank[lane] = lane[0] ? pair : ~pair;
          word[lane] = 9'(bench.below(32));
        end
        send(bench.placed_request(store, bank, word, 16'hffff));
      end else if (kind < 80) begin
        send(bench.permuted_request(store, 9 + bench.below(8), 0, 32, 16'hffff));
      end else begin
        send(bench.strided_request(store, model.window_base() + 32'(16 * bench.below(32)), 32'd1,
                                   bench.random_mask()));
      end
    end
    drain();
    if (bench.ready_falls < 3) begin
      bench.fail($sformatf("req_ready fell only %0d times, the replay queues were not filled",
                           bench.ready_falls));
    end
  endtask

  // Reset swept over the cycles of a conflicting store
  task automatic test_reset();
    bench.edge_limit = 4500;
    fill_words(0, 64);
    for (int offset = 1; offset <= 30; offset++) begin
      bit [8:0]      rows [4];
      bit [3:0]      bank;
      bit [3:0]      banks [16];
      bit [8:0]      words [16];
      int            order [16];
      int            accept_edge;
      int            release_edge;
      int            low_edges;
      vlsu_request_t store;

      if (offset % 3 == 0) begin
        bench.random_rows(rows);
        send(bench.config_request(bench.chance(50) ? 19'($urandom) : '0, rows));
      end
      bank = 4'($urandom);
      for (int lane = 0; lane < 16; lane++) begin
        order[lane] = lane;
      end
      bench.shuffle(order);
      for (int lane = 0; lane < 16; lane++) begin
        banks[lane] = bank;
        words[lane] = 9'(4 * order[lane] + bench.below(4));
      end
      store = bench.placed_request(1'b1, banks, words, 16'hffff);
      wait_quiet();

      // The stages take reset at edge accept_edge + offset
      accept_edge  = bench.edge_now + 4;
      low_edges    = offset % 4 == 1 ? RESET_EDGES_MIN + 1 + bench.below(3) : RESET_EDGES_MIN;
      release_edge = accept_edge + offset - 3 + low_edges;
      bench.schedule_reset(accept_edge + offset - 3, low_edges);
      idle(1);
      send(bench.permuted_request(1'b0, 9 + bench.below(8), 0, 64, 16'hffff));
      send(bench.permuted_request(1'b1, 9 + bench.below(8), 64, 64, 16'hffff));
      send(store);
      if (bench.edge_now != accept_edge) begin
        bench.fail($sformatf("conflicting store accepted at edge %0d, planned %0d", bench.edge_now,
                             accept_edge));
      end

      // Traffic across the reset, held until req_ready rises again
      while (bench.edge_now < release_edge + 4) begin
        if (bench.chance(50)) begin
          send(bench.permuted_request(bench.chance(50), 9 + bench.below(8), 64, 64, 16'hffff));
        end else begin
          send(bench.strided_request(1'b0, model.window_base() + 32'(16 * bench.below(64)), 32'd1, 16'hffff));
        end
      end
      if (bench.edge_now != release_edge + 4) begin
        bench.fail($sformatf("first access after reset accepted at edge %0d, expected %0d", bench.edge_now,
                             release_edge + 4));
      end

      // Words of the interrupted store, then the rest of the bank
      send(bench.placed_request(1'b0, banks, words, 16'hffff));
      send(bench.strided_request(1'b0, model.window_base() + 32'(16 * bench.below(64)), 32'd1, 16'hffff));
      send(bench.one_bank_request(1'b0, bank, 0, 64, 16'hffff));
      send(bench.permuted_request(1'b0, 9 + bench.below(8), 64, 64, 16'hffff));
    end
    drain();
  endtask

  // Everything at random, with resets of random length
  task automatic test_mixed();
    int reset_round [2];
    bench.edge_limit = 3000;
    fill_words(0, 32);
    reset_round[0] = 60 + bench.below(80);
    reset_round[1] = 200 + bench.below(80);
    for (int round = 0; round < 320; round++) begin
      bit store;
      int kind;
      store = bench.chance(50);
      kind  = bench.below(100);
      if (round == reset_round[0] || round == reset_round[1]) begin
        bench.schedule_reset(bench.edge_now + 2 + bench.below(12), RESET_EDGES_MIN + bench.below(4));
      end
      if (kind < 6) begin
        bit [8:0] rows [4];
        bench.random_rows(rows);
        send(bench.config_request(bench.chance(70) ? model.window : 19'($urandom), rows));
      end else if (kind < 12) begin
        send(bench.strided_request(store, model.window_base() + 32'(8100 + bench.below(200)),
                                   32'(bench.below(64)),
                                   bench.random_mask()));
      end else if (kind < 40) begin
        send(bench.permuted_request(store, 9 + bench.below(8), 0, 32, bench.random_mask()));
      end else if (kind < 55) begin
        send(bench.stream_request(store, bench.random_mask()));
      end else if (kind < 70) begin
        send(bench.one_bank_request(store, 4'($urandom), 0, 32, bench.random_mask()));
      end else begin
        vlsu_request_t request;
        request        = bench.junk_request();
        request.opcode = {1'b0, store, 1'b1};
        request.base   = model.window_base();
        request.mask   = bench.random_mask();
        for (int lane = 0; lane < 16; lane++) begin
          request.index[16*lane +: 16] = 16'(bench.below(512));
        end
        send(request);
      end
      if (bench.chance(30)) begin
        idle(1 + bench.below(4));
      end
    end
    drain();
  endtask

  // Resets of exactly the minimum length after a random start: alone, with
  // a configuration to undo, and with a load and a conflicting store in
  // flight. The first access after each reset is offered while rst_n is
  // still low, so it must be accepted at the first edge that allows it.
  task automatic test_start();
    int stores_cut;
    bench.edge_limit = 6000;
    stores_cut       = 0;

    // The power-on reset follows the random requests of the start
    while (bench.edge_now < bench.reset_low_from + 2) begin
      idle(1);
    end
    send(bench.permuted_request(1'b0, 9 + bench.below(8), 0, 64, 16'hffff));
    if (bench.edge_now != bench.reset_low_until + 4) begin
      bench.fail($sformatf("first access after power-on accepted at edge %0d, expected %0d", bench.edge_now,
                           bench.reset_low_until + 4));
    end
    fill_words(0, 64);

    for (int round = 0; round < 16; round++) begin
      bit [3:0]      bank;
      bit [3:0]      banks [16];
      bit [8:0]      words [16];
      bit [3:0]      read_banks [16];
      bit [8:0]      read_words [16];
      int            order [16];
      int            store_edge;
      int            release_edge;
      int            read_edge;
      vlsu_request_t store;
      vlsu_request_t previous;

      // Conflicting store: one bank, a distinct word for each lane, written
      // once before so that every word's old value is known
      bank = 4'($urandom);
      for (int lane = 0; lane < 16; lane++) begin
        order[lane] = lane;
      end
      bench.shuffle(order);
      for (int lane = 0; lane < 16; lane++) begin
        banks[lane] = bank;
        words[lane] = 9'(4 * order[lane] + bench.below(4));
      end
      store    = bench.placed_request(1'b1, banks, words, 16'hffff);
      previous = bench.placed_request(1'b1, banks, words, 16'hffff);
      send(previous);
      wait_quiet();
      idle(bench.below(6));

      if (round % 2 == 0) begin
        bit [8:0]      rows [4];
        vlsu_request_t first;

        // Reset alone, after a configuration that it must undo
        first = bench.chance(50) ? store : bench.permuted_request(1'b0, 9 + bench.below(8), 0, 64, 16'hffff);
        if (round % 4 == 0) begin
          bench.random_rows(rows);
          send(bench.config_request(19'($urandom), rows));
          wait_quiet();
        end
        release_edge = bench.edge_now + 2 + bench.below(4) + RESET_EDGES_MIN;
        bench.schedule_reset(release_edge - RESET_EDGES_MIN, RESET_EDGES_MIN);
        while (bench.edge_now < release_edge - RESET_EDGES_MIN + 2) begin
          idle(1);
        end
        send(first);
      end else begin

        // Load, conflicting store and a load of its words, the stages reset
        // somewhere from the store's acceptance to the second load's response
        store_edge   = bench.edge_now + 3;
        release_edge = store_edge + 1 + bench.below(48) - 3 + RESET_EDGES_MIN;
        bench.schedule_reset(release_edge - RESET_EDGES_MIN, RESET_EDGES_MIN);
        idle(1);
        send(bench.permuted_request(1'b0, 9 + bench.below(8), 0, 64, 16'hffff));
        send(store);
        if (bench.edge_now != store_edge) begin
          bench.fail($sformatf("conflicting store accepted at edge %0d, planned %0d", bench.edge_now, store_edge));
        end
        bench.shuffle(order);
        for (int lane = 0; lane < 16; lane++) begin
          read_banks[lane] = banks[order[lane]];
          read_words[lane] = words[order[lane]];
        end
        send(bench.placed_request(1'b0, read_banks, read_words, 16'hffff));
        while (bench.edge_now < release_edge + 4) begin
          send(bench.permuted_request(1'b0, 9 + bench.below(8), 0, 64, 16'($urandom)));
        end
      end
      if (bench.edge_now != release_edge + 4) begin
        bench.fail($sformatf("first access after reset accepted at edge %0d, expected %0d", bench.edge_now,
                             release_edge + 4));
      end

      // Words of the store and of the fill, then the whole bank
      send(bench.placed_request(1'b0, banks, words, 16'hffff));
      read_edge = bench.edge_now;
      send(bench.permuted_request(1'b0, 9 + bench.below(8), 0, 64, 16'hffff));
      send(bench.one_bank_request(1'b0, bank, 0, 64, 16'hffff));
      wait_quiet();

      // A store cut by the reset keeps whole grants, which on one bank are
      // its lanes in order, so the written lanes must be 0 to k - 1
      if (!bench.response_data.exists(read_edge)) begin
        bench.fail($sformatf("no response to the read of the store's words, accepted at edge %0d", read_edge));
      end else begin
        bit [511:0] seen;
        int         written;
        seen    = bench.response_data[read_edge];
        written = 0;
        for (int lane = 0; lane < 16; lane++) begin
          bit [31:0] value;
          value = seen[32*lane +: 32];
          if (value == store.wdata[32*lane +: 32] && value != previous.wdata[32*lane +: 32]) begin
            if (written != lane) begin
              bench.fail($sformatf("store cut by reset wrote lane %0d but not lane %0d", lane, written));
            end
            written++;
          end else if (value != previous.wdata[32*lane +: 32]) begin
            bench.fail($sformatf("lane %0d of the cut store holds %08h, neither its old nor its new data", lane,
                                 value));
          end
        end
        stores_cut += written > 0 && written < 16;
      end
    end
    drain();
    $display("stores cut by reset in mid-grant: %0d", stores_cut);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int period_ps;
    int queue_entries;

    // Both half periods are whole picoseconds, so the period is exact
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    clk       = 1'b0;
    fork
      forever begin
        #(low_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
    join_none

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    bench       = new();
    model       = bench.model;
    bench.trace = $test$plusargs("trace");
    if ($value$plusargs("queue_entries=%d", queue_entries)) begin
      bench.queue_low  = queue_entries;
      bench.queue_high = queue_entries;
    end

    // Power-on reset of the minimum length, nothing offered before edge 3.
    // The start and reset tests first send random requests into the design
    // before its reset, and none of them is judged.
    start_edges = test_name == "start" || test_name == "reset" ? 40 + bench.below(160) : 0;
    bench.schedule_reset(1 + start_edges, RESET_EDGES_MIN);
    rst_n   = bench.reset_level(1);
    scan_en = 1'b0;
    scan_in = '0;
    drive_request(bench.junk_request(), start_edges > 0);

    // The design's own assertions watch state that stays random until the
    // first reset has acted, so they are held off until twelve edges after
    // rst_n falls.
    $assertoff;
    fork
      begin
        repeat (start_edges + 12) @(posedge clk);
        $asserton;
      end
    join_none

    fork
      run_channel();
    join_none
    idle(3);

    case (test_name)
      "workload": test_workload();
      "onebank":  test_one_bank();
      "conflict": test_conflict();
      "loops":    test_loops();
      "config":   test_config();
      "fault":    test_fault();
      "replay":   test_replay();
      "reset":    test_reset();
      "mixed":    test_mixed();
      "start":    test_start();
      default:    bench.fail({"unknown test ", test_name});
    endcase

    if (bench.resets_seen <= 1 && bench.accepted_loads != bench.responses_seen) begin
      bench.fail($sformatf("%0d loads accepted but %0d responses seen", bench.accepted_loads,
                           bench.responses_seen));
    end
    if (bench.accepted_loads == 0) begin
      bench.fail("no load was accepted");
    end

    $display("test %s seed %0d: %0d edges, %0d accesses, %0d loads, %0d responses, %0d configuration packets",
             test_name, seed, bench.edge_now, bench.accepted_accesses, bench.accepted_loads,
             bench.responses_seen, bench.accepted_configs);
    $display("resets %0d, req_ready falls %0d, queue entries %0d to %0d, conflict-free latency up to %0d",
             bench.resets_seen, bench.ready_falls, bench.queue_low, bench.queue_high,
             bench.worst_free_latency);
    $display("latest response %0d edges after its due edge, %0d words unknown",
             bench.worst_latency_over_due, model.unknown_words());
`ifdef CENTER_BENCH
    $display("center ports checked in reset in %0d cycles", center_checks);
    if (center_checks < RESET_EDGES_MIN * bench.resets_seen) begin
      bench.fail($sformatf("center ports checked in only %0d reset cycles for %0d resets", center_checks,
                           bench.resets_seen));
    end
`endif
    if (!bench.failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
