diff --git a/design.json b/design.json
index 936b48b..2c6f81f 100644
--- a/design.json
+++ b/design.json
@@ -36,6 +36,7 @@
     "data": ["tests/cases"],
     "seconds": 5,
     "timescale": "1ns/1ps",
+    "defines": ["CASE_DIR=\"tests/cases/\""],
     "plusargs": [
       "+test=workload",
       "+test=backpressure +seed=7",
diff --git a/model/fpc.py b/model/fpc.py
index b1c3f4e..d6b6759 100644
--- a/model/fpc.py
+++ b/model/fpc.py
@@ -99,6 +99,12 @@ def quantize_block(words, k):
     return reconstruct_block(words, k)[0]
 
 
+def outlier_count(words, k):
+    """Values of whole blocks that are sent verbatim (symbol 63)."""
+    return sum(quantize_block(words[start:start + BLOCK_VALUES], k).count(ESCAPE)
+               for start in range(0, len(words), BLOCK_VALUES))
+
+
 # CODE BUILDER
 
 def sorted_symbols(counts):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index bfca1a9..e311701 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -292,6 +292,18 @@ def lane_streams(jobs):
     return inputs, outputs
 
 
+def outlier_counts(jobs):
+    """Outliers of each job in start order, and of each block of each lane in its input order."""
+    job_counts = []
+    block_counts = {0: [], 1: []}
+    for lane, k, blocks, words in jobs:
+        counts = [fpc.outlier_count(words[block * fpc.BLOCK_VALUES:(block + 1) * fpc.BLOCK_VALUES], k)
+                  for block in range(blocks)]
+        block_counts[lane].extend(counts)
+        job_counts.append(sum(counts))
+    return job_counts, block_counts
+
+
 def write_lines(path, lines):
     with open(path, "w") as handle:
         handle.write("\n".join(lines if lines else ["0"]) + "\n")
@@ -318,6 +330,11 @@ def write_case(folder, jobs):
     write_lines(os.path.join(folder, "meta.hex"), ["%08x" % word for word in meta])
     write_lines(os.path.join(folder, "jobs.hex"),
                 ["%08x" % ((lane << 24) | ((k & 0xFF) << 16) | blocks) for lane, k, blocks, _ in jobs])
+
+    job_counts, block_counts = outlier_counts(jobs)
+    write_lines(os.path.join(folder, "outliers.hex"), ["%08x" % count for count in job_counts])
+    for lane in (0, 1):
+        write_lines(os.path.join(folder, "outliers%d.hex" % lane), ["%08x" % count for count in block_counts[lane]])
     return meta
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 1f04631..ee34647 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -212,6 +212,48 @@ class PackerTest(unittest.TestCase):
         self.assertEqual(beats[194][0], 0xFBEFBEFB)
 
 
+# OUTLIER COUNT
+
+class OutlierTest(unittest.TestCase):
+
+    def test_every_kind(self):
+        # At k = 4 the LSB is 1. Values between the events sit on their prediction, so
+        # only the events can escape.
+        events = {
+            0: lambda builder: builder.add(0x7FC00000),
+            70: lambda builder: builder.add(0xFF800000),
+            300: lambda builder: builder.add_fixed(2**31),
+            301: lambda builder: builder.add_fixed(-2**31),
+            900: lambda builder: builder.add_residual(504),
+            1800: lambda builder: builder.add_residual(-504),
+            2500: lambda builder: builder.add_residual(503),
+            2600: lambda builder: builder.add_residual(-503),
+            4095: lambda builder: builder.add(0x7F800001),
+        }
+        builder = gen_cases.BlockBuilder(4)
+        for index in range(fpc.BLOCK_VALUES):
+            events.get(index, lambda builder: builder.add_residual(0))(builder)
+        words = builder.words
+
+        symbols = fpc.quantize_block(words, 4)
+        self.assertEqual([index for index, symbol in enumerate(symbols) if symbol == fpc.ESCAPE],
+                         [0, 70, 300, 301, 900, 1800, 4095])
+        self.assertEqual(fpc.outlier_count(words, 4), 7)
+
+        job = decode.decode(fpc.compress(words + words, 4, 2), 4, 2)
+        self.assertEqual(fpc.outlier_count(words + words, 4), 14)
+        self.assertEqual(sum(job.outlier), 14)
+
+    def test_counts_blocks_apart(self):
+        # A job's count is the sum over its blocks, because every block starts its prediction from zero.
+        rng = random.Random(5)
+        words = [word(rng.choice((0.0, 1.0, 300.0, -300.0))) for _ in range(2 * fpc.BLOCK_VALUES)]
+        whole = fpc.outlier_count(words, 0)
+        self.assertGreater(whole, 0)
+        self.assertEqual(whole, fpc.outlier_count(words[:fpc.BLOCK_VALUES], 0)
+                         + fpc.outlier_count(words[fpc.BLOCK_VALUES:], 0))
+
+
 # DECODER CHECKS
 
 class DecoderTest(unittest.TestCase):
@@ -276,6 +318,12 @@ def load_case(name):
     return meta, jobs, inputs, outputs
 
 
+def load_outliers(name):
+    folder = os.path.join(CASES, name)
+    blocks = {lane: read_hex(os.path.join(folder, "outliers%d.hex" % lane)) for lane in (0, 1)}
+    return read_hex(os.path.join(folder, "outliers.hex")), blocks
+
+
 def split_jobs(jobs, inputs, outputs):
     """Per job: lane, k, blocks, input words and output beats."""
     taken = {0: 0, 1: 0}
@@ -304,8 +352,12 @@ class CaseTest(unittest.TestCase):
             self.assertEqual(taken[lane], 4 * meta[2 + lane])
             self.assertEqual(beat_next[lane], meta[4 + lane])
 
+        job_counts, block_counts = load_outliers(name)
+        self.assertEqual(len(job_counts), len(jobs))
+        block_next = {0: 0, 1: 0}
+
         decoded = []
-        for lane, k, blocks, words, beats in split:
+        for (lane, k, blocks, words, beats), job_count in zip(split, job_counts):
             compressed = fpc.compress(words, k, blocks)
             if compressed != beats:
                 first = next((i for i, pair in enumerate(zip(compressed, beats)) if pair[0] != pair[1]),
@@ -313,6 +365,13 @@ class CaseTest(unittest.TestCase):
                 self.fail("%s lane %d k %d: model differs from the files at beat %d" % (name, lane, k, first))
             job = decode.decode(beats, k, blocks)
             decode.check(words, k, job)
+            self.assertEqual(job_count, sum(job.outlier), "%s lane %d k %d" % (name, lane, k))
+            self.assertEqual(fpc.outlier_count(words, k), job_count, "%s lane %d k %d" % (name, lane, k))
+            for block in range(blocks):
+                self.assertEqual(block_counts[lane][block_next[lane] + block],
+                                 sum(job.outlier[block * fpc.BLOCK_VALUES:(block + 1) * fpc.BLOCK_VALUES]),
+                                 "%s lane %d block %d" % (name, lane, block_next[lane] + block))
+            block_next[lane] += blocks
             for index in range(0, len(words), 97):
                 value = job.value(index)
                 if job.outlier[index]:
@@ -323,6 +382,10 @@ class CaseTest(unittest.TestCase):
             for chunk in range(2, len(job.chunk_lengths)):
                 self.assertEqual(job.chunk_lengths[chunk], fpc.build_lengths(job.chunk_counts[chunk - 2]))
             decoded.append((lane, k, blocks, job))
+        for lane in (0, 1):
+            self.assertEqual(len(block_counts[lane]), max(block_next[lane], 1))
+            if block_next[lane] == 0:
+                self.assertEqual(block_counts[lane], [0])
         return decoded
 
     def test_workload(self):
@@ -350,7 +413,8 @@ class CaseTest(unittest.TestCase):
         self.assertEqual(decoded[2][3].chunk_lengths[1], [6] * 64)
 
     def test_file_format(self):
-        widths = {"meta.hex": 8, "jobs.hex": 8, "in0.hex": 32, "in1.hex": 32, "out0.hex": 33, "out1.hex": 33}
+        widths = {"meta.hex": 8, "jobs.hex": 8, "in0.hex": 32, "in1.hex": 32, "out0.hex": 33, "out1.hex": 33,
+                  "outliers.hex": 8, "outliers0.hex": 8, "outliers1.hex": 8}
         for name in gen_cases.CASE_BUILDERS:
             for file_name, width in widths.items():
                 with open(os.path.join(CASES, name, file_name)) as handle:
diff --git a/tb/pershore_fpc_tb.sv b/tb/pershore_fpc_tb.sv
index 2ffaa6f..3e5a40b 100644
--- a/tb/pershore_fpc_tb.sv
+++ b/tb/pershore_fpc_tb.sv
@@ -1,3 +1,7 @@
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 module pershore_fpc_tb;
 
   localparam int LANES = 2;
@@ -7,7 +11,7 @@ module pershore_fpc_tb;
   localparam int MAX_SEGMENTS = 8;
   localparam int MAX_ERRORS = 20;
   localparam int STALL_LIMIT = 47;
-  localparam logic [31:0] ID_VALUE = 32'h5046_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5046_0112;
 
   // REGISTER MAP
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -30,6 +34,10 @@ module pershore_fpc_tb;
     return ctrl_addr(lane) + 16'h000C;
   endfunction
 
+  function automatic logic [15:0] outliers_addr(int lane);
+    return ctrl_addr(lane) + 16'h0010;
+  endfunction
+
   // DUT PORTS
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -109,6 +117,9 @@ module pershore_fpc_tb;
   logic [127:0] input_beats1 [0:DEPTH-1];
   logic [128:0] output_beats0 [0:DEPTH-1];
   logic [128:0] output_beats1 [0:DEPTH-1];
+  logic [31:0] job_outliers [0:63];
+  logic [31:0] block_outliers0 [0:DEPTH/BLOCK_BEATS-1];
+  logic [31:0] block_outliers1 [0:DEPTH/BLOCK_BEATS-1];
   int job_count = 0;
 
   function automatic logic [127:0] input_beat(int lane, int index);
@@ -131,6 +142,16 @@ module pershore_fpc_tb;
     return int'(jobs[job][15:0]);
   endfunction
 
+  // Outliers of a job on the lane's blocks first to first + blocks - 1.
+  function automatic int blocks_outliers(int lane, int first, int blocks);
+    int total;
+    total = 0;
+    for (int block = first; block < first + blocks; block++) begin
+      total += int'((lane == 0) ? block_outliers0[block] : block_outliers1[block]);
+    end
+    return total;
+  endfunction
+
   // Beats of the lane's first packets, found by counting TLAST in the expected stream.
   function automatic int packet_end(int lane, int packets);
     int found;
@@ -601,6 +622,34 @@ module pershore_fpc_tb;
     repeat (count) @(posedge clk);
   endtask
 
+  // OUTLIER COUNTS
+  // While a job runs its count is only bounded, by the last value read and by the job's final count.
+  int outliers_final [LANES] = '{0, 0};
+  int outliers_seen [LANES] = '{0, 0};
+  int outliers_running_reads = 0;
+
+  task automatic check_outliers_running(int lane, string what);
+    logic [31:0] word;
+    reg_read(outliers_addr(lane), word);
+    outliers_running_reads++;
+    if (word < 32'(outliers_seen[lane]) || word > 32'(outliers_final[lane])) begin
+      fail($sformatf("OUTLIERS of lane %0d reads %08h %s, expected %0d to %0d",
+                     lane, word, what, outliers_seen[lane], outliers_final[lane]));
+    end else begin
+      outliers_seen[lane] = int'(word);
+    end
+  endtask
+
+  task automatic check_outliers_final(int lane, string what);
+    check_reg(outliers_addr(lane), 32'(outliers_final[lane]), $sformatf("OUTLIERS of lane %0d %s", lane, what));
+    outliers_seen[lane] = outliers_final[lane];
+  endtask
+
+  function automatic void expect_outliers_cleared();
+    outliers_final = '{0, 0};
+    outliers_seen = '{0, 0};
+  endfunction
+
   task automatic wait_active(int lane, bit value, real timeout_ns, int gap);
     logic [31:0] word;
     realtime limit;
@@ -613,8 +662,10 @@ module pershore_fpc_tb;
         fail($sformatf("lane %0d ACTIVE did not become %0d within %0.0f ns", lane, value, timeout_ns));
         break;
       end
+      if (!value) check_outliers_running(lane, "during its job");
       wait_reg_cycles(gap);
     end
+    if (!value && !word[0]) check_outliers_final(lane, "once ACTIVE reads 0");
   endtask
 
   task automatic wait_core_out_of_reset();
@@ -633,7 +684,7 @@ module pershore_fpc_tb;
   endtask
 
   // JOB CONTROL
-  task automatic start_job(int lane, logic [7:0] bound, int blocks);
+  task automatic start_job(int lane, logic [7:0] bound, int blocks, int outliers);
     wait_active(lane, 1'b0, 400000.0, 40);
     reg_write(bound_addr(lane), {{24{bound[7]}}, bound});
     reg_write(blocks_addr(lane), 32'(blocks));
@@ -642,6 +693,11 @@ module pershore_fpc_tb;
     reg_write(ctrl_addr(lane), 32'h1);
     wait_active(lane, 1'b1, 2000.0, 2);
     check_reg(stall_addr(lane), 32'h0, $sformatf("STALL of lane %0d after START", lane));
+
+    // no beat of the lane has been sent yet
+    outliers_final[lane] = outliers;
+    outliers_seen[lane] = 0;
+    check_reg(outliers_addr(lane), 32'h0, $sformatf("OUTLIERS of lane %0d after START", lane));
   endtask
 
   task automatic feed(int lane, int first, int beats);
@@ -650,8 +706,12 @@ module pershore_fpc_tb;
     dma_left[lane] = beats;
   endtask
 
+  // The lane's count is read now and then while its input is sent.
   task automatic wait_fed(int lane);
-    while (dma_left[lane] > 0) @(posedge clk);
+    while (dma_left[lane] > 0) begin
+      check_outliers_running(lane, "during its job");
+      for (int wait_cycle = 0; wait_cycle < 100 && dma_left[lane] > 0; wait_cycle++) @(posedge reg_clk);
+    end
   endtask
 
   task automatic wait_accepted(int lane, int beats);
@@ -690,7 +750,7 @@ module pershore_fpc_tb;
     blocks = 0;
     for (int job = 0; job < job_count; job++) begin
       if (job_lane(job) == lane) begin
-        start_job(lane, job_bound(job), job_blocks(job));
+        start_job(lane, job_bound(job), job_blocks(job), int'(job_outliers[job]));
         if (blocks == 0 && together) begin
           lanes_started++;
           while (lanes_started < LANES) @(posedge clk);
@@ -720,9 +780,10 @@ module pershore_fpc_tb;
       reg_read(stall_addr(lane), word);
       stall_values[lane] = int'(word);
       if (word > STALL_LIMIT) fail($sformatf("STALL of lane %0d is %0d, over %0d", lane, word, STALL_LIMIT));
-      $display("lane %0d: %0d beats in, %0d beats and %0d packets out, STALL %0d",
-               lane, accepted[lane], received[lane], packets_received[lane], word);
+      $display("lane %0d: %0d beats in, %0d beats and %0d packets out, STALL %0d, OUTLIERS %0d",
+               lane, accepted[lane], received[lane], packets_received[lane], word, outliers_seen[lane]);
     end
+    if (outliers_running_reads == 0) fail("bench: OUTLIERS never read while a job ran");
     check_reg(ADDR_DROP_COUNT, 32'(expected_drops), "DROP_COUNT");
     check_reg(ADDR_STATUS, 32'h0, "STATUS");
     check_reg(ADDR_ID, ID_VALUE, "ID");
@@ -784,7 +845,7 @@ module pershore_fpc_tb;
       fail($sformatf("bench: case %s has no %0d-block prefix on lane %0d", case_name, blocks, lane));
       return;
     end
-    start_job(lane, job_bound(job), blocks);
+    start_job(lane, job_bound(job), blocks, blocks_outliers(lane, 0, blocks));
     expect_beats(lane, 0, beats);
     feed(lane, 0, blocks * BLOCK_BEATS);
   endtask
@@ -810,6 +871,7 @@ module pershore_fpc_tb;
     check_reg(16'h0008, 32'h0, "unlisted local address");
     check_reg(16'h0200, 32'h0, "unlisted core address");
     check_reg(16'h0140, 32'h0, "CTRL of a lane that does not exist");
+    check_reg(16'h0150, 32'h0, "OUTLIERS of a lane that does not exist");
     reg_write(16'h0014, 32'hFFFF_FFFF);
     check_reg(16'h0014, 32'h0, "unlisted core address after a write");
     reg_write(16'h0000, 32'h0);
@@ -820,7 +882,7 @@ module pershore_fpc_tb;
     check_reg(blocks_addr(1), 32'h0, "BLOCKS of lane 1 with only bits 31:16 written");
     reg_write(stall_addr(1), 32'h0000_00FF);
     check_reg(stall_addr(1), 32'h0, "STALL of lane 1 after a write");
-    check_reg(ctrl_addr(0) + 16'h10, 32'h0, "unlisted address in the registers of lane 0");
+    check_reg(ctrl_addr(0) + 16'h14, 32'h0, "unlisted address in the registers of lane 0");
     reg_write(ctrl_addr(1) + 16'h18, 32'hFFFF_FFFF);
     check_reg(ctrl_addr(1) + 16'h18, 32'h0, "unlisted address in the registers of lane 1 after a write");
     check_reg(ctrl_addr(1) + 16'h1C, 32'h0, "unlisted address in the registers of lane 1");
@@ -834,7 +896,7 @@ module pershore_fpc_tb;
 
     // whole job with five beats beyond its count, and starts during it
     job = first_job_of(0);
-    start_job(0, job_bound(job), job_blocks(job));
+    start_job(0, job_bound(job), job_blocks(job), int'(job_outliers[job]));
     expect_beats(0, 0, int'(meta[4]));
     feed(0, 0, job_blocks(job) * BLOCK_BEATS + 5);
     drops += 5;
@@ -849,7 +911,9 @@ module pershore_fpc_tb;
         wait_accepted(0, 700);
         reg_write(bound_addr(0), 32'h0000_0003);
         reg_write(blocks_addr(0), 32'h0000_0007);
+        check_outliers_running(0, "before a START during its job");
         reg_write(ctrl_addr(0), 32'h1);
+        check_outliers_running(0, "after a START during its job");
         check_reg(bound_addr(0), 32'h3, "BOUND of lane 0 written during its job");
         check_reg(blocks_addr(0), 32'h7, "BLOCKS of lane 0 written during its job");
         check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after START during its job");
@@ -857,7 +921,9 @@ module pershore_fpc_tb;
       begin
         // chunk 2 is encoded with a built code, which a second START must not replace by the fixed one
         wait_accepted(0, 2 * CHUNK_BEATS + 2 * BLOCK_BEATS);
+        check_outliers_running(0, "before a START in its third chunk");
         reg_write(ctrl_addr(0), 32'h1);
+        check_outliers_running(0, "after a START in its third chunk");
         check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after START in its third chunk");
       end
     join
@@ -871,7 +937,7 @@ module pershore_fpc_tb;
     // one-block jobs on lane 0 from the start of its data, with the output held from a few beats
     // before the end of the input until well after the job's values are done
     for (int early = 0; early < 8; early += 2) begin
-      start_job(0, job_bound(job), 1);
+      start_job(0, job_bound(job), 1, blocks_outliers(0, 0, 1));
       expect_beats(0, 0, packet_end(0, 1));
       taken_before = accepted[0];
       feed(0, 0, BLOCK_BEATS);
@@ -890,6 +956,16 @@ module pershore_fpc_tb;
       wait_active(0, 1'b0, 400000.0, 40);
       if (segment_current[0] != segment_count[0]) fail("lane 0 idle before the job's last beat was taken");
     end
+
+    // the count of the last job survives a write and a START with BLOCKS = 0
+    reg_write(outliers_addr(0), 32'hFFFF_FFFF);
+    check_outliers_final(0, "after a write");
+    check_reg(outliers_addr(0) + 16'h3, 32'(outliers_final[0]), "OUTLIERS of lane 0 through address bits 1:0");
+    reg_write(blocks_addr(0), 32'h0);
+    reg_write(ctrl_addr(0), 32'h1);
+    wait_reg_cycles(20);
+    check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 after START with BLOCKS = 0");
+    check_outliers_final(0, "after START with BLOCKS = 0");
     final_checks(drops);
   endtask
 
@@ -919,6 +995,8 @@ module pershore_fpc_tb;
     check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 after a START cut by a short core reset");
     check_reg(blocks_addr(0), 32'h0, "BLOCKS of lane 0 after a short core reset");
     check_reg(bound_addr(0), 32'h0, "BOUND of lane 0 after a short core reset");
+    expect_outliers_cleared();
+    check_outliers_final(0, "after a START cut by a short core reset");
   endtask
 
   task automatic run_core_reset();
@@ -937,6 +1015,8 @@ module pershore_fpc_tb;
     wait_accepted(0, 1500);
     wait_accepted(1, 600);
     if (received[0] == 0 || received[1] == 0) fail("bench: no output yet on both lanes before the core reset");
+    for (int lane = 0; lane < LANES; lane++) check_outliers_running(lane, "before the core reset");
+    if (outliers_seen[0] == 0 || outliers_seen[1] == 0) fail("bench: no outliers counted before the core reset");
 
     // core reset 1 ns after a read of BOUND is raised, then register traffic during the reset
     begin
@@ -955,6 +1035,7 @@ module pershore_fpc_tb;
           #1.0;
           rst_n = 1'b0;
           abort_source();
+          expect_outliers_cleared();
         end
       join
     end
@@ -964,6 +1045,7 @@ module pershore_fpc_tb;
     check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 during the core reset");
     check_reg(bound_addr(1), 32'h0, "BOUND of lane 1 during the core reset");
     check_reg(blocks_addr(1), 32'h0, "BLOCKS of lane 1 during the core reset");
+    check_reg(outliers_addr(0), 32'h0, "OUTLIERS of lane 0 during the core reset");
     reg_write(bound_addr(0), 32'h11);
     reg_write(blocks_addr(0), 32'h22);
     reg_write(ctrl_addr(0), 32'h1);
@@ -975,9 +1057,11 @@ module pershore_fpc_tb;
     rst_n = 1'b1;
 
     // access in the first reg_clk cycle after the reset
-    check_reg(ADDR_ID, ID_VALUE, "ID in the first cycle after the core reset");
+    check_reg(outliers_addr(1), 32'h0, "OUTLIERS of lane 1 in the first cycle after the core reset");
+    check_reg(ADDR_ID, ID_VALUE, "ID right after the core reset");
     check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT right after the core reset");
     wait_core_out_of_reset();
+    for (int lane = 0; lane < LANES; lane++) check_outliers_final(lane, "after the core reset");
     check_reg(bound_addr(0), 32'h0, "BOUND of lane 0 after the core reset");
     check_reg(blocks_addr(0), 32'h0, "BLOCKS of lane 0 after the core reset");
     check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 after the core reset");
@@ -1003,13 +1087,25 @@ module pershore_fpc_tb;
       int job;
       job = first_job_of(lane);
       if (lane == 1) wait_accepted(0, taken_before + CHUNK_BEATS + 16);
-      start_job(lane, job_bound(job), job_blocks(job));
+      start_job(lane, job_bound(job), job_blocks(job), int'(job_outliers[job]));
       expect_beats(lane, 0, int'(meta[4 + lane]));
       feed(lane, 0, job_blocks(job) * BLOCK_BEATS);
     end
     wait_fed(0);
     wait_fed(1);
     final_checks(1);
+
+    // core reset with both lanes idle, so their clocks are gated, and counts left by the jobs
+    if (outliers_final[0] == 0 || outliers_final[1] == 0) fail("bench: no outliers left before the idle core reset");
+    rst_n = 1'b0;
+    expect_outliers_cleared();
+    wait_reg_cycles(8);
+    check_reg(outliers_addr(0), 32'h0, "OUTLIERS of lane 0 during a core reset with the lanes idle");
+    #1.3;
+    rst_n = 1'b1;
+    check_reg(outliers_addr(0), 32'h0, "OUTLIERS of lane 0 in the first cycle after a core reset with the lanes idle");
+    wait_core_out_of_reset();
+    for (int lane = 0; lane < LANES; lane++) check_outliers_final(lane, "after a core reset with the lanes idle");
   endtask
 
   // The register reset pin falls offset_ns after a write request of BOUND rises, or before it when
@@ -1064,6 +1160,7 @@ module pershore_fpc_tb;
     if (acked && word != {24'h0, new_value}) begin
       fail($sformatf("BOUND of lane %0d reads %08h after its write was acknowledged", lane, word));
     end
+    check_outliers_running(lane, "after a register reset around a write");
   endtask
 
   // A write request raised while the register reset is held and kept up is served once the reset ends.
@@ -1098,6 +1195,26 @@ module pershore_fpc_tb;
     while (reg_ack) @(posedge reg_clk);
     reg_busy = 1'b0;
     check_reg(bound_addr(lane), {24'h0, value}, "BOUND after a write held through the register reset");
+    check_outliers_running(lane, "after a write held through the register reset");
+  endtask
+
+  // The register reset pin falls a cycle after a read request rises, while the read crosses to the core.
+  task automatic reset_during_read(logic [15:0] address);
+    logic [31:0] word;
+    bit done;
+    fork
+      reg_access(1'b0, address, '0, word, done);
+      begin
+        while (!reg_req) @(posedge reg_clk);
+        wait_reg_cycles(1);
+        #1.3;
+        reg_rst_n = 1'b0;
+      end
+    join
+    if (done) fail($sformatf("bench: read of %04h done before the register reset", address));
+    wait_reg_cycles(10);
+    #2.2;
+    reg_rst_n = 1'b1;
   endtask
 
   task automatic run_reg_reset();
@@ -1137,6 +1254,7 @@ module pershore_fpc_tb;
     check_reg(blocks_addr(0), 32'h4, "BLOCKS of lane 0 after the register reset");
     check_reg(ADDR_STATUS, 32'h0, "STATUS after the register reset");
     check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after the register reset");
+    for (int lane = 0; lane < LANES; lane++) check_outliers_running(lane, "after a register reset during its job");
 
     // register reset while a core read is in flight, then a core read in the first cycle
     fork
@@ -1152,7 +1270,13 @@ module pershore_fpc_tb;
     #2.2;
     reg_rst_n = 1'b1;
     check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 in the first cycle after the register reset");
-    if (accepted[0] >= 4 * BLOCK_BEATS) fail("bench: lane 0 finished its input before the second register reset ended");
+    for (int lane = 0; lane < LANES; lane++) check_outliers_running(lane, "after a register reset during a read");
+
+    // register reset while a read of the count of lane 1 is in flight, then a read of lane 0's
+    reset_during_read(outliers_addr(1));
+    check_outliers_running(0, "in the first cycle after a register reset during its job");
+    check_outliers_running(1, "after a register reset during its job");
+    if (accepted[0] >= 4 * BLOCK_BEATS) fail("bench: lane 0 finished its input before the third register reset ended");
 
     // register reset from three cycles before to three cycles after a write request rises
     for (int step = 0; step < 24; step++) begin
@@ -1163,6 +1287,12 @@ module pershore_fpc_tb;
     wait_fed(0);
     wait_fed(1);
     final_checks(0);
+
+    // the final counts stay through a register reset, which cuts a read of the other lane's
+    if (outliers_final[0] == outliers_final[1]) fail("bench: both lanes end with the same count");
+    reset_during_read(outliers_addr(1));
+    check_outliers_final(0, "in the first cycle after a register reset with the lanes idle");
+    check_outliers_final(1, "after a register reset with the lanes idle");
   endtask
 
   // MAIN
@@ -1176,6 +1306,9 @@ module pershore_fpc_tb;
     $timeformat(-9, 3, " ns", 0);
     meta = '{default: '0};
     jobs = '{default: '0};
+    job_outliers = '{default: '0};
+    block_outliers0 = '{default: '0};
+    block_outliers1 = '{default: '0};
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_f491;
     case (test_name)
@@ -1185,19 +1318,29 @@ module pershore_fpc_tb;
     endcase
     $display("run %s on case %s", test_name, case_name);
 
-    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
-    $readmemh({"tests/cases/", case_name, "/jobs.hex"}, jobs);
-    $readmemh({"tests/cases/", case_name, "/in0.hex"}, input_beats0);
-    $readmemh({"tests/cases/", case_name, "/in1.hex"}, input_beats1);
-    $readmemh({"tests/cases/", case_name, "/out0.hex"}, output_beats0);
-    $readmemh({"tests/cases/", case_name, "/out1.hex"}, output_beats1);
+    $readmemh({`CASE_DIR, case_name, "/meta.hex"}, meta);
+    $readmemh({`CASE_DIR, case_name, "/jobs.hex"}, jobs);
+    $readmemh({`CASE_DIR, case_name, "/in0.hex"}, input_beats0);
+    $readmemh({`CASE_DIR, case_name, "/in1.hex"}, input_beats1);
+    $readmemh({`CASE_DIR, case_name, "/out0.hex"}, output_beats0);
+    $readmemh({`CASE_DIR, case_name, "/out1.hex"}, output_beats1);
+    $readmemh({`CASE_DIR, case_name, "/outliers.hex"}, job_outliers);
+    $readmemh({`CASE_DIR, case_name, "/outliers0.hex"}, block_outliers0);
+    $readmemh({`CASE_DIR, case_name, "/outliers1.hex"}, block_outliers1);
     job_count = int'(meta[0]);
     lane_blocks = '{0, 0};
     for (int job = 0; job < job_count; job++) begin
       int lane;
       lane = job_lane(job);
-      if (lane < LANES) lane_blocks[lane] += job_blocks(job);
-      else fail($sformatf("case %s: job %0d names lane %0d", case_name, job, lane));
+      if (lane < LANES) begin
+        if (job_outliers[job] != 32'(blocks_outliers(lane, lane_blocks[lane], job_blocks(job)))) begin
+          fail($sformatf("case %s: job %0d has %0d outliers, its blocks %0d", case_name, job, job_outliers[job],
+                         blocks_outliers(lane, lane_blocks[lane], job_blocks(job))));
+        end
+        lane_blocks[lane] += job_blocks(job);
+      end else begin
+        fail($sformatf("case %s: job %0d names lane %0d", case_name, job, lane));
+      end
     end
     if (meta[1] != LANES || job_count < 1 || job_count > 64) fail($sformatf("case %s: bad meta.hex", case_name));
     for (int lane = 0; lane < LANES; lane++) begin
@@ -1235,12 +1378,14 @@ module pershore_fpc_tb;
     check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT while rst_n is low");
     #3.3;
     rst_n = 1'b1;
+    check_reg(outliers_addr(0), 32'h0, "OUTLIERS of lane 0 in the first cycle after reset");
     wait_core_out_of_reset();
     for (int lane = 0; lane < LANES; lane++) begin
       check_reg(ctrl_addr(lane), 32'h0, $sformatf("CTRL of lane %0d after reset", lane));
       check_reg(bound_addr(lane), 32'h0, $sformatf("BOUND of lane %0d after reset", lane));
       check_reg(blocks_addr(lane), 32'h0, $sformatf("BLOCKS of lane %0d after reset", lane));
       check_reg(stall_addr(lane), 32'h0, $sformatf("STALL of lane %0d after reset", lane));
+      check_reg(outliers_addr(lane), 32'h0, $sformatf("OUTLIERS of lane %0d after reset", lane));
     end
 
     case (test_name)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7f69a37..a8f3983 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,8 +29,14 @@ Each case is a folder that the testbench reads with ``$readmemh``. All numbers a
    * - ``out0.hex``, ``out1.hex``
      - 129 bits
      - expected output beats of the lane, TLAST in bit 128 and TDATA in bits 127:0, packets in job and block order
+   * - ``outliers.hex``
+     - 32 bits
+     - one job a line in start order: the number of its values sent verbatim (symbol 63), which the lane's ``OUTLIERS`` register must read once the job has ended
+   * - ``outliers0.hex``, ``outliers1.hex``
+     - 32 bits
+     - outliers of each block of the lane, its jobs' blocks in job order, so that a job on any run of whole blocks has a known count
 
-Jobs of one lane run one after the other, and the next one starts after the previous job's ``ACTIVE`` has fallen. Jobs of different lanes may overlap. A lane without data has a file holding the single line ``0`` and a count of 0 in ``meta.hex``.
+Jobs of one lane run one after the other, and the next one starts after the previous job's ``ACTIVE`` has fallen. Jobs of different lanes may overlap. A lane without data has files holding the single line ``0`` and a count of 0 in ``meta.hex``.
 
 Cases
 -----
diff --git a/tests/cases/extremes/outliers.hex b/tests/cases/extremes/outliers.hex
new file mode 100644
index 0000000..189c6ad
--- /dev/null
+++ b/tests/cases/extremes/outliers.hex
@@ -0,0 +1,7 @@
+00000091
+0000005a
+00000064
+0000004d
+00000032
+00000032
+00000006
diff --git a/tests/cases/extremes/outliers0.hex b/tests/cases/extremes/outliers0.hex
new file mode 100644
index 0000000..89e537e
--- /dev/null
+++ b/tests/cases/extremes/outliers0.hex
@@ -0,0 +1,5 @@
+00000058
+00000039
+00000064
+00000032
+00000006
diff --git a/tests/cases/extremes/outliers1.hex b/tests/cases/extremes/outliers1.hex
new file mode 100644
index 0000000..8ce0cb1
--- /dev/null
+++ b/tests/cases/extremes/outliers1.hex
@@ -0,0 +1,3 @@
+0000005a
+0000004d
+00000032
diff --git a/tests/cases/jobs/outliers.hex b/tests/cases/jobs/outliers.hex
new file mode 100644
index 0000000..dc0111c
--- /dev/null
+++ b/tests/cases/jobs/outliers.hex
@@ -0,0 +1,3 @@
+0000013c
+00000264
+000001c8
diff --git a/tests/cases/jobs/outliers0.hex b/tests/cases/jobs/outliers0.hex
new file mode 100644
index 0000000..c21415e
--- /dev/null
+++ b/tests/cases/jobs/outliers0.hex
@@ -0,0 +1,36 @@
+00000019
+00000019
+00000009
+00000009
+0000001d
+00000029
+00000035
+00000021
+00000015
+00000029
+00000015
+00000009
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000011
+0000001d
+00000036
+0000002b
+00000009
+00000025
+00000009
+00000031
+0000001c
+00000019
+00000019
+00000019
+00000029
+00000011
+00000019
+00000017
diff --git a/tests/cases/jobs/outliers1.hex b/tests/cases/jobs/outliers1.hex
new file mode 100644
index 0000000..c81c1a3
--- /dev/null
+++ b/tests/cases/jobs/outliers1.hex
@@ -0,0 +1,25 @@
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000041
+00000055
+0000003f
+00000051
+00000044
+0000003b
+00000027
+00000052
+00000046
diff --git a/tests/cases/workload/outliers.hex b/tests/cases/workload/outliers.hex
new file mode 100644
index 0000000..6d38474
--- /dev/null
+++ b/tests/cases/workload/outliers.hex
@@ -0,0 +1,2 @@
+000004df
+000003c4
diff --git a/tests/cases/workload/outliers0.hex b/tests/cases/workload/outliers0.hex
new file mode 100644
index 0000000..63c22e5
--- /dev/null
+++ b/tests/cases/workload/outliers0.hex
@@ -0,0 +1,24 @@
+00000045
+00000025
+00000028
+0000003b
+0000001d
+00000045
+00000031
+00000042
+00000041
+00000031
+0000003c
+00000040
+00000034
+00000045
+0000001b
+00000030
+0000004b
+00000014
+00000052
+00000030
+0000002d
+0000002b
+00000029
+00000029
diff --git a/tests/cases/workload/outliers1.hex b/tests/cases/workload/outliers1.hex
new file mode 100644
index 0000000..aca27d7
--- /dev/null
+++ b/tests/cases/workload/outliers1.hex
@@ -0,0 +1,24 @@
+00000019
+00000024
+0000002d
+00000013
+00000014
+00000028
+0000001b
+0000002b
+00000045
+00000030
+00000028
+0000000e
+0000004d
+00000011
+00000025
+0000002d
+00000024
+00000023
+0000003c
+00000025
+0000003a
+00000020
+00000020
+00000048
