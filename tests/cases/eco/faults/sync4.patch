Planted fault in release 1.2's patched RTL, for make eco-check-faults: a synchronizer of four
stages.
Written by hand, as a diff against the patched copy that make eco-source writes.

--- a/rtl/top/emt_top.sv
+++ b/rtl/top/emt_top.sv
@@ -662,7 +662,7 @@
   // CONTROL bit to the core clock
   emt_sync #(
     .WIDTH  (1),
-    .STAGES (2)
+    .STAGES (4)
   ) u_control_sync (
     .clk   (clk),
     .rst_n (rst_sync_n),
