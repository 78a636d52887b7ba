--- a/design.json
+++ b/design.json
@@ -44,7 +44,10 @@
       "+test=jobs",
       "+test=drops +seed=5",
       "+test=core_reset +seed=11",
-      "+test=reg_reset +seed=13"
+      "+test=reg_reset +seed=13",
+      "+test=neighbour_stall",
+      "+test=short_resets",
+      "+test=held_drop"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/pershore_fpc_tb.sv
+++ b/tb/pershore_fpc_tb.sv
@@ -11,6 +11,11 @@
   localparam int MAX_SEGMENTS = 8;
   localparam int MAX_ERRORS = 20;
   localparam int STALL_LIMIT = 47;
+  localparam int CORE_LOW_EDGE = 3;          // clk edge after rst_n falls from which s_axis_tready and m_axis_tvalid are low
+  localparam int REG_ACK_LOW_EDGE = 3;       // reg_clk edge after reg_rst_n falls from which reg_ack is low
+  localparam int CORE_STRETCH = 32;
+  localparam int REG_STRETCH = 4;
+  localparam int NEIGHBOUR_EXTRA_LIMIT = 4;  // clk cycles a lane's job may lose to the other lane's chunk end
   localparam logic [31:0] ID_VALUE = 32'h5046_0112;
 
   // REGISTER MAP
@@ -228,7 +233,13 @@
   int source_lane = 0;
   int run_lane = 0;
   int run_length = 0;
+  int run_beats = 8;
   int gap_left = 0;
+  bit alternate_drops = 1'b0;
+  bit injected_last = 1'b0;
+  int drops_taken = 0;
+  longint take_cycle [2] = '{-1, -1};     // the last two beats taken, older first
+  bit take_injected [2] = '{1'b0, 1'b0};
 
   // SINK STATE
   int segment_base [LANES][MAX_SEGMENTS];
@@ -238,6 +249,7 @@
   int segment_offset [LANES] = '{0, 0};
   int received [LANES] = '{0, 0};
   int packets_received [LANES] = '{0, 0};
+  longint last_output [LANES] = '{-1, -1};
   int stall_left = 0;
   int stall_trigger [LANES][2];
   bit stall_done [LANES][2];
@@ -260,6 +272,7 @@
   longint core_last_low = 0;
   bit core_sampled_low = 1'b1;
   bit truncated = 1'b0;
+  bit prompt_reset_checks = 1'b0;
 
   task automatic expect_beats(int lane, int base, int length);
     if (segment_count[lane] >= MAX_SEGMENTS) begin
@@ -329,6 +342,10 @@
       if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
       if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
     end
+    if (prompt_reset_checks && cycle - core_first_low >= CORE_LOW_EDGE && cycle - core_last_low <= CORE_STRETCH) begin
+      if (s_axis_tready) fail($sformatf("s_axis_tready high after clk edge %0d of the core reset", cycle - core_first_low));
+      if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high after clk edge %0d of the core reset", cycle - core_first_low));
+    end
 
     // output rules
     if (cycle > 16) begin
@@ -372,6 +389,7 @@
       end
       if (lane < LANES) begin
         received[lane]++;
+        last_output[lane] = cycle;
         if (m_axis_tlast) packets_received[lane]++;
       end
 
@@ -425,8 +443,13 @@
     taken = source_valid && s_axis_tready;
     if (taken) begin
       progress = 1'b1;
+      take_cycle[0] = take_cycle[1];
+      take_injected[0] = take_injected[1];
+      take_cycle[1] = cycle;
+      take_injected[1] = source_inject;
       if (source_inject) begin
         if (inject_left > 0) inject_left--;
+        drops_taken++;
       end else if (dma_left[source_lane] > 0) begin
         dma_left[source_lane]--;
         input_pointer[source_lane]++;
@@ -447,9 +470,10 @@
         gap_left--;
       end else if (random_input_gaps && random_word() % 4 == 0) begin
         if (random_word() % 256 == 0) gap_left = 40;
-      end else if (inject_left > 0) begin
+      end else if (inject_left > 0 && !(alternate_drops && injected_last && (dma_left[0] > 0 || dma_left[1] > 0))) begin
         source_valid = 1'b1;
         source_inject = 1'b1;
+        injected_last = 1'b1;
         s_axis_tdest <= inject_dest;
         s_axis_tdata <= {random_word(), random_word(), random_word(), random_word()};
         s_axis_tlast <= random_word() % 2 == 0;
