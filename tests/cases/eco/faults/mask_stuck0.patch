Planted fault in release 1.2's patched RTL, for make eco-check-faults: the mask never applied.
Written by hand, as a diff against the patched copy that make eco-source writes.

--- a/rtl/top/emt_rob.sv
+++ b/rtl/top/emt_rob.sv
@@ -213,7 +213,7 @@
     end else begin
       if (release_head) begin
         res_hit <= head_hit;
-        res_error <= head_error && !(head_hit && mask_hit_error);
+        res_error <= head_error;
         res_result <= head_hit ? head_result : '0;
         res_tag <= head_tag;
       end
