# ============================================================================
# tb.patch : release 1.1 signed index offset in the testbenches
# ============================================================================
--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -91,6 +91,7 @@
     int            accepted_accesses;
     int            accepted_configs;
     int            accepted_loads;
+    int            performed_lanes;
     int            responses_seen;
     int            worst_free_latency;
     int            worst_latency_over_due;
@@ -126,6 +127,7 @@
       accepted_accesses      = 0;
       accepted_configs       = 0;
       accepted_loads         = 0;
+      performed_lanes        = 0;
       responses_seen         = 0;
       worst_free_latency     = 0;
       worst_latency_over_due = -100;
@@ -369,8 +371,14 @@
     function vlsu_request_t placed_request(bit store, bit [3:0] bank [16], bit [8:0] word [16],
                                            bit [15:0] mask);
       vlsu_request_t request;
+      vlsu_access    access;
       int            lift;
-      lift           = chance(25) ? 0 : below(65536 - 8192 + 1);
+
+      // The lift runs from -32,768 to 24,576, so that lift plus element
+      // offset is a signed 16-bit index and a negative lift puts the base
+      // above the window. The range has as many values as the lift of
+      // release 1.0.1, so every run draws the same random numbers as there.
+      lift           = chance(25) ? 0 : below(65536 - 8192 + 1) - 32768;
       request        = junk_request();
       request.opcode = {1'b0, store, 1'b1};
       request.base   = model.window_base() - 32'(lift);
@@ -378,9 +386,66 @@
       for (int lane = 0; lane < 16; lane++) begin
         request.index[16*lane +: 16] = 16'(lift + int'(model.element_offset(bank[lane], word[lane])));
       end
+
+      // A fault here would drop the lanes silently, with the model agreeing
+      access = model.map(request);
+      if (access.faulted != 0) begin
+        fail($sformatf("placed access from base %08h with lift %0d faults lanes %04h", request.base, lift,
+                       access.faulted));
+      end
+      return request;
+    endfunction
+
+    function vlsu_request_t indexed_request(bit store, bit [31:0] base, bit [15:0] index [16],
+                                            bit [15:0] mask);
+      vlsu_request_t request;
+      request        = junk_request();
+      request.opcode = {1'b0, store, 1'b1};
+      request.base   = base;
+      request.mask   = mask;
+      for (int lane = 0; lane < 16; lane++) begin
+        request.index[16*lane +: 16] = index[lane];
+      end
       return request;
     endfunction
 
+    // Indices that take lane i from base to bank[i] and word[i] of the window
+    function void reach(bit [31:0] base, bit [3:0] bank [16], bit [8:0] word [16], ref bit [15:0] index [16]);
+      for (int lane = 0; lane < 16; lane++) begin
+        int offset;
+        offset = int'(model.window_base() + 32'(model.element_offset(bank[lane], word[lane])) - base);
+        if (offset < -32768 || offset > 32767) begin
+          fail($sformatf("base %08h is %0d elements from bank %0d word %0d, outside the index range", base,
+                         offset, bank[lane], word[lane]));
+        end
+        index[lane] = 16'(offset);
+      end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Outcomes worked out for the directed cases
+    // ------------------------------------------------------------------------
+
+    // Run on the model before the access is sent, so that a model with the
+    // wrong address rule fails here even when the design agrees with it
+    function void expect_performed(string name, vlsu_request_t request, bit [15:0] performed);
+      vlsu_access access;
+      access = model.map(request);
+      if (access.performed != performed || access.faulted != (request.mask & ~performed)) begin
+        fail($sformatf("%s: model performs %04h and faults %04h, expected %04h and %04h", name,
+                       access.performed, access.faulted, performed, request.mask & ~performed));
+      end
+    endfunction
+
+    function void expect_address(string name, vlsu_request_t request, int lane, bit [31:0] address);
+      bit [31:0] seen;
+      seen = model.lane_address(request, lane);
+      if (seen != address) begin
+        fail($sformatf("%s: lane %0d index %04h from base %08h reaches %08h, expected %08h", name, lane,
+                       request.index[16*lane +: 16], request.base, seen, address));
+      end
+    endfunction
+
     function vlsu_request_t config_request(bit [18:0] window, bit [8:0] rows [4]);
       vlsu_request_t request;
       request                = junk_request();
@@ -527,6 +592,7 @@
         return;
       end
       accepted_accesses++;
+      performed_lanes += $countones(access.performed);
 
       // Grant register five edges after acceptance, one grant cycle per lane
       // that shares a bank, and the head advance six edges after the last grant
