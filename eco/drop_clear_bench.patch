diff --git a/design.json b/design.json
index 2c6f81f..a36fb04 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=jobs",
       "+test=drops +seed=5",
       "+test=core_reset +seed=11",
-      "+test=reg_reset +seed=13"
+      "+test=reg_reset +seed=13",
+      "+test=clears +seed=17"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/fpc.py b/model/fpc.py
index d6b6759..f2cd3a8 100644
--- a/model/fpc.py
+++ b/model/fpc.py
@@ -274,3 +274,30 @@ def compress(words, k, blocks):
         beats.extend(packer.finish())
     return beats
 
+
+# DROPPED BEAT COUNT
+
+DROP_COUNT_ADDRESS = 0x0010
+COUNT_MAX = (1 << 32) - 1
+
+
+def clears_drop_count(address, write):
+    """Whether a register access clears DROP_COUNT: any write to its word, whatever the data."""
+    return write and (address & 0xFFFC) == DROP_COUNT_ADDRESS
+
+
+class DropCount:
+    """DROP_COUNT as the core holds it, stepped once a clk cycle."""
+
+    def __init__(self):
+        self.value = 0
+
+    def reset(self):
+        self.value = 0
+
+    def step(self, dropped=False, clear=False):
+        # A beat dropped in the cycle of a clear is lost with the count before it.
+        if clear:
+            self.value = 0
+        elif dropped and self.value < COUNT_MAX:
+            self.value += 1
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e311701..ceab9b1 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -281,6 +281,82 @@ def jobs_case():
     return [(0, -8, 12, lane0_first), (1, 4, 25, lane1), (0, -5, 24, lane0_second)]
 
 
+# DROP COUNT SCRIPT
+# Register steps for the bench with every lane idle, and the DROP_COUNT that each read must give.
+
+STEP_DROP = 1
+STEP_WRITE = 2
+STEP_READ = 3
+LOCAL_ADDRESSES = [0x0000, 0x0004, 0x0008, 0x000C]
+LANE_REGISTERS = [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C]
+
+
+class ClearScript:
+
+    def __init__(self, seed):
+        self.rng = random.Random(seed)
+        self.count = fpc.DropCount()
+        self.steps = []
+
+    def drop(self, dest, beats):
+        self.steps.append((STEP_DROP, dest, 0, beats))
+        for _ in range(beats):
+            self.count.step(dropped=True)
+
+    def write(self, address, data=None):
+        if data is None:
+            data = self.rng.getrandbits(32)
+        self.steps.append((STEP_WRITE, 0, address, data))
+        self.count.step(clear=fpc.clears_drop_count(address, True))
+
+    def read(self, address=fpc.DROP_COUNT_ADDRESS):
+        self.steps.append((STEP_READ, 0, address, self.count.value))
+
+    def some_drops(self):
+        self.drop(self.rng.choice((2, 3)), self.rng.randint(1, 3))
+
+
+def clear_script():
+    script = ClearScript(29)
+
+    # reads leave the count
+    script.drop(2, 3)
+    script.drop(3, 2)
+    script.drop(0, 1)
+    script.drop(1, 2)
+    script.read()
+    script.read()
+    script.read(fpc.DROP_COUNT_ADDRESS + 3)
+
+    # writes elsewhere leave it, with bit 0 of CTRL clear so that no job starts
+    lanes = [0x0100 + 0x20 * lane + offset for lane in (0, 1) for offset in LANE_REGISTERS]
+    for address in LOCAL_ADDRESSES + [0x0014] + lanes:
+        script.write(address, script.rng.getrandbits(32) & ~1 if address & 0xFF1F == 0x0100 else None)
+        script.read()
+        script.some_drops()
+    script.read()
+
+    # any write to its word clears it, whatever the data
+    for address, data in [(0x0010, 0x00000000), (0x0010, 0xFFFFFFFF), (0x0012, None), (0x0011, None),
+                          (0x0013, 0x00000001), (0x0010, None)]:
+        script.write(address, data)
+        script.read()
+        script.some_drops()
+        script.read()
+    script.write(0x0010)
+    script.write(0x0010, 0x00000005)
+    script.read()
+    script.drop(0, 2)
+    script.drop(1, 1)
+    script.read()
+    script.read()
+    return script.steps
+
+
+def step_word(kind, dest, address, value):
+    return (kind << 60) | (dest << 56) | (address << 32) | value
+
+
 # FILES
 
 def lane_streams(jobs):
