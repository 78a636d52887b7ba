diff -ruN a/rtl/fpc_axis_in.sv b/rtl/fpc_axis_in.sv
--- a/rtl/fpc_axis_in.sv
+++ b/rtl/fpc_axis_in.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             test_mode,
   input  logic             s_axis_tvalid,
   output logic             s_axis_tready,
   input  logic [127:0]     s_axis_tdata,
@@ -25,6 +26,10 @@
   logic         head_drop;
   logic         head_blocked;
   logic         head_free;
+  logic         head_load;
+  logic         skid_load;
+  logic         head_clk;
+  logic         skid_clk;
 
   assign take = s_axis_tvalid && s_axis_tready;
 
@@ -75,16 +80,36 @@
     end
   end
 
-  // The data flops load without looking at s_axis_tvalid, so the valid pin
-  // only reaches the three control flops.
-  always_ff @(posedge clk) begin
+  // DATA GATES
+  // The gates open only for a beat that the register keeps: the head while it takes a beat, the
+  // skid while a beat waits behind a blocked head. The registers load on other cycles in release
+  // 1.1, with values that are never read, and keep their own load enables behind the gates
+  // because test mode opens them on every edge.
+  assign head_load = head_free && (skid_valid || take);
+  assign skid_load = !skid_valid && !head_free && take;
+
+  fpc_clock_gate u_head_cg (
+    .clk       (clk),
+    .enable    (head_load),
+    .test_mode (test_mode),
+    .gated_clk (head_clk)
+  );
+
+  fpc_clock_gate u_skid_cg (
+    .clk       (clk),
+    .enable    (skid_load),
+    .test_mode (test_mode),
+    .gated_clk (skid_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
     if (head_free) begin
       head_data <= skid_valid ? skid_data : s_axis_tdata;
       head_dest <= skid_valid ? skid_dest : s_axis_tdest;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge skid_clk) begin
     if (!skid_valid) begin
       skid_data <= s_axis_tdata;
       skid_dest <= s_axis_tdest;
diff -ruN a/rtl/fpc_axis_out.sv b/rtl/fpc_axis_out.sv
--- a/rtl/fpc_axis_out.sv
+++ b/rtl/fpc_axis_out.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst,
+  input  logic                 test_mode,
   input  logic [LANES-1:0]     word_valid,
   input  logic [LANES*128-1:0] word_data,
   input  logic [LANES-1:0]     word_last,
@@ -30,6 +31,10 @@
   logic [127:0]         spare_data;
   logic [1:0]           spare_dest;
   logic                 spare_last;
+  logic                 out_load;
+  logic                 spare_load;
+  logic                 out_clk;
+  logic                 spare_clk;
 
   // ROUND ROBIN
   // Lanes after the one served last come first, then the rest from lane 0.
@@ -86,22 +91,47 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       m_axis_tvalid <= 1'b0;
+    end else if (out_free) begin
+      m_axis_tvalid <= spare_valid || fetch;
+    end
+  end
+
+  // DATA GATES
+  // The output data gate opens for a word moved in, for the first free cycle after a word leaves,
+  // and for the core reset, so the data pins read zero whenever m_axis_tvalid is low. The spare
+  // gate opens only for a word that waits, since the spare is read only while spare_valid is high.
+  assign out_load = rst || (out_free && (spare_valid || fetch || m_axis_tvalid));
+  assign spare_load = fetch && !out_free;
+
+  fpc_clock_gate u_out_cg (
+    .clk       (clk),
+    .enable    (out_load),
+    .test_mode (test_mode),
+    .gated_clk (out_clk)
+  );
+
+  fpc_clock_gate u_spare_cg (
+    .clk       (clk),
+    .enable    (spare_load),
+    .test_mode (test_mode),
+    .gated_clk (spare_clk)
+  );
+
+  always_ff @(posedge out_clk) begin
+    if (rst) begin
       m_axis_tdata <= '0;
       m_axis_tdest <= '0;
       m_axis_tlast <= 1'b0;
     end else if (out_free) begin
       if (spare_valid) begin
-        m_axis_tvalid <= 1'b1;
         m_axis_tdata <= spare_data;
         m_axis_tdest <= spare_dest;
         m_axis_tlast <= spare_last;
       end else if (fetch) begin
-        m_axis_tvalid <= 1'b1;
         m_axis_tdata <= fetch_data;
         m_axis_tdest <= fetch_dest;
         m_axis_tlast <= fetch_last;
       end else begin
-        m_axis_tvalid <= 1'b0;
         m_axis_tdata <= '0;
         m_axis_tdest <= '0;
         m_axis_tlast <= 1'b0;
@@ -119,7 +149,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge spare_clk) begin
     if (fetch) begin
       spare_data <= fetch_data;
       spare_dest <= fetch_dest;
diff -ruN a/rtl/fpc_lane.sv b/rtl/fpc_lane.sv
--- a/rtl/fpc_lane.sv
+++ b/rtl/fpc_lane.sv
@@ -39,7 +39,6 @@
   // The reset delay keeps the clock running for two cycles after the core reset, until the
   // histogram's clearing flag holds it on.
   logic       lane_clk;
-  logic       lane_enable;
   logic       clearing;
   logic [1:0] reset_delay;
 
