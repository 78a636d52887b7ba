diff -ruN a/tb/pershore_fpc_tb.sv b/tb/pershore_fpc_tb.sv
--- a/tb/pershore_fpc_tb.sv
+++ b/tb/pershore_fpc_tb.sv
@@ -1106,6 +1106,52 @@
     check_reg(outliers_addr(0), 32'h0, "OUTLIERS of lane 0 in the first cycle after a core reset with the lanes idle");
     wait_core_out_of_reset();
     for (int lane = 0; lane < LANES; lane++) check_outliers_final(lane, "after a core reset with the lanes idle");
+
+    // core reset while a beat of lane 1 waits on the output with m_axis_tready held low
+    hold_output = 1'b1;
+    start_prefix_job(1, 1);
+    while (!m_axis_tvalid) @(posedge clk);
+    wait_clk_cycles(20);
+    if (m_axis_tdest != 2'd1 || m_axis_tdata == '0) begin
+      fail("bench: no beat of lane 1 held on the output before the core reset");
+    end
+    rst_n = 1'b0;
+    abort_source();
+    expect_outliers_cleared();
+    output_cleared_at_reset();
+    wait_reg_cycles(8);
+    #1.3;
+    rst_n = 1'b1;
+    wait_core_out_of_reset();
+    check_output_zero("after a core reset under output back-pressure");
+    hold_output = 1'b0;
+
+    // the block then runs a job as before
+    start_prefix_job(1, 1);
+    wait_fed(1);
+    final_checks(0);
+  endtask
+
+  // The output fields are checked with !== so that an unknown value fails in a four-state run too.
+  task automatic check_output_zero(string what);
+    if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tdest !== '0 || m_axis_tlast !== 1'b0) begin
+      fail($sformatf("output %s: tvalid %b tdest %b tlast %b tdata %032h", what, m_axis_tvalid, m_axis_tdest,
+                     m_axis_tlast, m_axis_tdata));
+    end
+  endtask
+
+  task automatic output_cleared_at_reset();
+    int waited;
+    waited = 0;
+    while (m_axis_tvalid && waited < 16) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (m_axis_tvalid) fail("m_axis_tvalid still high 16 cycles after rst_n fell");
+    repeat (8) begin
+      @(negedge clk);
+      check_output_zero("while the core reset holds m_axis_tvalid low");
+    end
   endtask
 
   // The register reset pin falls offset_ns after a write request of BOUND rises, or before it when
@@ -1387,6 +1433,7 @@
       check_reg(stall_addr(lane), 32'h0, $sformatf("STALL of lane %0d after reset", lane));
       check_reg(outliers_addr(lane), 32'h0, $sformatf("OUTLIERS of lane %0d after reset", lane));
     end
+    check_output_zero("after the power-up reset");
 
     case (test_name)
       "workload": run_workload();