@@ -339,16 +415,23 @@ def write_case(folder, jobs):
 
 
 CASE_BUILDERS = {"workload": workload_case, "extremes": extremes_case, "jobs": jobs_case}
+SCRIPT_BUILDERS = {"clears": clear_script}
 
 
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default=CASES)
-    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS))
+    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS) + list(SCRIPT_BUILDERS))
     args = parser.parse_args()
     for name in args.names:
-        meta = write_case(os.path.join(args.out, name), CASE_BUILDERS[name]())
-        print("%-9s jobs %d, beats in %d/%d, out %d/%d" % (name, meta[0], meta[2], meta[3], meta[4], meta[5]))
+        if name in SCRIPT_BUILDERS:
+            steps = SCRIPT_BUILDERS[name]()
+            os.makedirs(args.out, exist_ok=True)
+            write_lines(os.path.join(args.out, name + ".hex"), ["%016x" % step_word(*step) for step in steps])
+            print("%-9s steps %d, reads %d" % (name, len(steps), sum(step[0] == STEP_READ for step in steps)))
+        else:
+            meta = write_case(os.path.join(args.out, name), CASE_BUILDERS[name]())
+            print("%-9s jobs %d, beats in %d/%d, out %d/%d" % (name, meta[0], meta[2], meta[3], meta[4], meta[5]))
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
index ee34647..5b3e6f9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -254,6 +254,46 @@ class OutlierTest(unittest.TestCase):
                          + fpc.outlier_count(words[fpc.BLOCK_VALUES:], 0))
 
 
+# DROPPED BEAT COUNT
+
+class DropCountTest(unittest.TestCase):
+
+    def run_cycles(self, drops, clears, cycles):
+        count = fpc.DropCount()
+        for cycle in range(cycles):
+            count.step(dropped=cycle in drops, clear=cycle in clears)
+        return count.value
+
+    def test_clear_loses_the_drop_of_its_cycle(self):
+        every = set(range(10))
+        self.assertEqual(self.run_cycles(every, {4}, 10), 5)
+        self.assertEqual(self.run_cycles({4}, {4}, 10), 0)
+        self.assertEqual(self.run_cycles({5}, {4}, 10), 1)
+        self.assertEqual(self.run_cycles({3}, {4}, 10), 0)
+        self.assertEqual(self.run_cycles({1, 2, 6, 7, 9}, {2, 7}, 10), 1)
+
+    def test_only_writes_to_its_word_clear(self):
+        for address in range(0x0010, 0x0014):
+            self.assertTrue(fpc.clears_drop_count(address, True), hex(address))
+            self.assertFalse(fpc.clears_drop_count(address, False), hex(address))
+        others = [0x0000, 0x0004, 0x0008, 0x000C, 0x0014, 0x0018, 0x0110, 0x1010, 0x0200]
+        others += [0x0100 + 0x20 * lane + offset for lane in range(8) for offset in range(0, 0x20, 4)]
+        for address in others:
+            self.assertFalse(fpc.clears_drop_count(address, True), hex(address))
+
+    def test_saturates_and_clears_from_the_top(self):
+        count = fpc.DropCount()
+        count.value = fpc.COUNT_MAX - 1
+        count.step(dropped=True)
+        count.step(dropped=True)
+        self.assertEqual(count.value, fpc.COUNT_MAX)
+        count.step(dropped=True, clear=True)
+        self.assertEqual(count.value, 0)
+        count.step(dropped=True)
+        count.reset()
+        self.assertEqual(count.value, 0)
+
+
 # DECODER CHECKS
 
 class DecoderTest(unittest.TestCase):
@@ -424,5 +464,66 @@ class CaseTest(unittest.TestCase):
                     self.assertRegex(line, "^[0-9a-f]{%d}$" % width, "%s/%s" % (name, file_name))
 
 