@@ -885,6 +951,7 @@
     $display("FIGURE load_latency_cycles %0d", bench.worst_free_latency);
     $display("FIGURE stream_start_ns %0.3f", bench.window_start_ns);
     $display("FIGURE stream_end_ns %0.3f", bench.window_end_ns);
+    $display("performed lanes: %0d", bench.performed_lanes);
   endtask
 
   // Sixteen lanes on one bank, on distinct words and on one word
@@ -1484,6 +1551,366 @@
   endtask
 
   // ==========================================================================
+  // Signed index offsets
+  // ==========================================================================
+
+  task automatic send_expected(string name, vlsu_request_t request, bit [15:0] performed);
+    bench.expect_performed(name, request, performed);
+    send(request);
+  endtask
+
+  // Base 8,192 to 32,768 elements above the window base, from which every
+  // element of the window takes a negative index
+  function automatic bit [31:0] base_above();
+    return model.window_base() + 32'h2000 + 32'(bench.below(24577));
+  endfunction
+
+  function automatic void random_places(ref bit [3:0] bank [16], ref bit [8:0] word [16], input int words);
+    int order [16];
+    bench.permutation(9 + bench.below(8), order);
+    for (int lane = 0; lane < 16; lane++) begin
+      bank[lane] = 4'(order[lane]);
+      word[lane] = 9'(bench.below(words));
+    end
+  endfunction
+
+  // Store to random places from one base, then load them in another lane
+  // order from a second base
+  task automatic store_and_load(string name, bit [31:0] store_base, bit [31:0] load_base);
+    bit [3:0]  bank [16];
+    bit [8:0]  word [16];
+    bit [3:0]  bank_read [16];
+    bit [8:0]  word_read [16];
+    bit [15:0] index [16];
+    int        order [16];
+    random_places(bank, word, 512);
+    bench.reach(store_base, bank, word, index);
+    send_expected(name, bench.indexed_request(1'b1, store_base, index, 16'hffff), 16'hffff);
+
+    for (int lane = 0; lane < 16; lane++) begin
+      order[lane] = lane;
+    end
+    bench.shuffle(order);
+    for (int lane = 0; lane < 16; lane++) begin
+      bank_read[lane] = bank[order[lane]];
+      word_read[lane] = word[order[lane]];
+    end
+    bench.reach(load_base, bank_read, word_read, index);
+    send_expected(name, bench.indexed_request(1'b0, load_base, index, 16'hffff), 16'hffff);
+  endtask
+
+  task automatic read_words(int first_word, int words);
+    for (int word = first_word; word < first_word + words; word++) begin
+      send(bench.strided_request(1'b0, model.window_base() + 32'(16 * word), 32'd1, 16'hffff));
+    end
+  endtask
+
+  // Negative offsets into the window from above, lanes below its base and
+  // both ends of the index range, in a window at 0x0001_0000
+  task automatic test_signed_window();
+    bit [15:0]     index [16];
+    bit [31:0]     window;
+    bit [31:0]     base;
+    bit [15:0]     mask;
+    vlsu_request_t request;
+    bench.edge_limit = 2500;
+    send(bench.default_config(19'h00008));
+    window = model.window_base();
+    fill_words(0, 32);
+    fill_words(496, 16);
+
+    // Index 16'hfff0 from base 0x0001_0020 reaches 0x0001_0010, which
+    // release 1.0.1 took to 0x0002_0010 and faulted
+    base = window + 32'h20;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'hfff0 + 16'(lane);
+    end
+    request = bench.indexed_request(1'b0, base, index, 16'hffff);
+    bench.expect_address("base 0x0001_0020", request, 0, 32'h0001_0010);
+    bench.expect_address("base 0x0001_0020", request, 15, 32'h0001_001f);
+    send_expected("base 0x0001_0020", request, 16'hffff);
+    send_expected("base 0x0001_0020", bench.indexed_request(1'b1, base, index, 16'hffff), 16'hffff);
+    mask = bench.random_mask();
+    send_expected("base 0x0001_0020", bench.indexed_request(1'b0, base, index, mask), mask);
+    read_words(1, 1);
+
+    // Random places from bases above the window
+    repeat (12) begin
+      store_and_load("from above", base_above(), base_above());
+    end
+
+    // Lanes 0 to 3 fall below the window base
+    base = window + 32'd4;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'(lane - 8);
+    end
+    request = bench.indexed_request(1'b0, base, index, 16'hffff);
+    bench.expect_address("below window", request, 3, 32'h0000_ffff);
+    bench.expect_address("below window", request, 4, 32'h0001_0000);
+    send_expected("below window", request, 16'hfff0);
+    send_expected("below window", bench.indexed_request(1'b1, base, index, 16'hffff), 16'hfff0);
+    send_expected("below window", request, 16'hfff0);
+
+    // 16'h8000 from half the window's width above reaches the window base,
+    // and 16'h7fff from there goes past the top
+    base = window + 32'h8000;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = lane < 8 ? 16'h8000 + 16'(16 * lane) : 16'h7fff - 16'(16 * (lane - 8));
+    end
+    request = bench.indexed_request(1'b0, base, index, 16'hffff);
+    bench.expect_address("index ends", request, 0, 32'h0001_0000);
+    bench.expect_address("index ends", request, 8, 32'h0001_ffff);
+    send_expected("index ends", request, 16'h00ff);
+    send_expected("index ends", bench.indexed_request(1'b1, base, index, 16'hffff), 16'h00ff);
+    send_expected("index ends", request, 16'h00ff);
+
+    // 16'h7fff reaches the top word from below, and 16'h8000 from the same
+    // base falls 32,768 elements under the window base
+    base = window + 32'h1ff0 - 32'h7fff;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = lane < 15 ? 16'h7fff - 16'(16 * lane) : 16'h8000;
+    end
+    request = bench.indexed_request(1'b0, base, index, 16'hffff);
+    bench.expect_address("index ends", request, 0, 32'h0001_1ff0);
+    bench.expect_address("index ends", request, 15, 32'h0000_1ff1);
+    send_expected("index ends", request, 16'h7fff);
+    send_expected("index ends", bench.indexed_request(1'b1, base, index, 16'hffff), 16'h7fff);
+    send_expected("index ends", request, 16'h7fff);
+
+    // Every lane below the window. Release 1.0.1 took these lanes to words 8
+    // to 23, so the stores must leave those words as the fill wrote them.
+    base = window - 32'h8000 + 32'h80;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'h8000 + 16'(16 * lane);
+    end
+    request = bench.indexed_request(1'b0, base, index, 16'hffff);
+    bench.expect_address("all below", request, 0, 32'h0000_0080);
+    send_expected("all below", request, 16'h0000);
+    send_expected("all below", bench.indexed_request(1'b1, base, index, 16'hffff), 16'h0000);
+    send_expected("all below", bench.indexed_request(1'b1, base, index, bench.random_mask()), 16'h0000);
+    send_expected("all below", request, 16'h0000);
+
+    // Both ends of the window for stray writes
+    read_words(0, 32);
+    read_words(496, 16);
+    drain();
+  endtask
+
+  // Lanes that wrap around address 0 into a window at the top of the
+  // address space, and around 2^32 into a window at the bottom
+  task automatic test_signed_wrap();
+    bit [15:0]     index [16];
+    bit [31:0]     base;
+    vlsu_request_t request;
+    bench.edge_limit = 2500;
+
+    // Window at 0xffff_e000
+    send(bench.default_config(19'h7ffff));
+    fill_words(0, 32);
+    fill_words(496, 16);
+
+    base = 32'h0000_0000;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'hffff - 16'(16 * lane);
+    end
+    request = bench.indexed_request(1'b1, base, index, 16'hffff);
+    bench.expect_address("wrap below 0", request, 0, 32'hffff_ffff);
+    bench.expect_address("wrap below 0", request, 15, 32'hffff_ff0f);
+    send_expected("wrap below 0", request, 16'hffff);
+    request.opcode[OPCODE_STORE] = 1'b0;
+    send_expected("wrap below 0", request, 16'hffff);
+
+    // Lanes 0 to 6 wrap into the window, lane 7 reaches address 0
+    base = 32'h0000_0008;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'(8 * lane - 64);
+    end
+    request = bench.indexed_request(1'b1, base, index, 16'hffff);
+    bench.expect_address("wrap below 0", request, 6, 32'hffff_fff8);
+    bench.expect_address("wrap below 0", request, 7, 32'h0000_0000);
+    send_expected("wrap below 0", request, 16'h007f);
+    request.opcode[OPCODE_STORE] = 1'b0;
+    send_expected("wrap below 0", request, 16'h007f);
+
+    repeat (8) begin
+      store_and_load("wrap below 0", 32'(bench.below(24577)), 32'(bench.below(24577)));
+    end
+    read_words(0, 32);
+    read_words(496, 16);
+
+    // Window at 0
+    send(bench.default_config(19'h00000));
+    fill_words(0, 32);
+    fill_words(496, 16);
+
+    base = 32'hffff_fff0;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'h0010 + 16'(16 * lane);
+    end
+    request = bench.indexed_request(1'b1, base, index, 16'hffff);
+    bench.expect_address("wrap past 2^32", request, 0, 32'h0000_0000);
+    send_expected("wrap past 2^32", request, 16'hffff);
+    request.opcode[OPCODE_STORE] = 1'b0;
+    send_expected("wrap past 2^32", request, 16'hffff);
+
+    // 16'h7fff reaches address 0 and the lanes under it wrap to the top
+    base = 32'hffff_8001;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'h7fff - 16'(lane);
+    end
+    request = bench.indexed_request(1'b0, base, index, 16'hffff);
+    bench.expect_address("wrap past 2^32", request, 0, 32'h0000_0000);
+    bench.expect_address("wrap past 2^32", request, 1, 32'hffff_ffff);
+    send_expected("wrap past 2^32", request, 16'h0001);
+
+    // Negative offsets from just above address 0 leave the window at its base
+    base = 32'h0000_0010;
+    for (int lane = 0; lane < 16; lane++) begin
+      index[lane] = 16'hfff0 - 16'(lane);
+    end
+    request = bench.indexed_request(1'b1, base, index, 16'hffff);
+    bench.expect_address("wrap below 0", request, 0, 32'h0000_0000);
+    bench.expect_address("wrap below 0", request, 15, 32'hffff_fff1);
+    send_expected("wrap below 0", request, 16'h0001);
+    request.opcode[OPCODE_STORE] = 1'b0;
+    send_expected("wrap below 0", request, 16'h0001);
+
+    repeat (8) begin
+      store_and_load("wrap past 2^32", 32'hffff_ffff - 32'(bench.below(24576)),
+                     32'hffff_ffff - 32'(bench.below(24576)));
+    end
+    read_words(0, 32);
+    read_words(496, 16);
+    drain();
+  endtask
+
+  // The outcomes of accesses that meet, every access with negative offsets
+  // from a base above the window
+  task automatic test_signed_order();
+    bench.edge_limit = 3500;
+    send(bench.default_config(19'($urandom)));
+    fill_words(0, 64);
+
+    for (int round = 0; round < 6; round++) begin
+      bit [3:0]      bank [16];
+      bit [8:0]      word [16];
+      bit [3:0]      bank_read [16];
+      bit [8:0]      word_read [16];
+      bit [15:0]     index [16];
+      bit [15:0]     read_index [16];
+      bit [15:0]     other_index [16];
+      bit [31:0]     base;
+      bit [31:0]     read_base;
+      bit [31:0]     other_base;
+      bit [31:0]     window;
+      bit [15:0]     mask;
+      bit [8:0]      rows [4];
+      int            order [16];
+      vlsu_request_t request;
+
+      // Lanes of one access on one bank, served one per cycle
+      bank[0] = 4'($urandom);
+      for (int lane = 0; lane < 16; lane++) begin
+        order[lane] = lane;
+      end
+      bench.shuffle(order);
+      for (int lane = 0; lane < 16; lane++) begin
+        bank[lane] = bank[0];
+        word[lane] = 9'(4 * order[lane] + bench.below(4));
+      end
+      base = base_above();
+      bench.reach(base, bank, word, index);
+      send_expected("one bank", bench.indexed_request(1'b1, base, index, 16'hffff), 16'hffff);
+      bench.shuffle(order);
+      for (int lane = 0; lane < 16; lane++) begin
+        bank_read[lane] = bank[order[lane]];
+        word_read[lane] = word[order[lane]];
+      end
+      read_base = base_above();
+      bench.reach(read_base, bank_read, word_read, read_index);
+      send_expected("one bank", bench.indexed_request(1'b0, read_base, read_index, 16'hffff), 16'hffff);
+
+      // Lanes of one store on one word, then of one load on that word
+      for (int lane = 0; lane < 16; lane++) begin
+        word[lane] = word[0];
+      end
+      base = base_above();
+      bench.reach(base, bank, word, index);
+      mask = bench.random_mask() | 16'h8000;
+      send_expected("one word", bench.indexed_request(1'b1, base, index, mask), mask);
+      read_base = base_above();
+      bench.reach(read_base, bank, word, read_index);
+      send_expected("one word", bench.indexed_request(1'b0, read_base, read_index, 16'hffff), 16'hffff);
+      send(bench.strided_request(1'b0, model.window_base() + 32'(model.element_offset(bank[0], word[0])),
+                                 32'd0, 16'hffff));
+
+      // Store then load, load then store, store then store, back to back
+      random_places(bank, word, 64);
+      base       = base_above();
+      read_base  = base_above();
+      other_base = base_above();
+      bench.reach(base, bank, word, index);
+      bench.shuffle(order);
+      for (int lane = 0; lane < 16; lane++) begin
+        bank_read[lane] = bank[order[lane]];
+        word_read[lane] = word[order[lane]];
+      end
+      bench.reach(read_base, bank_read, word_read, read_index);
+      bench.reach(other_base, bank, word, other_index);
+      send_expected("store, load", bench.indexed_request(1'b1, base, index, 16'hffff), 16'hffff);
+      send_expected("store, load", bench.indexed_request(1'b0, read_base, read_index, 16'hffff), 16'hffff);
+      send_expected("load, store", bench.indexed_request(1'b1, other_base, other_index, 16'hffff), 16'hffff);
+      send_expected("store, store", bench.indexed_request(1'b1, base, index, 16'hffff), 16'hffff);
+      send_expected("store, store", bench.indexed_request(1'b0, read_base, read_index, 16'hffff), 16'hffff);
+
+      // Configuration between two loads of the same elements
+      request = bench.indexed_request(1'b0, read_base, read_index, 16'hffff);
+      send_expected("configuration", request, 16'hffff);
+      bench.random_rows(rows);
+      send(bench.config_request(model.window, rows));
+      send_expected("configuration", request, 16'hffff);
+
+      // Store, configuration, load of the same element address. With the
+      // window moved the address faults, and the same offsets from the new
+      // window read the stored words.
+      request = bench.indexed_request(1'b1, base, index, 16'hffff);
+      send_expected("store, configuration, load", request, 16'hffff);
+      request.opcode[OPCODE_STORE] = 1'b0;
+      bench.random_rows(rows);
+      if (round % 2 == 0) begin
+        send(bench.config_request(model.window, rows));
+        send_expected("store, configuration, load", request, 16'hffff);
+      end else begin
+        window = model.window_base();
+        send(bench.config_request(model.window ^ 19'(1 << bench.below(19)), rows));
+        send_expected("store, configuration, load", request, 16'h0000);
+        request.base = request.base - window + model.window_base();
+        send_expected("store, configuration, load", request, 16'hffff);
+        fill_words(0, 64);
+      end
+
+      // Lanes 8 to 15 below the window, then no lane in it, as loads and
+      // stores
+      base = model.window_base() + 32'd8;
+      for (int lane = 0; lane < 16; lane++) begin
+        index[lane] = lane < 8 ? 16'(16 * lane) : 16'hfff0 - 16'(16 * lane);
+      end
+      send_expected("outside window", bench.indexed_request(1'b1, base, index, 16'hffff), 16'h00ff);
+      send_expected("outside window", bench.indexed_request(1'b0, base, index, 16'hffff), 16'h00ff);
+      for (int lane = 0; lane < 16; lane++) begin
+        index[lane] = 16'hff00 - 16'(16 * lane);
+      end
+      send_expected("no lane performed", bench.indexed_request(1'b1, base, index, 16'hffff), 16'h0000);
+      send_expected("no lane performed", bench.indexed_request(1'b0, base, index, 16'hffff), 16'h0000);
+      if (bench.chance(50)) begin
+        idle(bench.below(8));
+      end
+    end
+    read_words(0, 64);
+    drain();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1553,11 +1980,21 @@
       "conflict": test_conflict();
       "loops":    test_loops();
       "config":   test_config();
-      "fault":    test_fault();
+      // The signed-index cases of release 1.1 follow the frozen fault case,
+      // so that the standard runs stay at twelve.
+      "fault": begin
+        test_fault();
+        test_signed_window();
+        test_signed_wrap();
+        test_signed_order();
+      end
       "replay":   test_replay();
       "reset":    test_reset();
       "mixed":    test_mixed();
       "start":    test_start();
+      "signed_window": test_signed_window();
+      "signed_wrap":   test_signed_wrap();
+      "signed_order":  test_signed_order();
       default:    bench.fail({"unknown test ", test_name});
     endcase
 
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -68,6 +68,9 @@
     "+test=mixed +seed=3"
     "+test=mixed +seed=4 +verilator+rand+reset+2 +verilator+seed+9"
     "+test=start +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
+    "+test=signed_window"
+    "+test=signed_wrap"
+    "+test=signed_order"
   )
 fi
 
--- a/tests/unit/vlsu_slice_tb.sv
+++ b/tests/unit/vlsu_slice_tb.sv
@@ -150,7 +150,7 @@
     access.load      = ~request.opcode[OP_STORE];
     for (int lane = 0; lane < 16; lane++) begin
       if (request.opcode[OP_INDEXED]) begin
-        address = request.base + {16'd0, request.index[lane]};
+        address = request.base + {{16{request.index[lane][15]}}, request.index[lane]};
       end else begin
         address = request.base + 32'(lane) * request.stride;
       end
