# ============================================================================
# model.patch : release 1.1 signed index offset in the reference model
# ============================================================================
--- a/model/vlsu_model.sv
+++ b/model/vlsu_model.sv
@@ -130,8 +130,10 @@
     endfunction
 
     function bit [31:0] lane_address(vlsu_request_t request, int lane);
+      bit [15:0] index;
       if (request.opcode[OPCODE_INDEXED]) begin
-        return request.base + 32'(request.index[16*lane +: 16]);
+        index = request.index[16*lane +: 16];
+        return request.base + {{16{index[15]}}, index};
       end
       return request.base + request.stride * 32'(lane);
     endfunction
