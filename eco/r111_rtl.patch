diff -ruN a/rtl/fpc_axis_in.sv b/rtl/fpc_axis_in.sv
--- a/rtl/fpc_axis_in.sv
+++ b/rtl/fpc_axis_in.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             rst_next,
   input  logic             test_mode,
   input  logic             s_axis_tvalid,
   output logic             s_axis_tready,
@@ -13,6 +14,7 @@
   output logic [127:0]     beat_data,
   input  logic [LANES-1:0] beat_full,
   input  logic [LANES-1:0] beat_wanted,
+  input  logic [LANES-1:0] beat_final,
   output logic             drop
 );
 
@@ -26,6 +28,12 @@
   logic         head_drop;
   logic         head_blocked;
   logic         head_free;
+  logic         head_counted;     // dropped and counted while it waited in the skid
+  logic         skid_old;         // skid held the same beat in the last cycle
+  logic         skid_new;
+  logic         skid_wanted;
+  logic         skid_drop_held;
+  logic         skid_drop;
   logic         head_load;
   logic         skid_load;
   logic         head_clk;
@@ -35,14 +43,15 @@
 
   // HEAD DECISION
   // A beat for a lane that does not exist or does not want it is dropped;
-  // otherwise it waits at the head until its lane FIFO has room.
+  // otherwise it waits at the head until its lane FIFO has room. A beat
+  // judged in the skid keeps that verdict.
   always_comb begin
     head_drop = 1'b1;
     head_blocked = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       if (head_dest == 2'(lane) && beat_wanted[lane]) begin
-        head_drop = 1'b0;
-        head_blocked = beat_full[lane];
+        head_drop = head_counted;
+        head_blocked = !head_counted && beat_full[lane];
       end
     end
   end
@@ -55,11 +64,38 @@
 
   assign beat_data = head_data;
 
+  // SKID DECISION
+  // The skid fills only behind a blocked head, which is a wanted beat, and only the head can
+  // push. A lane that wants the skid beat in its first cycle there therefore still wants it at
+  // the head, unless the head is that lane's last beat. A job started while the beat waits does
+  // not take it, since the beat is already counted.
+  assign skid_new = skid_valid && !skid_old;
+
+  always_comb begin
+    skid_wanted = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (skid_dest == 2'(lane) && beat_wanted[lane] && !(head_dest == 2'(lane) && beat_final[lane])) begin
+        skid_wanted = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (skid_new) begin
+      skid_drop_held <= !skid_wanted;
+    end
+  end
+
+  assign skid_drop = skid_new ? !skid_wanted : skid_drop_held;
+
+  // DROP PULSE
+  // A dropped beat is counted once, in its first cycle in the head or in the skid. Both cannot
+  // happen in one cycle, because the skid fills only while the head holds a wanted beat.
   always_ff @(posedge clk) begin
     if (rst) begin
       drop <= 1'b0;
     end else begin
-      drop <= head_valid && head_drop;
+      drop <= (head_valid && head_drop && !head_counted) || (skid_new && !skid_wanted);
     end
   end
 
@@ -67,15 +103,25 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       head_valid <= 1'b0;
+      head_counted <= 1'b0;
       skid_valid <= 1'b0;
-      s_axis_tready <= 1'b0;
+      skid_old <= 1'b0;
     end else begin
       if (head_free) begin
         head_valid <= skid_valid || take;
+        head_counted <= skid_valid && skid_drop;
         skid_valid <= 1'b0;
       end else if (take) begin
         skid_valid <= 1'b1;
       end
+      skid_old <= skid_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || rst_next) begin
+      s_axis_tready <= 1'b0;
+    end else begin
       s_axis_tready <= head_free || !(skid_valid || take);
     end
   end
diff -ruN a/rtl/fpc_axis_out.sv b/rtl/fpc_axis_out.sv
--- a/rtl/fpc_axis_out.sv
+++ b/rtl/fpc_axis_out.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst,
+  input  logic                 rst_next,
   input  logic                 test_mode,
   input  logic [LANES-1:0]     word_valid,
   input  logic [LANES*128-1:0] word_data,
