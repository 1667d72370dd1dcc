diff -ruN a/rtl/bank/emt_bank_compare.sv b/rtl/bank/emt_bank_compare.sv
--- a/rtl/bank/emt_bank_compare.sv
+++ b/rtl/bank/emt_bank_compare.sv
@@ -88,7 +88,7 @@
   end
 
   assign hit = |match;
-  assign error = in_valid && !hit && (in_bucket_bad || (in_exists && (in_entry_bad || |uncorrectable)));
+  assign error = in_valid && (in_bucket_bad || (in_exists && (in_entry_bad || |uncorrectable)));
 
   // lookup output register
   assign lookup = in_valid && in_op == OP_LOOKUP;
diff -ruN a/rtl/common/emt_pkg.sv b/rtl/common/emt_pkg.sv
--- a/rtl/common/emt_pkg.sv
+++ b/rtl/common/emt_pkg.sv
@@ -68,6 +68,7 @@
   localparam int REG_ERR_PARITY = 'h12;
   localparam int REG_LOOKUPS = 'h13;
   localparam int REG_HITS = 'h14;
+  localparam int REG_CONTROL = 'h15;
 
   // commands
   localparam int CMD_W = 128;
diff -ruN a/rtl/top/emt_regport.sv b/rtl/top/emt_regport.sv
--- a/rtl/top/emt_regport.sv
+++ b/rtl/top/emt_regport.sv
@@ -30,7 +30,9 @@
   input  logic [SLOT_W-1:0]          raw_rdata,
 
   input  logic [COUNTERS-1:0][31:0]  count_value,
-  input  logic                       count_ready
+  input  logic                       count_ready,
+
+  output logic                       mask_hit_error
 );
 
   localparam int RAW_ADDRESS_W = RAW_BANK_LSB + 2;
@@ -215,6 +217,15 @@
     end
   end
 
+  // CONTROL
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      mask_hit_error <= 1'b0;
+    end else if (write_access && reg_addr == REG_ADDR_W'(REG_CONTROL)) begin
+      mask_hit_error <= reg_wdata[0];
+    end
+  end
+
   // read data
   always_comb begin
     case (reg_addr)
@@ -238,6 +249,7 @@
       REG_ADDR_W'(REG_ERR_PARITY):        read_value = count_value[2];
       REG_ADDR_W'(REG_LOOKUPS):           read_value = count_value[3];
       REG_ADDR_W'(REG_HITS):              read_value = count_value[4];
+      REG_ADDR_W'(REG_CONTROL):           read_value = {31'd0, mask_hit_error};
       default:                            read_value = '0;
     endcase
   end
diff -ruN a/rtl/top/emt_rob.sv b/rtl/top/emt_rob.sv
--- a/rtl/top/emt_rob.sv
+++ b/rtl/top/emt_rob.sv
@@ -19,6 +19,7 @@
   input  logic [BANKS-1:0]                  rsp_hit,
   input  logic [BANKS-1:0]                  rsp_error,
   input  logic [BANKS-1:0][RESULT_W-1:0]    rsp_result,
+  input  logic                              mask_hit_error,
 
   output logic                              res_valid,
   output logic                              res_hit,
@@ -212,7 +213,7 @@
     end else begin
       if (release_head) begin
         res_hit <= head_hit;
-        res_error <= head_error;
+        res_error <= head_error && !(head_hit && mask_hit_error);
         res_result <= head_hit ? head_result : '0;
         res_tag <= head_tag;
       end
diff -ruN a/rtl/top/emt_top.sv b/rtl/top/emt_top.sv
--- a/rtl/top/emt_top.sv
+++ b/rtl/top/emt_top.sv
@@ -143,6 +143,10 @@
   logic [4:0][31:0]                   count_value;
   logic                               count_ready;
 
+  // CONTROL bit on reg_clk and on clk
+  logic                               reg_mask_hit_error;
+  logic                               mask_hit_error;
+
   // reset synchronizers
   emt_reset_sync u_rst_sync (
     .clk        (clk),
@@ -655,47 +659,60 @@
     .out_parity        (land_parity[3])
   );
 
