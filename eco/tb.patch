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
@@ -378,6 +386,13 @@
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
       return request;
     endfunction
 
@@ -527,6 +542,7 @@
         return;
       end
       accepted_accesses++;
+      performed_lanes += $countones(access.performed);
 
       // Grant register five edges after acceptance, one grant cycle per lane
       // that shares a bank, and the head advance six edges after the last grant
@@ -885,6 +901,7 @@
     $display("FIGURE load_latency_cycles %0d", bench.worst_free_latency);
     $display("FIGURE stream_start_ns %0.3f", bench.window_start_ns);
     $display("FIGURE stream_end_ns %0.3f", bench.window_end_ns);
+    $display("performed lanes: %0d", bench.performed_lanes);
   endtask
 
   // Sixteen lanes on one bank, on distinct words and on one word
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