@@ -47,11 +46,9 @@
     reset_delay <= {reset_delay[0], rst};
   end
 
-  assign lane_enable = rst || reset_delay[1] || start || active || clearing;
-
   fpc_clock_gate u_lane_cg (
     .clk       (clk),
-    .enable    (lane_enable),
+    .enable    (rst || reset_delay[1] || start || active || clearing),
     .test_mode (test_mode),
     .gated_clk (lane_clk)
   );
@@ -223,12 +220,9 @@
 
   // LANE FIFO
   // The FIFO entries, the predictor's row words and the packer's word entries have gates of
-  // their own. These hang from the free clock and take the lane enable into theirs, so no flop
-  // sits behind two gates in a row.
+  // their own behind the lane gate, so an idle lane's whole branch stops at the lane gate.
   fpc_lane_fifo u_fifo (
     .clk         (lane_clk),
-    .free_clk    (clk),
-    .lane_enable (lane_enable),
     .test_mode   (test_mode),
     .rst         (rst),
     .push        (beat_push),
@@ -314,8 +308,6 @@
 
   fpc_predictor u_predictor (
     .clk               (lane_clk),
-    .free_clk          (clk),
-    .lane_enable       (lane_enable),
     .test_mode         (test_mode),
     .rst               (rst),
     .value_valid       (stage_valid[1]),
@@ -413,8 +405,6 @@
 
   fpc_packer u_packer (
     .clk                  (lane_clk),
-    .free_clk             (clk),
-    .lane_enable          (lane_enable),
     .test_mode            (test_mode),
     .rst                  (rst),
     .field_valid          (field_valid),
diff -ruN a/rtl/fpc_lane_fifo.sv b/rtl/fpc_lane_fifo.sv
--- a/rtl/fpc_lane_fifo.sv
+++ b/rtl/fpc_lane_fifo.sv
@@ -1,8 +1,6 @@
 // Lane input FIFO of twelve beats, read out one value at a time in raster order.
 module fpc_lane_fifo (
   input  logic         clk,
-  input  logic         free_clk,
-  input  logic         lane_enable,
   input  logic         test_mode,
   input  logic         rst,
   input  logic         push,
@@ -50,8 +48,8 @@
     assign entry_write = push && write_index == 4'(e);
 
     fpc_clock_gate u_entry_cg (
-      .clk       (free_clk),
-      .enable    (lane_enable && entry_write),
+      .clk       (clk),
+      .enable    (entry_write),
       .test_mode (test_mode),
       .gated_clk (entry_clk)
     );
diff -ruN a/rtl/fpc_packer.sv b/rtl/fpc_packer.sv
--- a/rtl/fpc_packer.sv
+++ b/rtl/fpc_packer.sv
@@ -1,8 +1,6 @@
 // Bit packer of one lane with its output word FIFO.
 module fpc_packer (
   input  logic         clk,
-  input  logic         free_clk,
-  input  logic         lane_enable,
   input  logic         test_mode,
   input  logic         rst,
   input  logic         field_valid,
@@ -127,8 +125,8 @@
     assign second_write = second_free && write_slot[(i + DEPTH - 1) % DEPTH];
 
     fpc_clock_gate u_entry_cg (
-      .clk       (free_clk),
-      .enable    (lane_enable && (first_write || second_write)),
+      .clk       (clk),
+      .enable    (first_write || second_write),
       .test_mode (test_mode),
       .gated_clk (entry_clk)
     );
diff -ruN a/rtl/fpc_predictor.sv b/rtl/fpc_predictor.sv
--- a/rtl/fpc_predictor.sv
+++ b/rtl/fpc_predictor.sv
@@ -1,8 +1,6 @@
 // Lorenzo neighbour fetch and the prediction terms known ahead of the west neighbour.
 module fpc_predictor (
   input  logic        clk,
-  input  logic        free_clk,
-  input  logic        lane_enable,        // lane clock gate enable
   input  logic        test_mode,
   input  logic        rst,
   input  logic        value_valid,        // popped value, first pipeline stage
@@ -146,8 +144,8 @@
     assign word_write = sum_valid && sum_x == 4'(w);
 
     fpc_clock_gate u_word_cg (
-      .clk       (free_clk),
-      .enable    (lane_enable && word_write),
+      .clk       (clk),
+      .enable    (word_write),
       .test_mode (test_mode),
       .gated_clk (word_clk)
     );
@@ -190,8 +188,8 @@
     assign word_write = recon_valid && delay_x[6] == 4'(w);
 
     fpc_clock_gate u_word_cg (
-      .clk       (free_clk),
-      .enable    (lane_enable && word_write),
+      .clk       (clk),
+      .enable    (word_write),
       .test_mode (test_mode),
       .gated_clk (word_clk)
     );
diff -ruN a/rtl/pershore_fpc.sv b/rtl/pershore_fpc.sv
--- a/rtl/pershore_fpc.sv
+++ b/rtl/pershore_fpc.sv
@@ -87,6 +87,7 @@
   ) u_axis_in (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
     .s_axis_tvalid(s_axis_tvalid),
     .s_axis_tready(s_axis_tready),
     .s_axis_tdata(s_axis_tdata),
@@ -158,6 +159,7 @@
   ) u_axis_out (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
     .word_valid(word_valid),
     .word_data(word_data),
     .word_last(word_last),
