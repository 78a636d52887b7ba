diff -ruN a/rtl/fpc_lane.sv b/rtl/fpc_lane.sv
--- a/rtl/fpc_lane.sv	2026-12-21 03:44:36.047481705 +0000
+++ b/rtl/fpc_lane.sv	2026-12-21 03:45:25.083385636 +0000
@@ -39,6 +39,7 @@
   // The reset delay keeps the clock running for two cycles after the core reset, until the
   // histogram's clearing flag holds it on.
   logic       lane_clk;
+  logic       lane_enable;
   logic       clearing;
   logic [1:0] reset_delay;
 
@@ -46,9 +47,11 @@
     reset_delay <= {reset_delay[0], rst};
   end
 
+  assign lane_enable = rst || reset_delay[1] || start || active || clearing;
+
   fpc_clock_gate u_lane_cg (
     .clk       (clk),
-    .enable    (rst || reset_delay[1] || start || active || clearing),
+    .enable    (lane_enable),
     .test_mode (test_mode),
     .gated_clk (lane_clk)
   );
@@ -219,8 +222,14 @@
   end
 
   // LANE FIFO
+  // The FIFO entries, the predictor's row words and the packer's word entries have gates of
+  // their own. These hang from the free clock and take the lane enable into theirs, so no flop
+  // sits behind two gates in a row.
   fpc_lane_fifo u_fifo (
     .clk         (lane_clk),
+    .free_clk    (clk),
+    .lane_enable (lane_enable),
+    .test_mode   (test_mode),
     .rst         (rst),
     .push        (beat_push),
     .push_data   (beat_data),
@@ -305,6 +314,9 @@
 
   fpc_predictor u_predictor (
     .clk               (lane_clk),
+    .free_clk          (clk),
+    .lane_enable       (lane_enable),
+    .test_mode         (test_mode),
     .rst               (rst),
     .value_valid       (stage_valid[1]),
     .value_x           (value_x),
@@ -401,6 +413,9 @@
 
   fpc_packer u_packer (
     .clk                  (lane_clk),
+    .free_clk             (clk),
+    .lane_enable          (lane_enable),
+    .test_mode            (test_mode),
     .rst                  (rst),
     .field_valid          (field_valid),
     .field_bits           (field_bits),
diff -ruN a/rtl/fpc_lane_fifo.sv b/rtl/fpc_lane_fifo.sv
--- a/rtl/fpc_lane_fifo.sv	2026-12-21 03:44:36.047054915 +0000
+++ b/rtl/fpc_lane_fifo.sv	2026-12-21 03:45:25.084605116 +0000
@@ -1,6 +1,9 @@
 // Lane input FIFO of twelve beats, read out one value at a time in raster order.
 module fpc_lane_fifo (
   input  logic         clk,
+  input  logic         free_clk,
+  input  logic         lane_enable,
+  input  logic         test_mode,
   input  logic         rst,
   input  logic         push,
   input  logic [127:0] push_data,
@@ -37,10 +40,29 @@
   assign beat_done = pop && value_index == 2'd3;
 
   // STORAGE
-  always_ff @(posedge clk) begin
-    if (push) begin
-      beats[write_index] <= push_data;
+  // Each entry keeps its load enable behind its own gate, because test mode opens the gate on
+  // every edge.
+  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
+    logic         entry_write;
+    logic         entry_clk;
+    logic [127:0] beat;
+
+    assign entry_write = push && write_index == 4'(e);
+
+    fpc_clock_gate u_entry_cg (
+      .clk       (free_clk),
+      .enable    (lane_enable && entry_write),
+      .test_mode (test_mode),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (entry_write) begin
+        beat <= push_data;
+      end
     end
+
+    assign beats[e] = beat;
   end
 
   // POINTERS
diff -ruN a/rtl/fpc_packer.sv b/rtl/fpc_packer.sv
--- a/rtl/fpc_packer.sv	2026-12-21 03:44:36.047105420 +0000
+++ b/rtl/fpc_packer.sv	2026-12-21 03:45:25.086214013 +0000
@@ -1,6 +1,9 @@
 // Bit packer of one lane with its output word FIFO.
 module fpc_packer (
   input  logic         clk,
+  input  logic         free_clk,
+  input  logic         lane_enable,
+  input  logic         test_mode,
   input  logic         rst,
   input  logic         field_valid,
   input  logic [46:0]  field_bits,
@@ -112,17 +115,37 @@
   // come straight from flops. The second entry is left alone when it may be the head.
   logic second_free;
 
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < DEPTH; i++) begin
-      if (write_slot[i]) begin
-        fifo_data[i] <= push_data[0];
-        fifo_last[i] <= push_last[0];
+  // Entry gates, with both load enables kept behind them
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    logic         first_write;
+    logic         second_write;
+    logic         entry_clk;
+    logic [127:0] entry_data;
+    logic         entry_last;
+
+    assign first_write = write_slot[i];
+    assign second_write = second_free && write_slot[(i + DEPTH - 1) % DEPTH];
+
+    fpc_clock_gate u_entry_cg (
+      .clk       (free_clk),
+      .enable    (lane_enable && (first_write || second_write)),
+      .test_mode (test_mode),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (first_write) begin
+        entry_data <= push_data[0];
+        entry_last <= push_last[0];
       end
-      if (second_free && write_slot[(i + DEPTH - 1) % DEPTH]) begin
-        fifo_data[i] <= push_data[1];
-        fifo_last[i] <= push_last[1];
+      if (second_write) begin
+        entry_data <= push_data[1];
+        entry_last <= push_last[1];
       end
     end
+
+    assign fifo_data[i] = entry_data;
+    assign fifo_last[i] = entry_last;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/fpc_predictor.sv b/rtl/fpc_predictor.sv
--- a/rtl/fpc_predictor.sv	2026-12-21 03:44:36.047212610 +0000
+++ b/rtl/fpc_predictor.sv	2026-12-21 03:45:25.085767676 +0000
@@ -1,6 +1,9 @@
 // Lorenzo neighbour fetch and the prediction terms known ahead of the west neighbour.
 module fpc_predictor (
   input  logic        clk,
+  input  logic        free_clk,
+  input  logic        lane_enable,        // lane clock gate enable
+  input  logic        test_mode,
   input  logic        rst,
   input  logic        value_valid,        // popped value, first pipeline stage
   input  logic [3:0]  value_x,
@@ -131,10 +134,33 @@
   always_ff @(posedge clk) begin
     if (sum_valid) begin
       top_last <= sum_top;
-      row_top[sum_x] <= sum_top;
     end
   end
 
+  // Previous plane row words
+  for (genvar w = 0; w < 16; w++) begin : g_row_top
+    logic        word_write;
+    logic        word_clk;
+    logic [31:0] word;
+
+    assign word_write = sum_valid && sum_x == 4'(w);
+
+    fpc_clock_gate u_word_cg (
+      .clk       (free_clk),
+      .enable    (lane_enable && word_write),
+      .test_mode (test_mode),
+      .gated_clk (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (word_write) begin
+        word <= sum_top;
+      end
+    end
+
+    assign row_top[w] = word;
+  end
+
   always_ff @(posedge clk) begin
     prediction <= 35'(sum_partial) + 35'(signed'(sum_top)) - 35'(signed'(west_top));
   end
@@ -155,10 +181,31 @@
 
   logic [31:0] even_hold;
 
-  always_ff @(posedge clk) begin
-    if (recon_valid) begin
-      row_current[delay_x[6]] <= recon;
+  // Current plane row words
+  for (genvar w = 0; w < 16; w++) begin : g_row_current
+    logic        word_write;
+    logic        word_clk;
+    logic [31:0] word;
+
+    assign word_write = recon_valid && delay_x[6] == 4'(w);
+
+    fpc_clock_gate u_word_cg (
+      .clk       (free_clk),
+      .enable    (lane_enable && word_write),
+      .test_mode (test_mode),
+      .gated_clk (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (word_write) begin
+        word <= recon;
+      end
     end
+
+    assign row_current[w] = word;
+  end
+
+  always_ff @(posedge clk) begin
     if (recon_valid && !delay_x[6][0]) begin
       even_hold <= recon;
     end