+def load_script(name):
+    steps = []
+    for value in read_hex(os.path.join(CASES, name + ".hex")):
+        steps.append((value >> 60, (value >> 56) & 0x3, (value >> 32) & 0xFFFF, value & 0xFFFFFFFF))
+    return steps
+
+
+class ScriptTest(unittest.TestCase):
+
+    def setUp(self):
+        self.steps = load_script("clears")
+
+    def test_reads_follow_the_model(self):
+        count = fpc.DropCount()
+        for index, (kind, dest, address, value) in enumerate(self.steps):
+            if kind == gen_cases.STEP_DROP:
+                self.assertGreater(value, 0)
+                for _ in range(value):
+                    count.step(dropped=True)
+            elif kind == gen_cases.STEP_WRITE:
+                count.step(clear=fpc.clears_drop_count(address, True))
+            else:
+                self.assertEqual(kind, gen_cases.STEP_READ, "step %d" % index)
+                self.assertEqual(address & 0xFFFC, fpc.DROP_COUNT_ADDRESS, "step %d" % index)
+                self.assertEqual(value, count.value, "step %d" % index)
+
+    def test_every_write_is_judged(self):
+        # Each write is followed by a read with the count known not to be zero, unless the write clears it.
+        others = set()
+        clearing_data = set()
+        for index, (kind, _, address, value) in enumerate(self.steps):
+            if kind != gen_cases.STEP_WRITE:
+                continue
+            following = [step for step in self.steps[index + 1:] if step[0] != gen_cases.STEP_WRITE]
+            self.assertEqual(following[0][0], gen_cases.STEP_READ, "step %d" % index)
+            if fpc.clears_drop_count(address, True):
+                clearing_data.add(value)
+            else:
+                self.assertGreater(following[0][3], 0, "step %d" % index)
+                others.add(address)
+                if address & 0xFF1F == 0x0100:
+                    self.assertEqual(value & 1, 0, "step %d starts a job" % index)
+        lanes = {0x0100 + 0x20 * lane + offset for lane in (0, 1) for offset in gen_cases.LANE_REGISTERS}
+        self.assertLessEqual({0x0000, 0x0004, 0x0014} | lanes, others)
+        self.assertLessEqual({0x00000000, 0xFFFFFFFF}, clearing_data)
+
+    def test_reads_in_a_row(self):
+        repeated = [index for index in range(1, len(self.steps))
+                    if self.steps[index][0] == self.steps[index - 1][0] == gen_cases.STEP_READ
+                    and self.steps[index][3] > 0]
+        self.assertTrue(repeated)
+
+    def test_file_format(self):
+        with open(os.path.join(CASES, "clears.hex")) as handle:
+            lines = handle.read().splitlines()
+        # The bench holds 256 steps.
+        self.assertLessEqual(len(lines), 256)
+        for line in lines:
+            self.assertRegex(line, "^[1-3][0-3][0-9a-f]{14}$")
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/pershore_fpc_tb.sv b/tb/pershore_fpc_tb.sv
index 3e5a40b..1a460ef 100644
--- a/tb/pershore_fpc_tb.sv
+++ b/tb/pershore_fpc_tb.sv
@@ -11,7 +11,10 @@ module pershore_fpc_tb;
   localparam int MAX_SEGMENTS = 8;
   localparam int MAX_ERRORS = 20;
   localparam int STALL_LIMIT = 47;
-  localparam logic [31:0] ID_VALUE = 32'h5046_0112;
+  localparam logic [31:0] ID_VALUE = 32'h5046_0122;
+  localparam int COUNT_LATENCY = 4;   // clk cycles from a dropped beat to its count, at most
+  localparam int DROP_LOG_SIZE = 4096;
+  localparam int SCRIPT_STEPS = 256;
 
   // REGISTER MAP
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -221,6 +224,8 @@ module pershore_fpc_tb;
   longint first_accept [LANES] = '{-1, -1};
   longint last_accept [LANES] = '{-1, -1};
   int inject_left = 0;
+  longint drop_log [0:DROP_LOG_SIZE-1];  // cycle of each injected beat
+  int drops_logged = 0;
   logic [1:0] inject_dest = '0;
   bit source_abort = 1'b0;
   bit source_valid = 1'b0;
@@ -427,6 +432,8 @@ module pershore_fpc_tb;
       progress = 1'b1;
       if (source_inject) begin
         if (inject_left > 0) inject_left--;
+        if (drops_logged < DROP_LOG_SIZE) drop_log[drops_logged] = cycle;
+        drops_logged++;
       end else if (dma_left[source_lane] > 0) begin
         dma_left[source_lane]--;
         input_pointer[source_lane]++;