+  // CONTROL bit to the core clock
+  emt_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_control_sync (
+    .clk   (clk),
+    .rst_n (rst_sync_n),
+    .d     (reg_mask_hit_error),
+    .q     (mask_hit_error)
+  );
+
   // reorder buffers
   emt_rob #(
     .LANE (1'b0)
   ) u_rob0 (
-    .clk        (clk),
-    .rst_n      (rst_sync_n),
-    .scan_en    (scan_en),
-    .rsp_valid  (land_valid),
-    .rsp_lane   (land_lane),
-    .rsp_rob    (land_rob),
-    .rsp_tag    (land_tag),
-    .rsp_hit    (land_hit),
-    .rsp_error  (land_error),
-    .rsp_result (land_result),
-    .res_valid  (res0_valid),
-    .res_hit    (res0_hit),
-    .res_error  (res0_error),
-    .res_result (res0_result),
-    .res_tag    (res0_tag),
-    .rel        (rel0)
+    .clk            (clk),
+    .rst_n          (rst_sync_n),
+    .scan_en        (scan_en),
+    .rsp_valid      (land_valid),
+    .rsp_lane       (land_lane),
+    .rsp_rob        (land_rob),
+    .rsp_tag        (land_tag),
+    .rsp_hit        (land_hit),
+    .rsp_error      (land_error),
+    .rsp_result     (land_result),
+    .mask_hit_error (mask_hit_error),
+    .res_valid      (res0_valid),
+    .res_hit        (res0_hit),
+    .res_error      (res0_error),
+    .res_result     (res0_result),
+    .res_tag        (res0_tag),
+    .rel            (rel0)
   );
 
   emt_rob #(
     .LANE (1'b1)
   ) u_rob1 (
-    .clk        (clk),
-    .rst_n      (rst_sync_n),
-    .scan_en    (scan_en),
-    .rsp_valid  (land_valid),
-    .rsp_lane   (land_lane),
-    .rsp_rob    (land_rob),
-    .rsp_tag    (land_tag),
-    .rsp_hit    (land_hit),
-    .rsp_error  (land_error),
-    .rsp_result (land_result),
-    .res_valid  (res1_valid),
-    .res_hit    (res1_hit),
-    .res_error  (res1_error),
-    .res_result (res1_result),
-    .res_tag    (res1_tag),
-    .rel        (rel1)
+    .clk            (clk),
+    .rst_n          (rst_sync_n),
+    .scan_en        (scan_en),
+    .rsp_valid      (land_valid),
+    .rsp_lane       (land_lane),
+    .rsp_rob        (land_rob),
+    .rsp_tag        (land_tag),
+    .rsp_hit        (land_hit),
+    .rsp_error      (land_error),
+    .rsp_result     (land_result),
+    .mask_hit_error (mask_hit_error),
+    .res_valid      (res1_valid),
+    .res_hit        (res1_hit),
+    .res_error      (res1_error),
+    .res_result     (res1_result),
+    .res_tag        (res1_tag),
+    .rel            (rel1)
   );
 
   // lookup and error counters
@@ -716,27 +733,28 @@
 
   // register port
   emt_regport u_regport (
-    .reg_clk       (reg_clk),
-    .reg_rst_n     (reg_rst_sync_n),
-    .scan_en       (scan_en),
-    .reg_req       (reg_req),
-    .reg_write     (reg_write),
-    .reg_addr      (reg_addr),
-    .reg_wdata     (reg_wdata),
-    .reg_ack       (reg_ack),
-    .reg_rdata     (reg_rdata),
-    .cmd_valid     (cmd_valid),
-    .cmd_last      (cmd_last),
-    .cmd_data      (cmd_data),
-    .cmd_space     (cmd_space),
-    .cmd_flushing  (cmd_flushing),
-    .cmd_pushed    (cmd_pushed),
-    .cmd_completed (cmd_completed),
-    .cmd_result    (cmd_result),
-    .cmd_status    (cmd_status),
-    .raw_rdata     (raw_rdata),
-    .count_value   (count_value),
-    .count_ready   (count_ready)
+    .reg_clk        (reg_clk),
+    .reg_rst_n      (reg_rst_sync_n),
+    .scan_en        (scan_en),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .cmd_valid      (cmd_valid),
+    .cmd_last       (cmd_last),
+    .cmd_data       (cmd_data),
+    .cmd_space      (cmd_space),
+    .cmd_flushing   (cmd_flushing),
+    .cmd_pushed     (cmd_pushed),
+    .cmd_completed  (cmd_completed),
+    .cmd_result     (cmd_result),
+    .cmd_status     (cmd_status),
+    .raw_rdata      (raw_rdata),
+    .count_value    (count_value),
+    .count_ready    (count_ready),
+    .mask_hit_error (reg_mask_hit_error)
   );
 
   // the top's own chains