@@ -89,7 +90,7 @@
   assign out_free = !m_axis_tvalid || m_axis_tready;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || rst_next) begin
       m_axis_tvalid <= 1'b0;
     end else if (out_free) begin
       m_axis_tvalid <= spare_valid || fetch;
@@ -98,9 +99,10 @@
 
   // DATA GATES
   // The output data gate opens for a word moved in, for the first free cycle after a word leaves,
-  // and for the core reset, so the data pins read zero whenever m_axis_tvalid is low. The spare
-  // gate opens only for a word that waits, since the spare is read only while spare_valid is high.
-  assign out_load = rst || (out_free && (spare_valid || fetch || m_axis_tvalid));
+  // and for the core reset from the edge that raises it, so the data pins read zero whenever
+  // m_axis_tvalid is low. The spare gate opens only for a word that waits, since the spare is
+  // read only while spare_valid is high.
+  assign out_load = rst || rst_next || (out_free && (spare_valid || fetch || m_axis_tvalid));
   assign spare_load = fetch && !out_free;
 
   fpc_clock_gate u_out_cg (
@@ -118,7 +120,7 @@
   );
 
   always_ff @(posedge out_clk) begin
-    if (rst) begin
+    if (rst || rst_next) begin
       m_axis_tdata <= '0;
       m_axis_tdest <= '0;
       m_axis_tlast <= 1'b0;
diff -ruN a/rtl/fpc_lane.sv b/rtl/fpc_lane.sv
--- a/rtl/fpc_lane.sv
+++ b/rtl/fpc_lane.sv
@@ -15,6 +15,7 @@
   input  logic [127:0] beat_data,
   output logic         beat_full,
   output logic         beat_wanted,
+  output logic         beat_final,
   output logic         word_valid,
   output logic [127:0] word_data,
   output logic         word_last,
@@ -107,6 +108,9 @@
     end
   end
 
+  // The input stream unit needs this to judge a beat that waits behind the lane's last one.
+  assign beat_final = beats_left == 26'd1;
+
   // POP
   logic        fifo_valid;
   logic [31:0] fifo_value;
diff -ruN a/rtl/fpc_regs.sv b/rtl/fpc_regs.sv
--- a/rtl/fpc_regs.sv
+++ b/rtl/fpc_regs.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic               reg_clk,
   input  logic               reg_rst,
+  input  logic               reg_rst_next,
   input  logic               reg_req,
   input  logic               reg_we,
   input  logic [15:0]        reg_addr,
@@ -31,6 +32,7 @@
     PORT_ACK
   } port_state_t;
 
+  logic        port_rst;
   logic        port_req;
   logic        port_we;
   logic [15:2] port_addr;
@@ -67,9 +69,13 @@
 
   // REGISTER CLOCK SIDE
 
+  // The port side clears from the edge that raises the register reset, so reg_ack is low in every
+  // cycle of the reset and a late acknowledge of an abandoned access cannot set it.
+  assign port_rst = reg_rst || reg_rst_next;
+
   // pin capture
   always_ff @(posedge reg_clk) begin
-    if (reg_rst) begin
+    if (port_rst) begin
       port_req <= 1'b0;
     end else begin
       port_req <= reg_req;
@@ -101,7 +107,7 @@
   // local registers
   assign port_local = port_addr[15:4] == '0;
 
-  assign release_read = !reg_rst
+  assign release_read = !port_rst
                       && port_state == PORT_IDLE
                       && port_req
                       && port_local
@@ -117,7 +123,7 @@
   end
 
   // access sequencing
-  assign cross_start = !reg_rst
+  assign cross_start = !port_rst
                      && port_state == PORT_IDLE
                      && port_req
                      && !port_local
@@ -125,7 +131,7 @@
                      && !core_ack_seen;
 
   always_ff @(posedge reg_clk) begin
-    if (reg_rst) begin
+    if (port_rst) begin
       port_state <= PORT_IDLE;
       cross_req <= 1'b0;
       reg_ack <= 1'b0;