@@ -542,6 +549,8 @@ module pershore_fpc_tb;
 
   // REGISTER ACCESS
   bit reg_busy = 1'b0;
+  longint access_raised = 0;  // clk cycle at the last request's rise
+  longint access_acked = 0;   // and at the reg_clk edge that saw its reg_ack
 
   // The master changes its outputs 1 ns after the reg_clk edge, like a flop with its output delay.
   // It drops the request when the register reset is asserted, as the block abandons the access.
@@ -564,12 +573,14 @@ module pershore_fpc_tb;
     reg_addr = address;
     reg_wdata = write ? data : '0;
     access_read = !write;
+    access_raised = cycle;
     waited = 0;
     forever begin
       @(posedge reg_clk);
       if (!reg_rst_n) break;
       if (reg_ack) begin
         done = 1'b1;
+        access_acked = cycle;
         read_data = reg_rdata;
         break;
       end
@@ -1108,12 +1119,10 @@ module pershore_fpc_tb;
     for (int lane = 0; lane < LANES; lane++) check_outliers_final(lane, "after a core reset with the lanes idle");
   endtask
 
-  // The register reset pin falls offset_ns after a write request of BOUND rises, or before it when
-  // negative. The master drops the request at the first reg_clk edge that finds the pin low.
-  task automatic reset_around_write(int lane, real offset_ns, logic [7:0] old_value, logic [7:0] new_value);
-    logic [31:0] word;
-    bit acked;
-    reg_write(bound_addr(lane), {24'h0, old_value});
+  // The register reset pin falls offset_ns after a write request rises, or before it when negative.
+  // The master drops the request at the first reg_clk edge that finds the pin low.
+  task automatic write_across_reg_reset(input logic [15:0] address, input logic [31:0] data, input real offset_ns,
+                                        output bit acked);
     while (reg_busy) @(posedge reg_clk);
     reg_busy = 1'b1;
     @(posedge reg_clk);
@@ -1123,8 +1132,8 @@ module pershore_fpc_tb;
         if (offset_ns < 0.0) #(-offset_ns);
         reg_req = 1'b1;
         reg_we = 1'b1;
-        reg_addr = bound_addr(lane);
-        reg_wdata = {24'h0, new_value};
+        reg_addr = address;
+        reg_wdata = data;
         access_read = 1'b0;
       end
       begin
@@ -1152,6 +1161,13 @@ module pershore_fpc_tb;
     #1.1;
     reg_rst_n = 1'b1;
     reg_busy = 1'b0;
+  endtask
+
+  task automatic reset_around_write(int lane, real offset_ns, logic [7:0] old_value, logic [7:0] new_value);
+    logic [31:0] word;
+    bit acked;
+    reg_write(bound_addr(lane), {24'h0, old_value});
+    write_across_reg_reset(bound_addr(lane), {24'h0, new_value}, offset_ns, acked);
     reg_read(bound_addr(lane), word);
     if (word != {24'h0, old_value} && word != {24'h0, new_value}) begin
       fail($sformatf("BOUND of lane %0d reads %08h after a write %0.1f ns from the register reset, expected %02h or %02h",
@@ -1295,6 +1311,293 @@ module pershore_fpc_tb;
     check_outliers_final(1, "after a register reset with the lanes idle");
   endtask
 
+  // DROP_COUNT CLEAR
+  logic [63:0] clear_script [0:SCRIPT_STEPS-1];
+  bit drop_stream = 1'b0;
+  bit drop_stream_busy = 1'b0;
+  int reg_resets_cleared = 0;
+  int reg_resets_left = 0;
+
+  // Injected beats taken after the given cycle.
+  function automatic int drops_after(longint threshold);
+    int total;
+    total = 0;
+    for (int index = drops_logged - 1; index >= 0; index--) begin
+      if (drop_log[index] <= threshold) break;
+      total++;
+    end
+    return total;
+  endfunction
+
+  // The clear acts at one clk edge between the request's rise and reg_ack, and a beat reaches the
+  // count up to COUNT_LATENCY cycles after it is taken. The count must therefore be the number of
+  // logged drops after one cut in that span, every drop after the cut and none before it.
+  task automatic check_count_after_clear(longint raised, longint acked, string what);
+    logic [31:0] word;
+    bit matched;
+    if (drops_logged > DROP_LOG_SIZE) fail("bench: drop log full");
+    reg_read(ADDR_DROP_COUNT, word);
+    matched = 1'b0;
+    for (longint cut = raised - COUNT_LATENCY; cut <= acked; cut++) begin
+      if (word == 32'(drops_after(cut))) matched = 1'b1;
+    end
+    if (!matched) begin
+      fail($sformatf("DROP_COUNT reads %0d %s, expected the drops after one cycle from %0d to %0d, %0d to %0d",
+                     word, what, raised - COUNT_LATENCY, acked, drops_after(acked),
+                     drops_after(raised - COUNT_LATENCY)));
+    end
+  endtask
+
+  // Steps of the model's script, run with every lane idle.
+  task automatic run_clear_script();
+    logic [63:0] step;
+    string last;
+    int reads;
+    last = "the start";
+    reads = 0;
+    for (int index = 0; index < SCRIPT_STEPS; index++) begin
+      step = clear_script[index];
+      if (step[63:60] == 4'd0) break;
+      case (step[63:60])
+        4'd1: begin
+          inject(step[57:56], int'(step[31:0]));
+          wait_clk_cycles(COUNT_LATENCY);
+          last = $sformatf("%0d beats for TDEST %0d", step[31:0], step[57:56]);
+        end
+        4'd2: begin
+          reg_write(step[47:32], step[31:0]);
+          last = $sformatf("a write of %08h to %04h", step[31:0], step[47:32]);
+        end
+        4'd3: begin
+          check_reg(step[47:32], step[31:0], $sformatf("DROP_COUNT after %s, script step %0d", last, index));
+          last = "a read";
+          reads++;
+        end
+        default: fail($sformatf("bench: script step %0d is %016h", index, step));
+      endcase
+    end
+    if (reads == 0) fail("bench: the clear script has no reads");
+  endtask
+
+  // Single beats for lane 1, which stays idle, and for TDEST 2 and 3, up to three cycles apart.
+  task automatic run_drop_stream();
+    drop_stream_busy = 1'b1;
+    while (drop_stream) begin
+      inject(2'(1 + random_word() % 3), 1);
+      wait_clk_cycles(int'(random_word() % 4));
+    end
+    drop_stream_busy = 1'b0;
+  endtask
+
+  // Each clear meets beats dropped around it while lane 0 takes its input. A read of the count
+  // between the clear and the end of the drops must leave it.
+  task automatic clears_in_traffic(int trials);
+    logic [31:0] word;
+    longint raised;
+    longint acked;
+    longint read_raised;
+    longint read_acked;
+    int least;
+    int most;
+    int crowded;
+    crowded = 0;
+    start_prefix_job(0, 2);
+    wait_accepted(0, 300);
+    for (int trial = 0; trial < trials; trial++) begin
+      drop_stream = 1'b1;
+      fork
+        run_drop_stream();
+      join_none
+      wait_clk_cycles(20 + int'(random_word() % 40));
+      reg_write(ADDR_DROP_COUNT, random_word());
+      raised = access_raised;
+      acked = access_acked;
+      if (drops_after(raised - COUNT_LATENCY) > drops_after(acked)) crowded++;
+      wait_clk_cycles(20 + int'(random_word() % 60));
+      reg_read(ADDR_DROP_COUNT, word);
+      read_raised = access_raised;
+      read_acked = access_acked;
+      wait_clk_cycles(20 + int'(random_word() % 60));
+      drop_stream = 1'b0;
+      while (drop_stream_busy) @(posedge clk);
+      wait_clk_cycles(COUNT_LATENCY);
+
+      // the read saw the drops from the clear's cut to its own
+      least = drops_after(acked) - drops_after(read_raised - COUNT_LATENCY);
+      most = drops_after(raised - COUNT_LATENCY) - drops_after(read_acked);
+      if (word < 32'(least) || word > 32'(most)) begin
+        fail($sformatf("DROP_COUNT reads %0d in traffic after clear %0d, expected %0d to %0d",
+                       word, trial, least, most));
+      end
+      check_count_after_clear(raised, acked, $sformatf("after clear %0d in traffic", trial));
+    end
+    $display("clears: %0d of %0d clears in traffic met drops in flight", crowded, trials);
+    if (crowded == 0) fail("bench: no beat was dropped while a clear was in flight");
+    if (accepted[0] >= 2 * BLOCK_BEATS) fail("bench: lane 0 took all its input before the clears in traffic ended");
+    wait_fed(0);
+    wait_active(0, 1'b0, 400000.0, 40);
+  endtask
+
+  // Registers that no DROP_COUNT write may change.
+  localparam int KEPT = 12;
+  logic [15:0] kept_address [KEPT];
+  logic [31:0] kept_value [KEPT];
+
+  task automatic note_kept(logic [7:0] bound0, logic [7:0] bound1, logic [15:0] blocks0, logic [15:0] blocks1);
+    reg_write(bound_addr(0), {24'h0, bound0});
+    reg_write(bound_addr(1), {24'h0, bound1});
+    reg_write(blocks_addr(0), {16'h0, blocks0});
+    reg_write(blocks_addr(1), {16'h0, blocks1});
+    for (int lane = 0; lane < LANES; lane++) begin
+      kept_address[lane] = bound_addr(lane);
+      kept_address[2 + lane] = blocks_addr(lane);
+      kept_address[4 + lane] = ctrl_addr(lane);
+      kept_address[6 + lane] = stall_addr(lane);
+      kept_address[8 + lane] = outliers_addr(lane);
+      kept_value[4 + lane] = 32'h0;
+      kept_value[8 + lane] = 32'(outliers_final[lane]);
+    end
+    kept_address[10] = ADDR_STATUS;
+    kept_address[11] = ADDR_ID;
+    kept_value[0] = {24'h0, bound0};
+    kept_value[1] = {24'h0, bound1};
+    kept_value[2] = {16'h0, blocks0};
+    kept_value[3] = {16'h0, blocks1};
+    kept_value[10] = 32'h0;
+    kept_value[11] = ID_VALUE;
+    reg_read(stall_addr(0), kept_value[6]);
+    reg_read(stall_addr(1), kept_value[7]);
+  endtask
+
+  task automatic check_kept(string what);
+    for (int index = 0; index < KEPT; index++) begin
+      check_reg(kept_address[index], kept_value[index], $sformatf("register %04h %s", kept_address[index], what));
+    end
+  endtask
+
+  // The count is left cleared or as it was, cleared if the write was acknowledged.
+  task automatic clear_across_reg_reset(real offset_ns, int drops, inout logic [31:0] count);
+    logic [31:0] word;
+    bit acked;
+    inject(2'd3, drops);
+    wait_clk_cycles(COUNT_LATENCY);
+    count += 32'(drops);
+    check_reg(ADDR_DROP_COUNT, count, "DROP_COUNT before a register reset around its write");
+    write_across_reg_reset(ADDR_DROP_COUNT, random_word(), offset_ns, acked);
+    reg_read(ADDR_DROP_COUNT, word);
+    if (word != 32'h0 && word != count) begin
+      fail($sformatf("DROP_COUNT reads %0d after a write %0.1f ns from the register reset, expected 0 or %0d",
+                     word, offset_ns, count));
+    end else if (acked && word != 32'h0) begin
+      fail($sformatf("DROP_COUNT reads %0d after its write was acknowledged", word));
+    end
+    if (word == 32'h0) reg_resets_cleared++;
+    else reg_resets_left++;
+    count = word;
+    check_kept($sformatf("after a register reset %0.1f ns from a DROP_COUNT write", offset_ns));
+  endtask
+
+  // The core reset pin pulses delay_ns after a DROP_COUNT write request rises. Beats sent during
+  // the reset wait at the input and are taken as it ends, and the cut write must not clear them.
+  task automatic clear_across_core_reset(real delay_ns);
+    logic [31:0] ignored;
+    bit done;
+    inject(2'd3, 2);
+    fork
+      begin
+        reg_access(1'b1, ADDR_DROP_COUNT, random_word(), ignored, done);
+        if (!done) fail("DROP_COUNT write during a short core reset did not complete");
+      end
+      begin
+        wait (reg_req == 1'b1);
+        #(delay_ns);
+        rst_n = 1'b0;
+        expect_outliers_cleared();
+        #2.0;
+        rst_n = 1'b1;
+        wait_clk_cycles(10);
+        inject(2'd2, 3);
+      end
+    join
+    wait_core_out_of_reset();
+    wait_clk_cycles(COUNT_LATENCY);
+    check_reg(ADDR_DROP_COUNT, 32'h3,
+              $sformatf("DROP_COUNT after a write cut by a core reset %0.1f ns in", delay_ns));
+  endtask
+
+  task automatic run_clears();
+    logic [31:0] count;
+    random_output_ready = 1'b1;
+
+    // idle, against the model
+    run_clear_script();
+
+    // mid-traffic
+    clears_in_traffic(6);
+
+    // register reset from before the write request to after its acknowledge
+    note_kept(8'h5C, 8'hA3, 16'h1234, 16'h0ABC);
+    reg_write(ADDR_DROP_COUNT, 32'h0);
+    count = 32'h0;
+    for (int step = 0; step < 20; step++) begin
+      clear_across_reg_reset(-12.0 + 2.53 * real'(step), 1 + step % 3, count);
+    end
+    $display("clears: %0d register resets around a write left the count cleared, %0d unchanged",
+             reg_resets_cleared, reg_resets_left);
+    if (reg_resets_cleared == 0 || reg_resets_left == 0) begin
+      fail($sformatf("bench: %0d register resets left the count cleared and %0d unchanged",
+                     reg_resets_cleared, reg_resets_left));
+    end
+
+    // a register reset alone, then one followed by a write in its first reg_clk cycle
+    inject(2'd2, 2);
+    wait_clk_cycles(COUNT_LATENCY);
+    count += 32'h2;
+    check_reg(ADDR_DROP_COUNT, count, "DROP_COUNT before a register reset");
+    for (int pulse = 0; pulse < 2; pulse++) begin
+      @(posedge reg_clk);
+      #1.0;
+      reg_rst_n = 1'b0;
+      wait_reg_cycles(8);
+      #1.1;
+      reg_rst_n = 1'b1;
+      if (pulse == 0) check_reg(ADDR_DROP_COUNT, count, "DROP_COUNT after a register reset alone");
+    end
+    reg_write(ADDR_DROP_COUNT, 32'hA5A5_0F0F);
+    check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write in the first reg_clk cycle after a register reset");
+    check_kept("after a register reset and a DROP_COUNT write");
+
+    // core reset pulses from before the clear to after the acknowledge
+    clear_across_core_reset(1.1);
+    clear_across_core_reset(7.9);
+    clear_across_core_reset(13.4);
+    clear_across_core_reset(18.6);
+    clear_across_core_reset(26.0);
+
+    // writes while the core is in reset and in the first reg_clk cycle after it
+    inject(2'd2, 2);
+    rst_n = 1'b0;
+    expect_outliers_cleared();
+    wait_reg_cycles(8);
+    check_reg(ADDR_STATUS, 32'h1, "STATUS during a core reset");
+    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
+    check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT written during a core reset");
+    wait_reg_cycles(3);
+    #1.7;
+    rst_n = 1'b1;
+    fork
+      reg_write(ADDR_DROP_COUNT, random_word());
+      begin
+        wait_clk_cycles(10);
+        inject(2'd3, 4);
+      end
+    join
+    wait_core_out_of_reset();
+    wait_clk_cycles(COUNT_LATENCY);
+    check_reg(ADDR_DROP_COUNT, 32'h4, "DROP_COUNT after writes during and right after a core reset");
+    final_checks(4);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1309,6 +1612,7 @@ module pershore_fpc_tb;
     job_outliers = '{default: '0};
     block_outliers0 = '{default: '0};
     block_outliers1 = '{default: '0};
+    clear_script = '{default: '0};
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_f491;
     case (test_name)
@@ -1327,6 +1631,7 @@ module pershore_fpc_tb;
     $readmemh({`CASE_DIR, case_name, "/outliers.hex"}, job_outliers);
     $readmemh({`CASE_DIR, case_name, "/outliers0.hex"}, block_outliers0);
     $readmemh({`CASE_DIR, case_name, "/outliers1.hex"}, block_outliers1);
+    $readmemh({`CASE_DIR, "clears.hex"}, clear_script);
     job_count = int'(meta[0]);
     lane_blocks = '{0, 0};
     for (int job = 0; job < job_count; job++) begin
@@ -1399,6 +1704,7 @@ module pershore_fpc_tb;
       "drops": run_drops();
       "core_reset": run_core_reset();
       "reg_reset": run_reg_reset();
+      "clears": run_clears();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index a8f3983..2ef1d7c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,3 +60,26 @@ Cases
 At k = 0 the R1 sequence places 62.5, 0, -134,217,664 and -2^27 at (x, y) = (0, 0), (1, 0), (0, 1) and (1, 1) of plane 0. The first three are outliers that reconstruct to 1000, 0 and -2^31 + 1024, and -2^27 converts to -2^31, which is out of range.
 
 The designed chunks of lane 1 in ``jobs`` are built in the integer domain at k = 4, where the LSB is 1 and every value is an exact FP32 integer. Each value is set to its prediction plus 16 times the wanted code, and an escape uses a residual of 640.
+
+Clear script
+------------
+
+``clears.hex`` holds register steps for the testbench, 64 bits a line, run in order with every lane idle and ``DROP_COUNT`` at 0 before the first step. The generator takes each read's value from the model's ``DROP_COUNT``, which any write to its word clears.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bits 63:60
+     - Step
+     - Other fields
+   * - 1
+     - send beats that are all dropped
+     - TDEST in bits 57:56, number of beats in bits 31:0
+   * - 2
+     - write a register
+     - byte address in bits 47:32, data in bits 31:0
+   * - 3
+     - read ``DROP_COUNT`` and compare
+     - byte address in bits 47:32, expected value in bits 31:0
+
+The steps drop beats for TDEST 0 to 3, read the count twice in a row, write ``ID``, ``STATUS``, the unlisted addresses 0x0008, 0x000C and 0x0014 and every register address of both lanes with the count above zero (``CTRL`` with bit 0 clear, so that no job starts), and write ``DROP_COUNT`` through all four byte addresses of its word with data 0, 0xFFFF_FFFF and random words.
diff --git a/tests/cases/clears.hex b/tests/cases/clears.hex
new file mode 100644
index 0000000..d17cd7b
--- /dev/null
+++ b/tests/cases/clears.hex
@@ -0,0 +1,102 @@
+1200000000000003
+1300000000000002
+1000000000000001
+1100000000000002
+3000001000000008
+3000001000000008
+3000001300000008
+200000008c5187c1
+3000001000000008
+1200000000000002
+20000004993955be
+300000100000000a
+1300000000000001
+2000000882a5f8b3
+300000100000000b
+1300000000000002
+2000000c6a5dcf77
+300000100000000d
+1200000000000001
+200000141a8e39a0
+300000100000000e
+1300000000000003
+20000100398cfd10
+3000001000000011
+1300000000000001
+20000104ffad6e8b
+3000001000000012
+1300000000000002
+20000108eade4845
+3000001000000014
+1300000000000003
+2000010c33080f0e
+3000001000000017
+1300000000000001
+20000110382db696
+3000001000000018
+1300000000000002
+20000114ac9d32b7
+300000100000001a
+1200000000000003
+20000118ac811eaf
+300000100000001d
+1300000000000002
+2000011c473d0ab8
+300000100000001f
+1200000000000002
+20000120f568863a
+3000001000000021
+1300000000000003
+2000012424c83161
+3000001000000024
+1300000000000002
+20000128964bc1d0
+3000001000000026
+1300000000000002
+2000012cd22a8a62
+3000001000000028
+1200000000000003
+20000130f0088304
+300000100000002b
+1300000000000001
+20000134439aff79
+300000100000002c
+1200000000000003
+2000013857368a18
+300000100000002f
+1200000000000003
+2000013c65da283b
+3000001000000032
+1200000000000002
+3000001000000034
+2000001000000000
+3000001000000000
+1300000000000002
+3000001000000002
+20000010ffffffff
+3000001000000000
+1300000000000003
+3000001000000003
+20000012a8cccace
+3000001000000000
+1200000000000002
+3000001000000002
+20000011bed7ca14
+3000001000000000
+1200000000000003
+3000001000000003
+2000001300000001
+3000001000000000
+1300000000000001
+3000001000000001
+20000010f8e91f2b
+3000001000000000
+1200000000000002
+3000001000000002
+20000010ec7b3eb6
+2000001000000005
+3000001000000000
+1000000000000002
+1100000000000001
+3000001000000003
+3000001000000003
