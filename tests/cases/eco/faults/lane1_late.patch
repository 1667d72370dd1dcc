Planted fault in release 1.2's patched RTL, for make eco-check-faults: lane 1 takes the bit
through a third stage, a clk cycle after lane 0.
Written by hand, as a diff against the patched copy that make eco-source writes.

--- a/rtl/top/emt_top.sv
+++ b/rtl/top/emt_top.sv
@@ -670,6 +670,9 @@
     .q     (mask_hit_error)
   );
 
+  logic mask_late;
+  emt_sync #(.WIDTH(1), .STAGES(3)) u_late (.clk(clk), .rst_n(rst_sync_n), .d(reg_mask_hit_error), .q(mask_late));
+
   // reorder buffers
   emt_rob #(
     .LANE (1'b0)
@@ -706,7 +709,7 @@
     .rsp_hit        (land_hit),
     .rsp_error      (land_error),
     .rsp_result     (land_result),
-    .mask_hit_error (mask_hit_error),
+    .mask_hit_error (mask_late),
     .res_valid      (res1_valid),
     .res_hit        (res1_hit),
     .res_error      (res1_error),
