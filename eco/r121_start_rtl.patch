--- a/rtl/fpc_lane.sv
+++ b/rtl/fpc_lane.sv
@@ -9,6 +9,7 @@
   input  logic [7:0]   start_bound,
   input  logic [15:0]  start_blocks,
   output logic         active,
+  input  logic         word_held,
   output logic [7:0]   stall_max,
   output logic [27:0]  outliers,
   input  logic         beat_push,
@@ -71,7 +72,9 @@
   logic        packer_idle;
   logic        job_done;
 
-  assign start_taken = start && !active && start_blocks != 16'd0;
+  // A START is taken only while CTRL.ACTIVE would read 0: the job is not over while one of its
+  // words still waits in the output unit, although the packer is already empty.
+  assign start_taken = start && !active && !word_held && start_blocks != 16'd0;
   assign job_done = active && !values_left && !chunk_pending && !clearing && packer_idle;
 
   // The active flag runs on the free clock because it enables the lane clock gate.
--- a/rtl/pershore_fpc.sv
+++ b/rtl/pershore_fpc.sv
@@ -138,6 +138,7 @@
       .start_bound(lane_bound[lane*8 +: 8]),
       .start_blocks(lane_blocks[lane*16 +: 16]),
       .active(lane_active[lane]),
+      .word_held(word_held[lane]),
       .stall_max(lane_stall_max[lane*8 +: 8]),
       .outliers(lane_outliers[lane*28 +: 28]),
       .beat_push(beat_push[lane]),
