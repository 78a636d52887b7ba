diff --git a/rtl/fpc_lane.sv b/rtl/fpc_lane.sv
index ddea029..5b72c03 100644
--- a/rtl/fpc_lane.sv
+++ b/rtl/fpc_lane.sv
@@ -10,6 +10,7 @@ module fpc_lane #(
   input  logic [15:0]  start_blocks,
   output logic         active,
   output logic [7:0]   stall_max,
+  output logic [27:0]  outliers,
   input  logic         beat_push,
   input  logic [127:0] beat_data,
   output logic         beat_full,
@@ -328,6 +329,17 @@ module fpc_lane #(
     .out_recon       (recon)
   );
 
+  // OUTLIER COUNT
+  // It runs on the lane clock like STALL, whose gate is open in the cycle of an accepted START
+  // and through the core reset, so the clear is never lost. A job holds fewer than 2^28 values.
+  always_ff @(posedge lane_clk) begin
+    if (rst || start_taken) begin
+      outliers <= 28'd0;
+    end else if (sym_valid && sym == 6'd63) begin
+      outliers <= outliers + 28'd1;
+    end
+  end
+
   // LANE VALUE STREAM
   logic [31:0] sym_raw;
   tags_t       sym_tags;
diff --git a/rtl/fpc_regs.sv b/rtl/fpc_regs.sv
index 109d860..3d83cb8 100644
--- a/rtl/fpc_regs.sv
+++ b/rtl/fpc_regs.sv
@@ -16,12 +16,14 @@ module fpc_regs #(
   input  logic               drop,
   input  logic [LANES-1:0]   lane_active,
   input  logic [LANES*8-1:0] lane_stall_max,
+  input  logic [LANES*28-1:0] lane_outliers,
   output logic [LANES-1:0]   lane_start,
   output logic [LANES*8-1:0] lane_bound,
   output logic [LANES*16-1:0] lane_blocks
 );
 
   localparam logic [31:0] ID_VALUE = {28'h5046_010, 4'(LANES)};
+  localparam logic [3:0]  RELEASE = 4'd1;
 
   typedef enum logic [1:0] {
     PORT_IDLE,
@@ -57,6 +59,12 @@ module fpc_regs #(
   logic        access_done;
   logic [LANES-1:0] start_select;
 
+  // The release 1.1 terms are kept nets, each ORed into its read data flops, so that the
+  // change reaches the frozen layout as added gates and leaves its read mux as it is. Each
+  // term repeats its flops' load condition, so the OR is exact.
+  (* keep *) logic        release_read;
+  (* keep *) logic [27:0] outliers_read;
+
   // REGISTER CLOCK SIDE
 
   // pin capture
@@ -93,9 +101,16 @@ module fpc_regs #(
   // local registers
   assign port_local = port_addr[15:4] == '0;
 
+  assign release_read = !reg_rst
+                      && port_state == PORT_IDLE
+                      && port_req
+                      && port_local
+                      && !port_we
+                      && port_addr[3:2] == 2'd0;
+
   always_comb begin
     case (port_addr[3:2])
-      2'd0: local_rdata = ID_VALUE;
+      2'd0: local_rdata = ID_VALUE | {24'd0, release_read ? RELEASE : 4'd0, 4'd0};
       2'd1: local_rdata = {31'd0, core_reset_seen};
       default: local_rdata = '0;
     endcase
@@ -275,11 +290,20 @@ module fpc_regs #(
     end
   end
 
+  always_comb begin
+    outliers_read = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (core_access && lane_space && lane_select == 3'(lane) && lane_register == 3'd4) begin
+        outliers_read = lane_outliers[lane*28 +: 28];
+      end
+    end
+  end
+
   // Read data is held without reset and sampled by the register side only
   // after it sees the acknowledge.
   always_ff @(posedge clk) begin
     if (core_access) begin
-      core_rdata <= read_value;
+      core_rdata <= read_value | {4'd0, outliers_read};
     end
   end
 
diff --git a/rtl/pershore_fpc.sv b/rtl/pershore_fpc.sv
index 67bd445..6434187 100644
--- a/rtl/pershore_fpc.sv
+++ b/rtl/pershore_fpc.sv
@@ -58,6 +58,7 @@ module pershore_fpc #(
   logic [LANES*16-1:0]   lane_blocks;
   logic [LANES-1:0]      lane_active;
   logic [LANES*8-1:0]    lane_stall_max;
+  logic [LANES*28-1:0]   lane_outliers;
   logic [LANES-1:0]      beat_push;
   logic [127:0]          beat_data;
   logic [LANES-1:0]      beat_full;
@@ -110,6 +111,7 @@ module pershore_fpc #(
       .start_blocks(lane_blocks[lane*16 +: 16]),
       .active(lane_active[lane]),
       .stall_max(lane_stall_max[lane*8 +: 8]),
+      .outliers(lane_outliers[lane*28 +: 28]),
       .beat_push(beat_push[lane]),
       .beat_data(beat_data),
       .beat_full(beat_full[lane]),
@@ -188,6 +190,7 @@ module pershore_fpc #(
     .drop(drop),
     .lane_active(job_active),
     .lane_stall_max(lane_stall_max),
+    .lane_outliers(lane_outliers),
     .lane_start(lane_start),
     .lane_bound(lane_bound),
     .lane_blocks(lane_blocks)