diff -ruN a/rtl/fpc_reset_sync.sv b/rtl/fpc_reset_sync.sv
--- a/rtl/fpc_reset_sync.sv
+++ b/rtl/fpc_reset_sync.sv
@@ -4,7 +4,8 @@
 ) (
   input  logic clk,
   input  logic rst_n_pin,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   localparam int COUNT_WIDTH = $clog2(STRETCH + 1);
@@ -22,19 +23,20 @@
   // RELEASE STRETCH
   // The counter reloads while the synchronized pin is low, so every pulse
   // that reaches the second stage holds the reset for STRETCH more cycles.
+  assign rst_next = !sync_stage[1] || hold_count != '0;
+
   always_ff @(posedge clk) begin
     if (!sync_stage[1]) begin
       hold_count <= COUNT_WIDTH'(STRETCH);
-      rst_held <= 1'b1;
     end else if (hold_count != '0) begin
       hold_count <= hold_count - 1'b1;
-      rst_held <= 1'b1;
-    end else begin
-      rst_held <= 1'b0;
     end
+    rst_held <= rst_next;
   end
 
   // The stretched reset is a scan flop, so scan patterns control the reset without a bypass.
+  // Port flops also clear on rst_next, which is the flop's D input, so that they are already
+  // low in the first cycle of the reset.
   assign rst = rst_held;
 
 endmodule
diff -ruN a/rtl/pershore_fpc.sv b/rtl/pershore_fpc.sv
--- a/rtl/pershore_fpc.sv
+++ b/rtl/pershore_fpc.sv
@@ -34,14 +34,17 @@
 
   // RESETS
   logic rst;
+  logic rst_next;
   logic reg_rst;
+  logic reg_rst_next;
 
   fpc_reset_sync #(
     .STRETCH(32)
   ) u_core_reset_sync (
     .clk(clk),
     .rst_n_pin(rst_n),
-    .rst(rst)
+    .rst(rst),
+    .rst_next(rst_next)
   );
 
   fpc_reset_sync #(
@@ -49,7 +52,8 @@
   ) u_reg_reset_sync (
     .clk(reg_clk),
     .rst_n_pin(reg_rst_n),
-    .rst(reg_rst)
+    .rst(reg_rst),
+    .rst_next(reg_rst_next)
   );
 
   // LANE BUSES
@@ -63,6 +67,7 @@
   logic [127:0]          beat_data;
   logic [LANES-1:0]      beat_full;
   logic [LANES-1:0]      beat_wanted;
+  logic [LANES-1:0]      beat_final;
   logic                  drop;
   logic [LANES-1:0]      word_valid;
   logic [LANES*128-1:0]  word_data;
@@ -87,6 +92,7 @@
   ) u_axis_in (
     .clk(clk),
     .rst(rst),
+    .rst_next(rst_next),
     .test_mode(test_mode),
     .s_axis_tvalid(s_axis_tvalid),
     .s_axis_tready(s_axis_tready),
@@ -96,6 +102,7 @@
     .beat_data(beat_data),
     .beat_full(beat_full),
     .beat_wanted(beat_wanted),
+    .beat_final(beat_final),
     .drop(drop)
   );
 
@@ -117,6 +124,7 @@
       .beat_data(beat_data),
       .beat_full(beat_full[lane]),
       .beat_wanted(beat_wanted[lane]),
+      .beat_final(beat_final[lane]),
       .word_valid(word_valid[lane]),
       .word_data(word_data[lane*128 +: 128]),
       .word_last(word_last[lane]),
@@ -159,6 +167,7 @@
   ) u_axis_out (
     .clk(clk),
     .rst(rst),
+    .rst_next(rst_next),
     .test_mode(test_mode),
     .word_valid(word_valid),
     .word_data(word_data),
@@ -181,6 +190,7 @@
   ) u_regs (
     .reg_clk(reg_clk),
     .reg_rst(reg_rst),
+    .reg_rst_next(reg_rst_next),
     .reg_req(reg_req),
     .reg_we(reg_we),
     .reg_addr(reg_addr),