@@ -457,15 +481,16 @@
         for (int candidate = 0; candidate < LANES; candidate++) begin
           can[candidate] = dma_left[candidate] > 0;
         end
-        if ((run_length >= 8 || !can[run_lane]) && can[1 - run_lane]) begin
+        if ((run_length >= run_beats || !can[run_lane]) && can[1 - run_lane]) begin
           run_lane = 1 - run_lane;
           run_length = 0;
-        end else if (run_length >= 8) begin
+        end else if (run_length >= run_beats) begin
           run_length = 0;
         end
         if (can[run_lane]) begin
           source_valid = 1'b1;
           source_inject = 1'b0;
+          injected_last = 1'b0;
           source_lane = run_lane;
           run_length++;
           s_axis_tdest <= 2'(run_lane);
@@ -528,6 +553,9 @@
     if (reg_cycle - reg_first_low >= 5 && reg_cycle - reg_last_low <= 4) begin
       if (reg_ack) fail("reg_ack high while the register block is in reset");
     end
+    if (prompt_reset_checks && reg_cycle - reg_first_low >= REG_ACK_LOW_EDGE && reg_cycle - reg_last_low <= REG_STRETCH) begin
+      if (reg_ack) fail($sformatf("reg_ack high after reg_clk edge %0d of the register reset", reg_cycle - reg_first_low));
+    end
 
     if (reg_cycle > 8) begin
       if (reg_rdata != '0 && !(reg_ack && access_read)) begin
@@ -1341,6 +1369,330 @@
     check_outliers_final(1, "after a register reset with the lanes idle");
   endtask
 
+  // LANE BESIDE A CHUNK END
+  // Lane 0 runs the second lane 0 job of the jobs case, whose first chunk codes every value to one
+  // symbol. Lane 1 runs the first blocks of its own job again and again, each started by CTRL alone.
+  localparam int NEIGHBOUR_JOB = 2;
+  localparam int NEIGHBOUR_BLOCKS = 18;
+  localparam int PARTNER_BLOCKS = 2;
+  localparam int CHUNK_VALUES = 4 * CHUNK_BEATS;
+  localparam int START_LEAD = 4768;   // values lane 0 still has to take to its chunk end at lane 1's START
+  localparam int START_SPAN = 700;    // values lane 0 may take between that START and ACTIVE read as 1
+
+  task automatic partner_job(int mark, int run, bit across_end, output int job_cycles);
+    int start_values;
+    int end_values;
+    int chunk_end;
+    wait_accepted(0, mark / 4);
+    run_beats = run;
+    reg_write(ctrl_addr(1), 32'h1);
+    wait_active(1, 1'b1, 2000.0, 1);
+    start_values = 4 * accepted[0];
+    outliers_final[1] = blocks_outliers(1, 0, PARTNER_BLOCKS);
+    outliers_seen[1] = 0;
+    first_accept[1] = -1;
+    expect_beats(1, 0, packet_end(1, PARTNER_BLOCKS));
+    feed(1, 0, PARTNER_BLOCKS * BLOCK_BEATS);
+    while (dma_left[1] > 0) @(posedge clk);
+    end_values = 4 * accepted[0];
+    while (segment_current[1] < segment_count[1]) @(posedge clk);
+    job_cycles = int'(last_output[1] - first_accept[1]);
+
+    chunk_end = (start_values / CHUNK_VALUES + 1) * CHUNK_VALUES;
+    if (start_values > mark + START_SPAN) begin
+      fail($sformatf("bench: lane 1 read active only when lane 0 had taken %0d values, %0d after its START",
+                     start_values, start_values - mark));
+    end
+    if (across_end && end_values < chunk_end + BLOCK_BEATS) begin
+      fail($sformatf("bench: lane 0 took only %0d values by lane 1's last beat, short of its chunk end at %0d",
+                     end_values, chunk_end));
+    end
+    if (!across_end && end_values + BLOCK_BEATS > chunk_end) begin
+      fail($sformatf("bench: lane 1's job alone ran up to value %0d of lane 0, near its chunk end at %0d",
+                     end_values, chunk_end));
+    end
+    $display("lane 1 job in runs of %0d beats, lane 0 from value %0d to %0d%s: %0d cycles from its first beat taken to its last beat out",
+             run, start_values, end_values, across_end ? $sformatf(" across its chunk end at %0d", chunk_end) : "",
+             job_cycles);
+    wait_active(1, 1'b0, 400000.0, 4);
+  endtask
+
+  task automatic run_neighbour_stall();
+    int first;
+    int partner;
+    int alone [2];
+    int across [2];
+    int extra [2];
+    int runs [2];
+    int worst;
+    runs = '{8, 1};
+    partner = first_job_of(1);
+    first = 0;
+    for (int job = 0; job < NEIGHBOUR_JOB; job++) begin
+      if (job_lane(job) == 0) first += job_blocks(job);
+    end
+    if (job_lane(NEIGHBOUR_JOB) != 0 || job_blocks(NEIGHBOUR_JOB) < NEIGHBOUR_BLOCKS
+        || blocks_outliers(0, first, 8) != 0 || partner < 0 || job_blocks(partner) < PARTNER_BLOCKS
+        || blocks_outliers(1, 0, PARTNER_BLOCKS) != 0) begin
+      fail($sformatf("bench: case %s has no outlier-free jobs for the neighbour run", case_name));
+      return;
+    end
+    reg_write(bound_addr(1), {{24{job_bound(partner)[7]}}, job_bound(partner)});
+    reg_write(blocks_addr(1), 32'(PARTNER_BLOCKS));
+    check_reg(blocks_addr(1), 32'(PARTNER_BLOCKS), "BLOCKS of lane 1");
+
+    start_job(0, job_bound(NEIGHBOUR_JOB), NEIGHBOUR_BLOCKS, blocks_outliers(0, first, NEIGHBOUR_BLOCKS));
+    expect_beats(0, packet_end(0, first), packet_end(0, first + NEIGHBOUR_BLOCKS) - packet_end(0, first));
+    feed(0, first * BLOCK_BEATS, NEIGHBOUR_BLOCKS * BLOCK_BEATS);
+
+    // lane 1 inside lane 0's first chunk, then across its first two chunk ends
+    partner_job(2000, runs[0], 1'b0, alone[0]);
+    partner_job(12000, runs[1], 1'b0, alone[1]);
+    partner_job(CHUNK_VALUES - START_LEAD, runs[0], 1'b1, across[0]);
+    partner_job(2 * CHUNK_VALUES - START_LEAD, runs[1], 1'b1, across[1]);
+    run_beats = 8;
+
+    worst = 0;
+    for (int index = 0; index < 2; index++) begin
+      extra[index] = across[index] - alone[index];
+      if (extra[index] > worst) worst = extra[index];
+      if (extra[index] > NEIGHBOUR_EXTRA_LIMIT) begin
+        fail($sformatf("lane 1's job in runs of %0d beats took %0d cycles across lane 0's chunk end and %0d alone, %0d more, over %0d",
+                       runs[index], across[index], alone[index], extra[index], NEIGHBOUR_EXTRA_LIMIT));
+      end
+    end
+    $display("FIGURE neighbour_alone_cycles %0d", alone[0]);
+    $display("FIGURE neighbour_chunk_end_cycles %0d", across[0]);
+    $display("FIGURE neighbour_single_alone_cycles %0d", alone[1]);
+    $display("FIGURE neighbour_single_chunk_end_cycles %0d", across[1]);
+    $display("FIGURE neighbour_extra_cycles %0d", worst);
+    $display("FIGURE neighbour_extra_limit %0d", NEIGHBOUR_EXTRA_LIMIT);
+    wait_fed(0);
+    final_checks(0);
+  endtask
+
+  // SHORT RESETS
+  localparam int WIDE_LOW_EDGES = 6;
+  localparam int SHORT_LOW_EDGES = 2;
+  localparam int REG_ACK_SLACK = 2;   // reg_clk cycles by which an access after a short reset may beat one after a wide reset
+
+  logic [7:0] bound_before = 8'h3F;
+  logic [7:0] cut_bound = 8'h40;
+  logic [15:0] written_blocks = 16'h0100;
+
+  // A write of lane 1's BOUND is raised 1 ns after an edge, and the pin falls about half a
+  // nanosecond before the cut-th edge after it (e1), when the master drops the write. The pin rises 1.1 ns after the last
+  // of the low edges that see it low, and the next access is raised 1 ns after the edge that follows.
+  task automatic access_across_reg_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                         input int cut, input int low, output int latency,
+                                         output logic [31:0] read_data);
+    bit acked;
+    while (reg_busy) @(posedge reg_clk);
+    reg_busy = 1'b1;
+    @(posedge reg_clk);
+    while (reg_ack || !reg_rst_n) @(posedge reg_clk);
+    #1.0;
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = bound_addr(1);
+    reg_wdata = {24'h0, cut_bound};
+    access_read = 1'b0;
+    repeat (cut - 1) @(posedge reg_clk);
+    @(negedge reg_clk);
+    #2.0;
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    reg_we = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    repeat (low) @(posedge reg_clk);
+    #1.1;
+    reg_rst_n = 1'b1;
+
+    @(posedge reg_clk);
+    #1.0;
+    reg_req = 1'b1;
+    reg_we = write;
+    reg_addr = address;
+    reg_wdata = write ? data : '0;
+    access_read = !write;
+    acked = 1'b0;
+    latency = 0;
+    read_data = '0;
+    while (!acked && latency < 1000) begin
+      @(posedge reg_clk);
+      latency++;
+      if (reg_ack) begin
+        acked = 1'b1;
+        read_data = reg_rdata;
+      end
+    end
+    if (!acked) fail($sformatf("no reg_ack for the access of %04h raised after a register reset", address));
+    #1.0;
+    reg_req = 1'b0;
+    reg_we = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    while (reg_ack) @(posedge reg_clk);
+    reg_busy = 1'b0;
+  endtask
+
+  // The access after the reset writes lane 0's BLOCKS (kind 0), reads it (1) or reads ID (2).
+  task automatic reg_reset_trial(int kind, int cut, int low, int reference, output int latency);
+    logic [31:0] word;
+    logic [31:0] expected;
+    string what;
+    case (kind)
+      0: begin
+        what = "write of BLOCKS";
+        expected = {16'h0, written_blocks + 16'h1};
+        access_across_reg_reset(1'b1, blocks_addr(0), expected, cut, low, latency, word);
+        reg_read(blocks_addr(0), word);
+        written_blocks = word[15:0];
+      end
+      1: begin
+        what = "read of BLOCKS";
+        expected = {16'h0, written_blocks};
+        access_across_reg_reset(1'b0, blocks_addr(0), '0, cut, low, latency, word);
+      end
+      default: begin
+        what = "read of ID";
+        expected = ID_VALUE;
+        access_across_reg_reset(1'b0, ADDR_ID, '0, cut, low, latency, word);
+      end
+    endcase
+    if (word != expected) begin
+      fail($sformatf("%s after a register reset of %0d edges gives %08h, expected %08h", what, low, word, expected));
+    end
+    if (reference > 0 && latency < reference - REG_ACK_SLACK) begin
+      fail($sformatf("%s raised after a register reset of %0d edges acknowledged at its edge %0d, at %0d after a wide reset",
+                     what, low, latency, reference));
+    end
+    $display("short_resets: %s after %0d low edges, write cut %0d edges in: reg_ack at edge %0d", what, low, cut, latency);
+
+    // the cut write is made or not
+    reg_read(bound_addr(1), word);
+    if (word != {24'h0, bound_before} && word != {24'h0, cut_bound}) begin
+      fail($sformatf("BOUND of lane 1 reads %08h after a write cut by a register reset, expected %02h or %02h",
+                     word, bound_before, cut_bound));
+    end
+    bound_before = word[7:0];
+    cut_bound = cut_bound + 8'h1;
+  endtask
+
+  // A beat of lane 0 waits on the held output, and beats for TDEST 2 are offered every cycle.
+  task automatic core_pulse_in_traffic(real phase_ns, real width_ns);
+    int job;
+    job = first_job_of(0);
+    hold_output = 1'b1;
+    start_job(0, job_bound(job), 1, blocks_outliers(0, 0, 1));
+    expect_beats(0, 0, packet_end(0, 1));
+    feed(0, 0, 8);
+    while (dma_left[0] > 0) @(posedge clk);
+    check_outliers_running(0, "before a short core reset");
+    inject_dest = 2'd2;
+    inject_left = 1000000;
+    wait_clk_cycles(20);
+    if (!m_axis_tvalid || !s_axis_tready) fail("bench: no beat held on the output or taken at the input before a short core reset");
+
+    @(posedge clk);
+    #(phase_ns);
+    rst_n = 1'b0;
+    expect_outliers_cleared();
+    #(width_ns);
+    rst_n = 1'b1;
+    wait_clk_cycles(12);
+    abort_source();
+    wait_core_out_of_reset();
+    hold_output = 1'b0;
+    check_reg(ADDR_DROP_COUNT, 32'h0, $sformatf("DROP_COUNT after a core reset of %0.1f ns", width_ns));
+  endtask
+
+  task automatic run_short_resets();
+    int reference [3];
+    int latency;
+    prompt_reset_checks = 1'b1;
+    reg_write(bound_addr(1), {24'h0, bound_before});
+    reg_write(blocks_addr(0), {16'h0, written_blocks});
+
+    // wide resets give each access's time
+    for (int kind = 0; kind < 3; kind++) reg_reset_trial(kind, 3, WIDE_LOW_EDGES, 0, reference[kind]);
+
+    // resets seen by two edges, the write cut two to five edges after it rose
+    for (int cut = 2; cut <= 5; cut++) begin
+      for (int kind = 0; kind < 3; kind++) reg_reset_trial(kind, cut, SHORT_LOW_EDGES, reference[kind], latency);
+    end
+    check_reg(ADDR_STATUS, 32'h0, "STATUS after the register resets");
+
+    core_pulse_in_traffic(0.3, 1.6);
+    core_pulse_in_traffic(0.9, 2.6);
+    final_checks(0);
+  endtask
+
+  // DROPPED BEAT BEHIND A HELD LANE
+  localparam int HELD_DROPS = 512;
+  localparam int HELD_QUIET = 10;     // cycles without a beat taken that show the input has stalled
+  localparam int HELD_WINDOW = 60;
+  localparam int HELD_CYCLES = 3000;
+
+  task automatic run_held_drop();
+    logic [31:0] word;
+    longint last_taken;
+    longint raised;
+    int dropped;
+    int reads;
+    int window_reads;
+    int waited;
+    string older;
+    string newer;
+    hold_output = 1'b1;
+    alternate_drops = 1'b1;
+    start_prefix_job(0, 2);
+    inject_dest = 2'd2;
+    inject_left = HELD_DROPS;
+
+    // lane 0's packer and then its FIFO fill, and the input stalls
+    wait_accepted(0, 16);
+    waited = 0;
+    while (cycle - take_cycle[1] < HELD_QUIET && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    last_taken = take_cycle[1];
+    dropped = drops_taken;
+    if (dma_left[0] == 0 || inject_left == 0 || !m_axis_tvalid) begin
+      fail("bench: the input stalled with lane 0's input or the beats for TDEST 2 all taken, or no beat held on the output");
+    end
+    older = take_injected[0] ? "TDEST 2" : "lane 0";
+    newer = take_injected[1] ? "TDEST 2" : "lane 0";
+    $display("held_drop: input stalled after cycle %0d with %0d beats of lane 0 and %0d for TDEST 2 taken, the last two %s and %s %0d cycles apart",
+             last_taken, accepted[0], dropped, older, newer, last_taken - take_cycle[0]);
+
+    // the count while the output stays held
+    reads = 0;
+    window_reads = 0;
+    while (cycle <= last_taken + HELD_CYCLES) begin
+      raised = cycle;
+      reg_read(ADDR_DROP_COUNT, word);
+      reads++;
+      if (raised <= last_taken + HELD_WINDOW) window_reads++;
+      if (word != 32'(dropped)) begin
+        fail($sformatf("DROP_COUNT reads %0d in a read raised %0d cycles after the last beat was taken, with %0d beats for TDEST 2 taken",
+                       word, raised - last_taken, dropped));
+      end
+      if (cycle > last_taken + HELD_WINDOW) wait_clk_cycles(200);
+    end
+    $display("held_drop: %0d reads, %0d of them raised within %0d cycles", reads, window_reads, HELD_WINDOW);
+    if (window_reads == 0) fail("bench: no read of DROP_COUNT in the first cycles of the stall");
+    if (take_cycle[1] != last_taken) fail("bench: a beat was taken while the output was held");
+    hold_output = 1'b0;
+    wait_fed(0);
+    while (inject_left > 0) @(posedge clk);
+    wait_clk_cycles(HELD_QUIET);
+    alternate_drops = 1'b0;
+    final_checks(drops_taken);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1360,6 +1712,7 @@
     case (test_name)
       "extremes": case_name = "extremes";
       "jobs": case_name = "jobs";
+      "neighbour_stall": case_name = "jobs";
       default: case_name = "workload";
     endcase
     $display("run %s on case %s", test_name, case_name);
@@ -1446,6 +1799,9 @@
       "drops": run_drops();
       "core_reset": run_core_reset();
       "reg_reset": run_reg_reset();
+      "neighbour_stall": run_neighbour_stall();
+      "short_resets": run_short_resets();
+      "held_drop": run_held_drop();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
