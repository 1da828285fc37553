--- a/rtl/vlsu_address.sv
+++ b/rtl/vlsu_address.sv
@@ -72,7 +72,8 @@
   // ==========================================================================
 
   // Lane 4s+j adds base + j*stride + 4s*stride from shifted strides, or base
-  // + index when indexed. The sum stays in carry-save form with only bits 5:0
+  // + index when indexed. The index is a signed offset, sign-extended to 32
+  // bits. The sum stays in carry-save form with only bits 5:0
   // resolved here and bits 12:6 at edge 3, so that neither edge holds a long
   // carry chain.
 
@@ -105,7 +106,9 @@
   logic [31:0]       index_term [4];
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_index
-    assign index_term[lane] = request_use_index ? {16'd0, request_index[16*lane +: 16]} : 32'd0;
+    assign index_term[lane] = request_use_index
+                            ? {{16{request_index[16*lane+15]}}, request_index[16*lane +: 16]}
+                            : 32'd0;
   end
 
   // Lane 0: base and slice terms
