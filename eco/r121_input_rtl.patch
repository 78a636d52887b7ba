diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 14:11:50.602506592 +0000
+++ b/design.json	2026-12-22 14:11:50.622803671 +0000
@@ -6,7 +6,7 @@
     "rtl/fpc_clock_gate.sv",
     "rtl/fpc_plane_ram.sv",
     "rtl/fpc_hist_ram.sv",
-    "rtl/fpc_lane_fifo.sv",
+    "rtl/fpc_beat_pool.sv",
     "rtl/fpc_fp2fix.sv",
     "rtl/fpc_predictor.sv",
     "rtl/fpc_quantizer.sv",
diff -ruN a/rtl/fpc_beat_pool.sv b/rtl/fpc_beat_pool.sv
--- a/rtl/fpc_beat_pool.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/fpc_beat_pool.sv	2026-12-22 14:11:50.612765564 +0000
@@ -0,0 +1,184 @@
+// Shared pool of the lanes' input beats, each lane's read out one value at a time in order.
+module fpc_beat_pool #(
+  parameter int LANES = 2
+) (
+  input  logic                clk,
+  input  logic                rst,
+  input  logic                test_mode,
+  input  logic [LANES-1:0]    push,
+  input  logic [127:0]        push_data,
+  input  logic [LANES-1:0]    wanted,
+  output logic [LANES-1:0]    full,
+  output logic [LANES-1:0]    value_valid,
+  output logic [LANES*32-1:0] value,
+  input  logic [LANES-1:0]    pop,
+  input  logic [LANES-1:0]    room             // the lane's packer can take values
+);
+
+  localparam int ENTRIES = 22;
+  // A lane is held at this many beats while no other lane's job is being fed, so that a job
+  // starting on another lane finds the pool nearly empty. A lane that the output holds back may
+  // fill the pool, so that the input goes on taking beats while there is room.
+  localparam int ALONE = 3;
+
+  logic [127:0]       beats [0:ENTRIES-1];
+  logic [4:0]         links [0:ENTRIES-1];   // next beat of the same lane
+  logic [ENTRIES-1:0] free;
+  logic [4:0]         used;
+  logic [4:0]         slot;                  // lowest free entry, written by a push
+  logic               push_any;
+  logic [4:0]         first [0:LANES-1];     // oldest beat of the lane
+  logic [4:0]         last [0:LANES-1];      // newest beat of the lane
+  logic [4:0]         count [0:LANES-1];
+  logic [1:0]         value_index [0:LANES-1];
+  logic [LANES-1:0]   fed;                   // a beat of the running job has arrived
+  logic [LANES-1:0]   feeding;
+  logic [LANES-1:0]   beat_done;
+  logic [LANES-1:0]   link;                  // push behind a beat that stays
+  logic               link_any;
+  logic [4:0]         link_from;
+  logic               pool_clk;
+  logic               links_clk;
+
+  // POOL CLOCK GATE
+  // Pushes need a wanted beat and pops a held one, so the pool stops while no lane wants or holds
+  // a beat. The fed flags clear in the cycle after a lane's last push, while that beat is held.
+  fpc_clock_gate u_pool_cg (
+    .clk       (clk),
+    .enable    (rst || |wanted || used != 5'd0),
+    .test_mode (test_mode),
+    .gated_clk (pool_clk)
+  );
+
+  // ALLOCATION
+  always_comb begin
+    slot = '0;
+    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
+      if (free[entry]) begin
+        slot = 5'(entry);
+      end
+    end
+  end
+
+  assign push_any = |push;
+
+  // FULL
+  assign feeding = wanted & fed;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_full
+    logic single;
+
+    assign single = (feeding & ~(LANES'(1) << lane)) == '0;
+    assign full[lane] = used == 5'(ENTRIES) || (single && room[lane] && count[lane] >= 5'(ALONE));
+  end
+
+  // READ SIDE
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+    logic [127:0] head;
+
+    assign head = beats[first[lane]];
+    assign value[lane*32 +: 32] = head[32 * value_index[lane] +: 32];
+    assign value_valid[lane] = count[lane] != 5'd0;
+    assign beat_done[lane] = pop[lane] && value_index[lane] == 2'd3;
+    assign link[lane] = push[lane] && count[lane] != 5'(beat_done[lane]);
+  end
+
+  // STORAGE
+  // Each entry keeps its load enable behind its own gate, because test mode opens the gate on
+  // every edge.
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
+    logic         entry_write;
+    logic         entry_clk;
+    logic [127:0] beat;
+
+    assign entry_write = push_any && slot == 5'(e);
+
+    fpc_clock_gate u_entry_cg (
+      .clk       (pool_clk),
+      .enable    (entry_write),
+      .test_mode (test_mode),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (entry_write) begin
+        beat <= push_data;
+      end
+    end
+
+    assign beats[e] = beat;
+  end
+
+  // LINKS
+  assign link_any = |link;
+
+  always_comb begin
+    link_from = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (push[lane]) begin
+        link_from = last[lane];
+      end
+    end
+  end
+
+  fpc_clock_gate u_links_cg (
+    .clk       (pool_clk),
+    .enable    (link_any),
+    .test_mode (test_mode),
+    .gated_clk (links_clk)
+  );
+
+  always_ff @(posedge links_clk) begin
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      if (link_any && link_from == 5'(entry)) begin
+        links[entry] <= slot;
+      end
+    end
+  end
+
+  // POINTERS
+  always_ff @(posedge pool_clk) begin
+    if (rst) begin
+      free <= '1;
+      used <= '0;
+      fed <= '0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        count[lane] <= '0;
+        value_index[lane] <= '0;
+      end
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (beat_done[lane]) begin
+          free[first[lane]] <= 1'b1;
+        end
+        if (pop[lane]) begin
+          value_index[lane] <= value_index[lane] + 2'd1;
+        end
+        if (push[lane] && !beat_done[lane]) begin
+          count[lane] <= count[lane] + 5'd1;
+        end else if (beat_done[lane] && !push[lane]) begin
+          count[lane] <= count[lane] - 5'd1;
+        end
+      end
+      if (push_any) begin
+        free[slot] <= 1'b0;
+      end
+      used <= used + 5'(push_any) - 5'($countones(beat_done));
+      fed <= wanted & (fed | push);
+    end
+  end
+
+  always_ff @(posedge pool_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (push[lane]) begin
+        last[lane] <= slot;
+      end
+      if (push[lane] && !link[lane]) begin
+        first[lane] <= slot;
+      end else if (beat_done[lane]) begin
+        first[lane] <= links[first[lane]];
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/fpc_lane.sv b/rtl/fpc_lane.sv
--- a/rtl/fpc_lane.sv	2026-12-22 14:11:50.600707553 +0000
+++ b/rtl/fpc_lane.sv	2026-12-22 14:11:50.612835876 +0000
@@ -12,8 +12,10 @@
   output logic [7:0]   stall_max,
   output logic [27:0]  outliers,
   input  logic         beat_push,
-  input  logic [127:0] beat_data,
-  output logic         beat_full,
+  input  logic         fifo_valid,
+  input  logic [31:0]  fifo_value,
+  output logic         pop,
+  output logic         ready_for_values,
   output logic         beat_wanted,
   output logic         beat_final,
   output logic         word_valid,
@@ -38,7 +40,9 @@
 
   // LANE CLOCK GATE
   // The reset delay keeps the clock running for two cycles after the core reset, until the
-  // histogram's clearing flag holds it on.
+  // histogram's clearing flag holds it on. The predictor's row words and the packer's word
+  // entries have gates of their own behind the lane gate, so an idle lane's whole branch stops
+  // here.
   logic       lane_clk;
   logic       clearing;
   logic [1:0] reset_delay;
@@ -112,9 +116,6 @@
   assign beat_final = beats_left == 26'd1;
 
   // POP
-  logic        fifo_valid;
-  logic [31:0] fifo_value;
-  logic        ready_for_values;
   logic [1:0]  bank_ready;
   logic        first_of_chunk;
   logic        last_of_block;
@@ -124,7 +125,6 @@
   logic        code_needed;
   logic        chunk_hold;
   logic        bank_hold;
-  logic        pop;
 
   assign first_of_chunk = value_count == 12'd0 && block_in_chunk == 3'd0;
   assign last_of_block = value_count == 12'hfff;
@@ -222,18 +222,6 @@
     end
   end
 
-  // LANE FIFO
-  fpc_lane_fifo u_fifo (
-    .clk         (lane_clk),
-    .rst         (rst),
-    .push        (beat_push),
-    .push_data   (beat_data),
-    .full        (beat_full),
-    .value_valid (fifo_valid),
-    .value       (fifo_value),
-    .pop         (pop)
-  );
-
   // VALUE PIPELINE
   // Stage 1 holds the popped value. Valid bits are reset, the rest is data.
   typedef struct packed {
diff -ruN a/rtl/fpc_lane_fifo.sv b/rtl/fpc_lane_fifo.sv
--- a/rtl/fpc_lane_fifo.sv	2026-12-22 14:11:50.601190738 +0000
+++ b/rtl/fpc_lane_fifo.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,71 +0,0 @@
-// Lane input FIFO of twelve beats, read out one value at a time in raster order.
-module fpc_lane_fifo (
-  input  logic         clk,
-  input  logic         rst,
-  input  logic         push,
-  input  logic [127:0] push_data,
-  output logic         full,
-  output logic         value_valid,
-  output logic [31:0]  value,
-  input  logic         pop
-);
-
-  localparam int DEPTH = 12;
-
-  logic [127:0] beats [0:DEPTH-1];
-  logic [3:0]   write_index;
-  logic [3:0]   read_index;
-  logic [1:0]   value_index;
-  logic [3:0]   count;
-  logic         beat_done;
-  logic [127:0] head;
-
-  assign full = count == 4'(DEPTH);
-  assign value_valid = count != 4'd0;
-
-  // Head select, zero for the four index codes that never occur
-  always_comb begin
-    head = '0;
-    for (int index = 0; index < DEPTH; index++) begin
-      if (read_index == 4'(index)) begin
-        head = beats[index];
-      end
-    end
-  end
-
-  assign value = head[32 * value_index +: 32];
-  assign beat_done = pop && value_index == 2'd3;
-
-  // STORAGE
-  always_ff @(posedge clk) begin
-    if (push) begin
-      beats[write_index] <= push_data;
-    end
-  end
-
-  // POINTERS
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      write_index <= 4'd0;
-      read_index <= 4'd0;
-      value_index <= 2'd0;
-      count <= 4'd0;
-    end else begin
-      if (push) begin
-        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
-      end
-      if (pop) begin
-        value_index <= value_index + 2'd1;
-      end
-      if (beat_done) begin
-        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
-      end
-      if (push && !beat_done) begin
-        count <= count + 4'd1;
-      end else if (beat_done && !push) begin
-        count <= count - 4'd1;
-      end
-    end
-  end
-
-endmodule
diff -ruN a/rtl/pershore_fpc.sv b/rtl/pershore_fpc.sv
--- a/rtl/pershore_fpc.sv	2026-12-22 14:11:50.601449821 +0000
+++ b/rtl/pershore_fpc.sv	2026-12-22 14:11:50.612912676 +0000
@@ -85,6 +85,10 @@
   logic [3:0]            bank_len;
   logic [14:0]           bank_code;
   logic [LANES-1:0]      bank_done;
+  logic [LANES-1:0]      value_valid;
+  logic [LANES*32-1:0]   value;
+  logic [LANES-1:0]      value_pop;
+  logic [LANES-1:0]      value_room;
 
   // INPUT STREAM
   fpc_axis_in #(
@@ -105,6 +109,23 @@
     .drop(drop)
   );
 
+  // INPUT BEATS
+  fpc_beat_pool #(
+    .LANES(LANES)
+  ) u_beat_pool (
+    .clk(clk),
+    .rst(rst),
+    .test_mode(test_mode),
+    .push(beat_push),
+    .push_data(beat_data),
+    .wanted(beat_wanted),
+    .full(beat_full),
+    .value_valid(value_valid),
+    .value(value),
+    .pop(value_pop),
+    .room(value_room)
+  );
+
   // LANES
   for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
     fpc_lane #(
@@ -120,10 +141,12 @@
       .stall_max(lane_stall_max[lane*8 +: 8]),
       .outliers(lane_outliers[lane*28 +: 28]),
       .beat_push(beat_push[lane]),
-      .beat_data(beat_data),
-      .beat_full(beat_full[lane]),
       .beat_wanted(beat_wanted[lane]),
       .beat_final(beat_final[lane]),
+      .fifo_valid(value_valid[lane]),
+      .fifo_value(value[lane*32 +: 32]),
+      .pop(value_pop[lane]),
+      .ready_for_values(value_room[lane]),
       .word_valid(word_valid[lane]),
       .word_data(word_data[lane*128 +: 128]),
       .word_last(word_last[lane]),
