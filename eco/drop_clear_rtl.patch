diff --git a/rtl/fpc_regs.sv b/rtl/fpc_regs.sv
index 3d83cb8..38e23e1 100644
--- a/rtl/fpc_regs.sv
+++ b/rtl/fpc_regs.sv
@@ -23,7 +23,7 @@ module fpc_regs #(
 );
 
   localparam logic [31:0] ID_VALUE = {28'h5046_010, 4'(LANES)};
-  localparam logic [3:0]  RELEASE = 4'd1;
+  localparam logic [3:0]  RELEASE = 4'd2;
 
   typedef enum logic [1:0] {
     PORT_IDLE,
@@ -58,6 +58,8 @@ module fpc_regs #(
   logic [31:0] read_value;
   logic        access_done;
   logic [LANES-1:0] start_select;
+  logic        drop_clear_select;
+  logic        drop_clear;
 
   // The release 1.1 terms are kept nets, each ORed into its read data flops, so that the
   // change reaches the frozen layout as added gates and leaves its read mux as it is. Each
@@ -262,9 +264,20 @@ module fpc_regs #(
     end
   end
 
+  // dropped beat clear
+  // Loaded like START's select, so the held address reaches the count only through the
+  // qualified enable.
+  always_ff @(posedge clk) begin
+    if (core_access) begin
+      drop_clear_select <= core_write && cross_addr[15:2] == 14'h0004;
+    end
+  end
+
+  assign drop_clear = drop_clear_select && access_done;
+
   // dropped beat count
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || drop_clear) begin
       drop_count <= '0;
     end else if (drop && drop_count != '1) begin
       drop_count <= drop_count + 1'b1;
