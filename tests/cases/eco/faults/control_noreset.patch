Planted fault in release 1.2's patched RTL, for make eco-check-faults: CONTROL without its
register reset.
Written by hand, as a diff against the patched copy that make eco-source writes.

--- a/rtl/top/emt_regport.sv
+++ b/rtl/top/emt_regport.sv
@@ -219,9 +219,7 @@
 
   // CONTROL
   always_ff @(posedge reg_clk) begin
-    if (!reg_rst_n) begin
-      mask_hit_error <= 1'b0;
-    end else if (write_access && reg_addr == REG_ADDR_W'(REG_CONTROL)) begin
+    if (write_access && reg_addr == REG_ADDR_W'(REG_CONTROL)) begin
       mask_hit_error <= reg_wdata[0];
     end
   end
