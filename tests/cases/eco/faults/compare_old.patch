Planted fault in release 1.2's patched RTL, for make eco-check-faults: the bank's error rule of
release 1.1: no error on a hit.
Written by hand, as a diff against the patched copy that make eco-source writes.

--- a/rtl/bank/emt_bank_compare.sv
+++ b/rtl/bank/emt_bank_compare.sv
@@ -88,7 +88,7 @@
   end
 
   assign hit = |match;
-  assign error = in_valid && (in_bucket_bad || (in_exists && (in_entry_bad || |uncorrectable)));
+  assign error = in_valid && !hit && (in_bucket_bad || (in_exists && (in_entry_bad || |uncorrectable)));
 
   // lookup output register
   assign lookup = in_valid && in_op == OP_LOOKUP;
