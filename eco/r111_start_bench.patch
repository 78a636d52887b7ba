--- a/design.json
+++ b/design.json
@@ -47,7 +47,8 @@
       "+test=reg_reset +seed=13",
       "+test=neighbour_stall",
       "+test=short_resets",
-      "+test=held_drop"
+      "+test=held_drop",
+      "+test=held_start"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/pershore_fpc_tb.sv
+++ b/tb/pershore_fpc_tb.sv
@@ -1693,6 +1693,122 @@
     final_checks(drops_taken);
   endtask
 
+  // START WHILE A JOB'S LAST BEATS ARE HELD
+  // Lane 0 runs one block, and once its input is all taken m_axis_tready falls with the packet's
+  // last two beats still due, so the packer empties into the output register and its spare. A
+  // START written then is ignored: the job ends with its last beat, keeps its count, and leaves
+  // the lane waiting for no beat.
+  localparam int ACTIVE_FALL_LIMIT = 32;    // clk cycles from a job's last output beat to ACTIVE 0, at most
+  localparam int ACTIVE_POLL_LIMIT = 100;
+  localparam int HELD_SETTLE = 200;
+  localparam int HELD_START_AT = 400;
+  localparam logic [7:0] IGNORED_BOUND = 8'd3;
+  localparam int IGNORED_BLOCKS = 17;
+
+  task automatic check_job_outliers(int lane, string what);
+    logic [31:0] word;
+    reg_read(outliers_addr(lane), word);
+    if (word != 32'(outliers_final[lane])) begin
+      fail($sformatf("OUTLIERS of lane %0d reads %0d %s, against the job's %0d", lane, word, what, outliers_final[lane]));
+    end
+  endtask
+
+  task automatic run_held_start();
+    int beats;
+    int due;
+    longint held_from;
+    longint started;
+    longint released;
+    longint last_beat;
+    longint raised;
+    longint latest_active;
+    longint first_idle;
+    logic [31:0] word;
+
+    // one block on lane 0
+    start_prefix_job(0, 1);
+    beats = packet_end(0, 1);
+    wait_accepted(0, BLOCK_BEATS);
+
+    // The hold is set at the falling edge before the edge that takes the packet's third-to-last
+    // beat, where the sink lowers m_axis_tready. Held from the last input beat instead, this block
+    // still has three words due and one of them in the packer, which keeps the lane active anyway.
+    while (received[0] < beats - 2 && !(received[0] == beats - 3 && m_axis_tvalid && m_axis_tready)) @(negedge clk);
+    hold_output = 1'b1;
+    held_from = cycle;
+
+    // last two words held
+    wait_clk_cycles(HELD_SETTLE);
+    due = beats - received[0];
+    if (!m_axis_tvalid || m_axis_tdest != 2'd0 || due != 2) begin
+      fail($sformatf("bench: %0d of the packet's %0d beats due %0d cycles into the output hold, m_axis_tvalid %b",
+                     due, beats, HELD_SETTLE, m_axis_tvalid));
+    end
+    check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 with the job's last beats held on the output");
+    check_job_outliers(0, "with the job's last beats held on the output");
+
+    // START during the hold
+    while (cycle < held_from + HELD_START_AT) @(posedge clk);
+    reg_write(blocks_addr(0), 32'(IGNORED_BLOCKS));
+    reg_write(bound_addr(0), {24'h0, IGNORED_BOUND});
+    reg_write(ctrl_addr(0), 32'h1);
+    started = cycle;
+    check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after a START with the job's last beats held");
+    check_reg(blocks_addr(0), 32'(IGNORED_BLOCKS), "BLOCKS of lane 0 written with the job's last beats held");
+    check_reg(bound_addr(0), {24'h0, IGNORED_BOUND}, "BOUND of lane 0 written with the job's last beats held");
+    check_job_outliers(0, "after a START with the job's last beats held on the output");
+    if (beats - received[0] != due || !m_axis_tvalid) fail("bench: a held beat left before the START was checked");
+
+    // output released
+    hold_output = 1'b0;
+    released = cycle;
+    while (segment_current[0] < segment_count[0]) @(posedge clk);
+    last_beat = last_output[0];
+    $display("held_start: %0d beats held from cycle %0d, START acknowledged %0d cycles into the hold, last beat %0d cycles after the release",
+             due, held_from, started - held_from, last_beat - released);
+
+    // A read raised within ACTIVE_FALL_LIMIT cycles of the last beat may still find ACTIVE 1, and
+    // any read raised later must find it 0.
+    latest_active = -1;
+    first_idle = -1;
+    forever begin
+      raised = cycle;
+      reg_read(ctrl_addr(0), word);
+      if (word[31:1] != '0) fail($sformatf("CTRL of lane 0 reads %08h", word));
+      if (!word[0]) begin
+        first_idle = raised;
+        break;
+      end
+      latest_active = raised;
+      if (raised >= last_beat + ACTIVE_POLL_LIMIT) break;
+    end
+    if (latest_active >= last_beat + ACTIVE_FALL_LIMIT) begin
+      fail($sformatf("ACTIVE of lane 0 still 1 in a read raised %0d cycles after the job's last beat, over %0d",
+                     latest_active - last_beat, ACTIVE_FALL_LIMIT));
+    end else begin
+      $display("held_start: ACTIVE 0 in a read raised %0d cycles after the job's last beat", first_idle - last_beat);
+    end
+    check_job_outliers(0, "after the job's last beat");
+
+    // lane 0 wants no beat
+    inject(2'd0, 1);
+    wait_clk_cycles(30);
+    reg_read(ADDR_DROP_COUNT, word);
+    if (word != 32'h1) begin
+      fail($sformatf("DROP_COUNT reads %0d after a beat for lane 0 once its job had ended, expected 1: the lane took it for a job",
+                     word));
+    end
+
+    // The run ends here after an error, since a lane still in a job would hold the next START back
+    // until the watchdog.
+    if (errors > 0) finish_run();
+
+    // next job on lane 0
+    start_prefix_job(0, 1);
+    wait_fed(0);
+    final_checks(1);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1802,6 +1918,7 @@
       "neighbour_stall": run_neighbour_stall();
       "short_resets": run_short_resets();
       "held_drop": run_held_drop();
+      "held_start": run_held_start();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
