module pershore_fpc_tb;

  localparam int LANES = 2;
  localparam int DEPTH = 65536;
  localparam int BLOCK_BEATS = 1024;
  localparam int CHUNK_BEATS = 8 * BLOCK_BEATS;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 47;
  localparam logic [31:0] ID_VALUE = 32'h5046_0102;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0010;

  function automatic logic [15:0] ctrl_addr(int lane);
    return 16'h0100 + 16'(lane * 32);
  endfunction

  function automatic logic [15:0] bound_addr(int lane);
    return ctrl_addr(lane) + 16'h0004;
  endfunction

  function automatic logic [15:0] blocks_addr(int lane);
    return ctrl_addr(lane) + 16'h0008;
  endfunction

  function automatic logic [15:0] stall_addr(int lane);
    return ctrl_addr(lane) + 16'h000C;
  endfunction

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tdest = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [1:0] m_axis_tdest;
  logic m_axis_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pershore_fpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real clk_half_ns = 0.625;

  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The register clock runs at 5.03 ns with a 0.37 ns offset, so its edges drift against clk.
  initial begin
    #0.37;
    forever #2.515 reg_clk = ~reg_clk;
  end

  // TEST CASE
  string test_name = "workload";
  string case_name = "workload";
  logic [31:0] meta [0:5];
  logic [31:0] jobs [0:63];
  logic [127:0] input_beats0 [0:DEPTH-1];
  logic [127:0] input_beats1 [0:DEPTH-1];
  logic [128:0] output_beats0 [0:DEPTH-1];
  logic [128:0] output_beats1 [0:DEPTH-1];
  int job_count = 0;

  function automatic logic [127:0] input_beat(int lane, int index);
    return (lane == 0) ? input_beats0[index] : input_beats1[index];
  endfunction

  function automatic logic [128:0] output_beat(int lane, int index);
    return (lane == 0) ? output_beats0[index] : output_beats1[index];
  endfunction

  function automatic int job_lane(int job);
    return int'(jobs[job][31:24]);
  endfunction

  function automatic logic [7:0] job_bound(int job);
    return jobs[job][23:16];
  endfunction

  function automatic int job_blocks(int job);
    return int'(jobs[job][15:0]);
  endfunction

  // Beats of the lane's first packets, found by counting TLAST in the expected stream.
  function automatic int packet_end(int lane, int packets);
    int found;
    found = 0;
    for (int index = 0; index < int'(meta[4 + lane]); index++) begin
      if (output_beat(lane, index)[128]) begin
        found++;
        if (found == packets) return index + 1;
      end
    end
    return -1;
  endfunction

  function automatic int first_job_of(int lane);
    for (int job = 0; job < job_count; job++) begin
      if (job_lane(job) == lane) return job;
    end
    return -1;
  endfunction

  // ERRORS
  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0t: %s", $realtime, message);
    if (errors == MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // SOURCE AND SINK SETTINGS
  bit random_input_gaps = 1'b0;
  bit random_output_ready = 1'b0;
  bit chunk_end_stalls = 1'b0;
  bit random_input_last = 1'b0;

  // SOURCE STATE
  longint cycle = 0;
  int dma_left [LANES] = '{0, 0};
  int input_pointer [LANES] = '{0, 0};
  int accepted [LANES] = '{0, 0};
  longint first_accept [LANES] = '{-1, -1};
  longint last_accept [LANES] = '{-1, -1};
  int inject_left = 0;
  logic [1:0] inject_dest = '0;
  bit source_abort = 1'b0;
  bit source_valid = 1'b0;
  bit source_inject = 1'b0;
  int source_lane = 0;
  int run_lane = 0;
  int run_length = 0;
  int gap_left = 0;

  // SINK STATE
  int segment_base [LANES][MAX_SEGMENTS];
  int segment_length [LANES][MAX_SEGMENTS];
  int segment_count [LANES] = '{0, 0};
  int segment_current [LANES] = '{0, 0};
  int segment_offset [LANES] = '{0, 0};
  int received [LANES] = '{0, 0};
  int packets_received [LANES] = '{0, 0};
  int stall_left = 0;
  int stall_trigger [LANES][2];
  bit stall_done [LANES][2];
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [130:0] previous_beat = '0;
  int idle_cycles = 0;

  // OUTPUT HOLDS
  bit hold_output = 1'b0;
  bit rotation_wanted = 1'b0;
  int held_cycles = 0;
  int rotation_left = 0;
  int rotation_lane = -1;
  int rotation_run = 0;
  int rotation_checks = 0;

  // CORE RESET WINDOW
  longint core_first_low = 0;
  longint core_last_low = 0;
  bit core_sampled_low = 1'b1;
  bit truncated = 1'b0;

  task automatic expect_beats(int lane, int base, int length);
    if (segment_count[lane] >= MAX_SEGMENTS) begin
      fail("bench: too many expected segments");
      return;
    end
    if (length <= 0) return;
    segment_base[lane][segment_count[lane]] = base;
    segment_length[lane][segment_count[lane]] = length;
    segment_count[lane]++;
  endtask

  // Beats of the running packets are written off once the core reset has had time to act.
  task automatic truncate_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      if (segment_current[lane] < segment_count[lane]) begin
        segment_length[lane][segment_current[lane]] = segment_offset[lane];
        segment_count[lane] = segment_current[lane] + ((segment_offset[lane] > 0) ? 1 : 0);
        segment_current[lane] = segment_count[lane];
        segment_offset[lane] = 0;
      end
    end
  endtask

  function automatic bit work_pending();
    bit pending;
    pending = (inject_left > 0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dma_left[lane] > 0) pending = 1'b1;
      if (segment_current[lane] < segment_count[lane]) pending = 1'b1;
    end
    return pending;
  endfunction

  // CLK DOMAIN
  always @(posedge clk) begin
    logic [31:0] roll;
    logic [128:0] expected;
    logic [128:0] got;
    int lane;
    int index;
    bit taken;
    bit progress;
    bit in_reset_window;
    bit can [LANES];

    cycle++;
    progress = 1'b0;

    // core reset window: allow 8 cycles for the synchronizer, and 32 stretch cycles after the pin rises
    if (!rst_n) begin
      if (!core_sampled_low) begin
        core_first_low = cycle;
        truncated = 1'b0;
      end
      core_last_low = cycle;
      core_sampled_low = 1'b1;
    end else begin
      core_sampled_low = 1'b0;
    end
    in_reset_window = (cycle - core_first_low >= 8) && (cycle - core_last_low <= 32);
    if (cycle - core_first_low == 8 && !truncated) begin
      truncated = 1'b1;
      truncate_expectations();
    end
    if (in_reset_window) begin
      if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
    end

    // output rules
    if (cycle > 16) begin
      if (!m_axis_tvalid && (m_axis_tdata != '0 || m_axis_tdest != '0 || m_axis_tlast != 1'b0)) begin
        fail($sformatf("output fields not zero while m_axis_tvalid is low: tdest %0d tlast %0d tdata %032h",
                       m_axis_tdest, m_axis_tlast, m_axis_tdata));
      end
      if (previous_valid && !previous_ready && cycle - core_last_low > 40) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the beat was taken");
        end else if ({m_axis_tlast, m_axis_tdest, m_axis_tdata} != previous_beat) begin
          fail("output beat changed while m_axis_tvalid waited for m_axis_tready");
        end
      end
    end
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_beat = {m_axis_tlast, m_axis_tdest, m_axis_tdata};

    // output compare, once the power-up reset has reached the output
    if (m_axis_tvalid && m_axis_tready && cycle > 16) begin
      progress = 1'b1;
      lane = int'(m_axis_tdest);
      got = {m_axis_tlast, m_axis_tdata};
      if (lane >= LANES) begin
        fail($sformatf("output beat with TDEST %0d", lane));
      end else if (segment_current[lane] >= segment_count[lane]) begin
        fail($sformatf("lane %0d output beat %0d beyond the expected count: %033h", lane, received[lane], got));
      end else begin
        index = segment_base[lane][segment_current[lane]] + segment_offset[lane];
        expected = output_beat(lane, index);
        if (got != expected) begin
          fail($sformatf("lane %0d beat %0d (expected stream index %0d, packet %0d): expected %033h got %033h",
                         lane, received[lane], index, packets_received[lane], expected, got));
        end
        segment_offset[lane]++;
        if (segment_offset[lane] == segment_length[lane][segment_current[lane]]) begin
          segment_current[lane]++;
          segment_offset[lane] = 0;
        end
      end
      if (lane < LANES) begin
        received[lane]++;
        if (m_axis_tlast) packets_received[lane]++;
      end

      // Round robin: both lanes come out of a long hold with several beats waiting, so neither takes
      // three beats in a row among the first six.
      if (rotation_left > 0 && lane < LANES) begin
        rotation_left--;
        rotation_run = (lane == rotation_lane) ? rotation_run + 1 : 1;
        rotation_lane = lane;
        if (rotation_run == 3) begin
          fail($sformatf("lane %0d took three beats in a row after an output hold with both lanes busy", lane));
        end
        if (rotation_left == 0) rotation_checks++;
      end
    end

    // output ready
    if (chunk_end_stalls) begin
      for (int stall_lane = 0; stall_lane < LANES; stall_lane++) begin
        for (int point = 0; point < 2; point++) begin
          if (!stall_done[stall_lane][point] && accepted[stall_lane] >= stall_trigger[stall_lane][point]) begin
            stall_done[stall_lane][point] = 1'b1;
            stall_left = 3000 + int'(random_word() % 3000);
          end
        end
      end
    end
    if (cycle < 16 || hold_output) begin
      m_axis_tready <= 1'b0;
      held_cycles++;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
      held_cycles++;
    end else begin
      if (random_output_ready) begin
        roll = random_word();
        m_axis_tready <= (roll[1:0] != 2'b00);
      end else begin
        m_axis_tready <= 1'b1;
      end
      if (rotation_wanted && held_cycles >= 1000 && dma_left[0] > 0 && dma_left[1] > 0) begin
        rotation_left = 6;
        rotation_run = 0;
        rotation_lane = -1;
      end
      held_cycles = 0;
    end

    // input beat taken
    taken = source_valid && s_axis_tready;
    if (taken) begin
      progress = 1'b1;
      if (source_inject) begin
        if (inject_left > 0) inject_left--;
      end else if (dma_left[source_lane] > 0) begin
        dma_left[source_lane]--;
        input_pointer[source_lane]++;
        accepted[source_lane]++;
        if (first_accept[source_lane] < 0) first_accept[source_lane] = cycle;
        last_accept[source_lane] = cycle;
      end
      source_valid = 1'b0;
    end
    if (source_abort) begin
      source_abort = 1'b0;
      source_valid = 1'b0;
    end

    // next input beat
    if (!source_valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (random_input_gaps && random_word() % 4 == 0) begin
        if (random_word() % 256 == 0) gap_left = 40;
      end else if (inject_left > 0) begin
        source_valid = 1'b1;
        source_inject = 1'b1;
        s_axis_tdest <= inject_dest;
        s_axis_tdata <= {random_word(), random_word(), random_word(), random_word()};
        s_axis_tlast <= random_word() % 2 == 0;
      end else begin
        for (int candidate = 0; candidate < LANES; candidate++) begin
          can[candidate] = dma_left[candidate] > 0;
        end
        if ((run_length >= 8 || !can[run_lane]) && can[1 - run_lane]) begin
          run_lane = 1 - run_lane;
          run_length = 0;
        end else if (run_length >= 8) begin
          run_length = 0;
        end
        if (can[run_lane]) begin
          source_valid = 1'b1;
          source_inject = 1'b0;
          source_lane = run_lane;
          run_length++;
          s_axis_tdest <= 2'(run_lane);
          s_axis_tdata <= input_beat(run_lane, input_pointer[run_lane]);
          if (random_input_last) begin
            s_axis_tlast <= random_word() % 2 == 0;
          end else begin
            s_axis_tlast <= (input_pointer[run_lane] % BLOCK_BEATS) == BLOCK_BEATS - 1;
          end
        end
      end
      if (!source_valid) begin
        s_axis_tdest <= '0;
        s_axis_tlast <= 1'b0;
        s_axis_tdata <= random_input_gaps ? {random_word(), random_word(), random_word(), random_word()} : '0;
      end
    end
    s_axis_tvalid <= source_valid;

    // progress watchdog
    if (progress || !work_pending()) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == 20000) begin
        fail("no beat moved on either stream for 20000 cycles with work pending");
        for (int stuck_lane = 0; stuck_lane < LANES; stuck_lane++) begin
          $display("  lane %0d: input %0d beats taken, %0d to send; output %0d beats, %0d packets",
                   stuck_lane, accepted[stuck_lane], dma_left[stuck_lane], received[stuck_lane],
                   packets_received[stuck_lane]);
        end
        finished = 1'b1;
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
  end

  // REG_CLK DOMAIN
  longint reg_cycle = 0;
  longint reg_first_low = 0;
  longint reg_last_low = 0;
  bit reg_sampled_low = 1'b1;
  bit access_read = 1'b0;
  bit previous_ack = 1'b0;

  always @(posedge reg_clk) begin
    bit quiet;

    reg_cycle++;
    if (!reg_rst_n) begin
      if (!reg_sampled_low) reg_first_low = reg_cycle;
      reg_last_low = reg_cycle;
      reg_sampled_low = 1'b1;
    end else begin
      reg_sampled_low = 1'b0;
    end

    // register reset: allow 5 cycles for the synchronizer, then four stretch cycles after the pin rises
    if (reg_cycle - reg_first_low >= 5 && reg_cycle - reg_last_low <= 4) begin
      if (reg_ack) fail("reg_ack high while the register block is in reset");
    end

    if (reg_cycle > 8) begin
      if (reg_rdata != '0 && !(reg_ack && access_read)) begin
        fail($sformatf("reg_rdata %08h while reg_ack does not answer a read", reg_rdata));
      end
      quiet = reg_cycle - reg_last_low > 8;
      if (quiet && reg_ack && !previous_ack && !reg_req) fail("reg_ack rose without a request");
      if (quiet && !reg_ack && previous_ack && reg_req) fail("reg_ack fell while reg_req was still high");
    end
    previous_ack = reg_ack;
  end

  // REGISTER ACCESS
  bit reg_busy = 1'b0;

  // The master changes its outputs 1 ns after the reg_clk edge, like a flop with its output delay.
  // It drops the request when the register reset is asserted, as the block abandons the access.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    done = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    waited = 0;
    while ((!reg_rst_n || reg_ack) && waited < 2000) begin
      @(posedge reg_clk);
      waited++;
    end
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    access_read = !write;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) break;
      if (reg_ack) begin
        done = 1'b1;
        read_data = reg_rdata;
        break;
      end
      waited++;
      if (waited == 1000) begin
        fail($sformatf("no reg_ack within 1000 reg_clk cycles for the %s of %04h", write ? "write" : "read", address));
        break;
      end
    end
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (done) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack && reg_rst_n && waited < 1000);
      if (waited == 1000) fail($sformatf("reg_ack stayed high after the request of %04h fell", address));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
    if (!done) fail($sformatf("write of %04h not completed", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("read of %04h not completed", address));
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s (%04h) reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_active(int lane, bit value, real timeout_ns, int gap);
    logic [31:0] word;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(ctrl_addr(lane), word);
      if (word[31:1] != '0) fail($sformatf("CTRL of lane %0d reads %08h", lane, word));
      if (word[0] == value) break;
      if ($realtime > limit) begin
        fail($sformatf("lane %0d ACTIVE did not become %0d within %0.0f ns", lane, value, timeout_ns));
        break;
      end
      wait_reg_cycles(gap);
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] word;
    realtime limit;
    limit = $realtime + 2000.0;
    forever begin
      reg_read(ADDR_STATUS, word);
      if (word[31:1] != '0) fail($sformatf("STATUS reads %08h", word));
      if (!word[0]) break;
      if ($realtime > limit) begin
        fail("STATUS.CORE_RESET still 1 two microseconds after rst_n rose");
        break;
      end
    end
  endtask

  // JOB CONTROL
  task automatic start_job(int lane, logic [7:0] bound, int blocks);
    wait_active(lane, 1'b0, 400000.0, 40);
    reg_write(bound_addr(lane), {{24{bound[7]}}, bound});
    reg_write(blocks_addr(lane), 32'(blocks));
    check_reg(bound_addr(lane), {24'h0, bound}, $sformatf("BOUND of lane %0d", lane));
    check_reg(blocks_addr(lane), 32'(blocks), $sformatf("BLOCKS of lane %0d", lane));
    reg_write(ctrl_addr(lane), 32'h1);
    wait_active(lane, 1'b1, 2000.0, 2);
    check_reg(stall_addr(lane), 32'h0, $sformatf("STALL of lane %0d after START", lane));
  endtask

  task automatic feed(int lane, int first, int beats);
    while (dma_left[lane] > 0) @(posedge clk);
    input_pointer[lane] = first;
    dma_left[lane] = beats;
  endtask

  task automatic wait_fed(int lane);
    while (dma_left[lane] > 0) @(posedge clk);
  endtask

  task automatic wait_accepted(int lane, int beats);
    while (accepted[lane] < beats) @(posedge clk);
  endtask

  task automatic inject(logic [1:0] dest, int beats);
    while (inject_left > 0) @(posedge clk);
    inject_dest = dest;
    inject_left = beats;
    while (inject_left > 0) @(posedge clk);
  endtask

  task automatic abort_source();
    for (int lane = 0; lane < LANES; lane++) dma_left[lane] = 0;
    inject_left = 0;
    source_abort = 1'b1;
  endtask

  // ACTIVE falls only after the job's last beat has been taken, so every packet up to it must be in by then.
  task automatic wait_job_end(int lane, int packets);
    int beats;
    wait_active(lane, 1'b0, 400000.0, 40);
    beats = packet_end(lane, packets);
    if (received[lane] < beats) begin
      fail($sformatf("lane %0d ACTIVE read 0 after %0d output beats, before the job's last beat %0d",
                     lane, received[lane], beats));
    end
  endtask

  // Without a stagger the first jobs of both lanes get their data from the same cycle, so their chunk ends nearly meet.
  int lanes_started = 0;

  task automatic run_lane_jobs(int lane, bit together);
    int blocks;
    blocks = 0;
    for (int job = 0; job < job_count; job++) begin
      if (job_lane(job) == lane) begin
        start_job(lane, job_bound(job), job_blocks(job));
        if (blocks == 0 && together) begin
          lanes_started++;
          while (lanes_started < LANES) @(posedge clk);
        end
        feed(lane, blocks * BLOCK_BEATS, job_blocks(job) * BLOCK_BEATS);
        blocks += job_blocks(job);
        wait_fed(lane);
        wait_job_end(lane, blocks);
      end
    end
  endtask

  // END CHECKS
  int stall_values [LANES];

  task automatic final_checks(int expected_drops);
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_active(lane, 1'b0, 400000.0, 40);
      if (segment_current[lane] != segment_count[lane]) begin
        fail($sformatf("lane %0d idle after %0d output beats (%0d packets), expected beats are missing",
                       lane, received[lane], packets_received[lane]));
      end
    end
    wait_clk_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(stall_addr(lane), word);
      stall_values[lane] = int'(word);
      if (word > STALL_LIMIT) fail($sformatf("STALL of lane %0d is %0d, over %0d", lane, word, STALL_LIMIT));
      $display("lane %0d: %0d beats in, %0d beats and %0d packets out, STALL %0d",
               lane, accepted[lane], received[lane], packets_received[lane], word);
    end
    check_reg(ADDR_DROP_COUNT, 32'(expected_drops), "DROP_COUNT");
    check_reg(ADDR_STATUS, 32'h0, "STATUS");
    check_reg(ADDR_ID, ID_VALUE, "ID");
  endtask

  // RUNS
  task automatic run_case(bit stagger);
    for (int lane = 0; lane < LANES; lane++) expect_beats(lane, 0, int'(meta[4 + lane]));
    fork
      run_lane_jobs(0, !stagger);
      begin
        if (stagger) wait_accepted(0, CHUNK_BEATS / 2);
        run_lane_jobs(1, !stagger);
      end
    join
    final_checks(0);
  endtask

  task automatic run_workload();
    real rate;
    int most;
    run_case(1'b1);
    rate = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[lane] > 0) begin
        rate += 4.0 * real'(accepted[lane]) / real'(last_accept[lane] - first_accept[lane] + 1);
      end
    end
    most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stall_values[lane] > most) most = stall_values[lane];
    end
    $display("FIGURE values_per_kcycle %0d", $rtoi(1000.0 * rate));
    $display("FIGURE chunk_stall_cycles %0d", most);
  endtask

  // Stalls start a little before, at and after chunk ends of each lane's input.
  task automatic run_backpressure();
    random_input_gaps = 1'b1;
    random_output_ready = 1'b1;
    chunk_end_stalls = 1'b1;
    stall_trigger[0][0] = CHUNK_BEATS - 64;
    stall_trigger[0][1] = 2 * CHUNK_BEATS + 4;
    stall_trigger[1][0] = CHUNK_BEATS - 8;
    stall_trigger[1][1] = 2 * CHUNK_BEATS - 300;
    stall_done = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
    rotation_wanted = 1'b1;
    run_case(1'b0);
    if (rotation_checks == 0) fail("bench: no output hold ended with both lanes busy");
  endtask

  // Packets of chunks 0 and 1 use the fixed code, so a job of up to 16 blocks gives the first packets of the longer job.
  task automatic start_prefix_job(int lane, int blocks);
    int job;
    int beats;
    job = first_job_of(lane);
    beats = packet_end(lane, blocks);
    if (job < 0 || beats < 0 || blocks > 16 || job_blocks(job) < blocks) begin
      fail($sformatf("bench: case %s has no %0d-block prefix on lane %0d", case_name, blocks, lane));
      return;
    end
    start_job(lane, job_bound(job), blocks);
    expect_beats(lane, 0, beats);
    feed(lane, 0, blocks * BLOCK_BEATS);
  endtask

  task automatic run_drops();
    int job;
    int drops;
    int taken_before;
    logic [31:0] word;
    random_output_ready = 1'b1;
    random_input_last = 1'b1;

    // beats for idle lanes and for no lane
    inject(2'd0, 3);
    inject(2'd1, 2);
    inject(2'd2, 2);
    inject(2'd3, 2);
    drops = 9;
    wait_clk_cycles(30);
    check_reg(ADDR_DROP_COUNT, 32'(drops), "DROP_COUNT after beats for idle lanes and TDEST 2 and 3");

    // unlisted addresses and unused bits
    check_reg(16'h0008, 32'h0, "unlisted local address");
    check_reg(16'h0200, 32'h0, "unlisted core address");
    check_reg(16'h0140, 32'h0, "CTRL of a lane that does not exist");
    reg_write(16'h0014, 32'hFFFF_FFFF);
    check_reg(16'h0014, 32'h0, "unlisted core address after a write");
    reg_write(16'h0000, 32'h0);
    check_reg(16'h0003, ID_VALUE, "ID through address bits 1:0");
    reg_write(bound_addr(1), 32'h0000_5A80);
    check_reg(bound_addr(1) + 16'h1, 32'h0000_0080, "BOUND of lane 1 through address bits 1:0");
    reg_write(blocks_addr(1) + 16'h3, 32'hABCD_0000);
    check_reg(blocks_addr(1), 32'h0, "BLOCKS of lane 1 with only bits 31:16 written");
    reg_write(stall_addr(1), 32'h0000_00FF);
    check_reg(stall_addr(1), 32'h0, "STALL of lane 1 after a write");
    check_reg(ctrl_addr(0) + 16'h10, 32'h0, "unlisted address in the registers of lane 0");
    reg_write(ctrl_addr(1) + 16'h18, 32'hFFFF_FFFF);
    check_reg(ctrl_addr(1) + 16'h18, 32'h0, "unlisted address in the registers of lane 1 after a write");
    check_reg(ctrl_addr(1) + 16'h1C, 32'h0, "unlisted address in the registers of lane 1");

    // START with BLOCKS = 0
    reg_write(ctrl_addr(1), 32'h1);
    wait_reg_cycles(20);
    check_reg(ctrl_addr(1), 32'h0, "CTRL of lane 1 after START with BLOCKS = 0");
    inject(2'd1, 2);
    drops += 2;

    // whole job with five beats beyond its count, and starts during it
    job = first_job_of(0);
    start_job(0, job_bound(job), job_blocks(job));
    expect_beats(0, 0, int'(meta[4]));
    feed(0, 0, job_blocks(job) * BLOCK_BEATS + 5);
    drops += 5;
    fork
      begin
        for (int point = 1; point <= 4; point++) begin
          wait_accepted(0, point * 350);
          inject(2'(point == 4 ? 1 : point), 1);
        end
      end
      begin
        wait_accepted(0, 700);
        reg_write(bound_addr(0), 32'h0000_0003);
        reg_write(blocks_addr(0), 32'h0000_0007);
        reg_write(ctrl_addr(0), 32'h1);
        check_reg(bound_addr(0), 32'h3, "BOUND of lane 0 written during its job");
        check_reg(blocks_addr(0), 32'h7, "BLOCKS of lane 0 written during its job");
        check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after START during its job");
      end
      begin
        // chunk 2 is encoded with a built code, which a second START must not replace by the fixed one
        wait_accepted(0, 2 * CHUNK_BEATS + 2 * BLOCK_BEATS);
        reg_write(ctrl_addr(0), 32'h1);
        check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after START in its third chunk");
      end
    join
    drops += 4;
    wait_fed(0);
    wait_active(0, 1'b0, 400000.0, 40);
    if (segment_current[0] != segment_count[0]) fail("lane 0 idle before all its packets were out");
    check_reg(ADDR_DROP_COUNT, 32'(drops), "DROP_COUNT after the job");
    check_reg(ctrl_addr(1), 32'h0, "CTRL of lane 1");

    // one-block jobs on lane 0 from the start of its data, with the output held from a few beats
    // before the end of the input until well after the job's values are done
    for (int early = 0; early < 8; early += 2) begin
      start_job(0, job_bound(job), 1);
      expect_beats(0, 0, packet_end(0, 1));
      taken_before = accepted[0];
      feed(0, 0, BLOCK_BEATS);
      wait_accepted(0, taken_before + BLOCK_BEATS - early);
      hold_output = 1'b1;
      wait_clk_cycles(300);
      for (int poll = 0; poll < 6; poll++) begin
        reg_read(ctrl_addr(0), word);
        if (word != 32'h1) begin
          fail($sformatf("CTRL of lane 0 reads %08h with the job's last beats held on the output", word));
        end
        wait_reg_cycles(20);
      end
      if (segment_current[0] == segment_count[0]) fail("bench: the job's last beat was taken during the output hold");
      hold_output = 1'b0;
      wait_active(0, 1'b0, 400000.0, 40);
      if (segment_current[0] != segment_count[0]) fail("lane 0 idle before the job's last beat was taken");
    end
    final_checks(drops);
  endtask

  task automatic core_reset_pulse(real delay_ns);
    logic [31:0] ignored;
    bit done;
    int job;
    job = first_job_of(0);
    reg_write(bound_addr(0), {{24{job_bound(job)[7]}}, job_bound(job)});
    reg_write(blocks_addr(0), 32'h2);
    check_reg(blocks_addr(0), 32'h2, "BLOCKS of lane 0 before the START under reset");
    fork
      begin
        reg_access(1'b1, ctrl_addr(0), 32'h1, ignored, done);
        if (!done) fail("START write during a short core reset did not complete");
      end
      begin
        wait (reg_req == 1'b1);
        #(delay_ns);
        rst_n = 1'b0;
        #2.0;
        rst_n = 1'b1;
      end
    join
    wait_core_out_of_reset();
    wait_reg_cycles(200);
    check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 after a START cut by a short core reset");
    check_reg(blocks_addr(0), 32'h0, "BLOCKS of lane 0 after a short core reset");
    check_reg(bound_addr(0), 32'h0, "BOUND of lane 0 after a short core reset");
  endtask

  task automatic run_core_reset();
    bit done;
    logic [31:0] word;
    int taken_before;
    random_output_ready = 1'b1;

    inject(2'd2, 3);
    wait_clk_cycles(30);
    check_reg(ADDR_DROP_COUNT, 32'h3, "DROP_COUNT before the core reset");

    // both lanes busy
    start_prefix_job(0, 3);
    start_prefix_job(1, 3);
    wait_accepted(0, 1500);
    wait_accepted(1, 600);
    if (received[0] == 0 || received[1] == 0) fail("bench: no output yet on both lanes before the core reset");

    // core reset 1 ns after a read of BOUND is raised, then register traffic during the reset
    begin
      logic [7:0] bound;
      bound = job_bound(first_job_of(0));
      fork
        begin
          reg_access(1'b0, bound_addr(0), '0, word, done);
          if (!done) fail("read of BOUND in flight at the core reset did not complete");
          if (word != 32'h0 && word != {24'h0, bound}) begin
            fail($sformatf("read of BOUND in flight at the core reset gave %08h, expected 0 or %02h", word, bound));
          end
        end
        begin
          wait (reg_req == 1'b1);
          #1.0;
          rst_n = 1'b0;
          abort_source();
        end
      join
    end
    wait_reg_cycles(5);
    check_reg(ADDR_STATUS, 32'h1, "STATUS during the core reset");
    check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT during the core reset");
    check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 during the core reset");
    check_reg(bound_addr(1), 32'h0, "BOUND of lane 1 during the core reset");
    check_reg(blocks_addr(1), 32'h0, "BLOCKS of lane 1 during the core reset");
    reg_write(bound_addr(0), 32'h11);
    reg_write(blocks_addr(0), 32'h22);
    reg_write(ctrl_addr(0), 32'h1);
    check_reg(bound_addr(0), 32'h0, "BOUND of lane 0 written during the core reset");
    check_reg(ADDR_ID, ID_VALUE, "ID during the core reset");
    check_reg(ADDR_STATUS, 32'h1, "STATUS late in the core reset");
    wait_reg_cycles(7);
    #1.7;
    rst_n = 1'b1;

    // access in the first reg_clk cycle after the reset
    check_reg(ADDR_ID, ID_VALUE, "ID in the first cycle after the core reset");
    check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT right after the core reset");
    wait_core_out_of_reset();
    check_reg(bound_addr(0), 32'h0, "BOUND of lane 0 after the core reset");
    check_reg(blocks_addr(0), 32'h0, "BLOCKS of lane 0 after the core reset");
    check_reg(ctrl_addr(0), 32'h0, "CTRL of lane 0 after the core reset");
    check_reg(ctrl_addr(1), 32'h0, "CTRL of lane 1 after the core reset");
    check_reg(stall_addr(0), 32'h0, "STALL of lane 0 after the core reset");
    check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after the core reset");
    wait_clk_cycles(100);
    if (segment_current[0] != segment_count[0] || segment_current[1] != segment_count[1]) begin
      fail("bench: expectations not written off at the core reset");
    end

    // short pulses while a START is in flight
    core_reset_pulse(1.1);
    core_reset_pulse(9.3);
    inject(2'd0, 1);
    wait_clk_cycles(30);
    check_reg(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after a beat for the idle lane");
    taken_before = accepted[0];

    // whole jobs from the start of the data, so counts or codes from before the resets would show
    // lane 1 starts just after lane 0's first chunk end, while the builder works for lane 0
    for (int lane = 0; lane < LANES; lane++) begin
      int job;
      job = first_job_of(lane);
      if (lane == 1) wait_accepted(0, taken_before + CHUNK_BEATS + 16);
      start_job(lane, job_bound(job), job_blocks(job));
      expect_beats(lane, 0, int'(meta[4 + lane]));
      feed(lane, 0, job_blocks(job) * BLOCK_BEATS);
    end
    wait_fed(0);
    wait_fed(1);
    final_checks(1);
  endtask

  // The register reset pin falls offset_ns after a write request of BOUND rises, or before it when
  // negative. The master drops the request at the first reg_clk edge that finds the pin low.
  task automatic reset_around_write(int lane, real offset_ns, logic [7:0] old_value, logic [7:0] new_value);
    logic [31:0] word;
    bit acked;
    reg_write(bound_addr(lane), {24'h0, old_value});
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #1.0;
    fork
      begin
        if (offset_ns < 0.0) #(-offset_ns);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = bound_addr(lane);
        reg_wdata = {24'h0, new_value};
        access_read = 1'b0;
      end
      begin
        if (offset_ns > 0.0) #(offset_ns);
        reg_rst_n = 1'b0;
      end
    join
    acked = 1'b0;
    do begin
      @(posedge reg_clk);
      if (reg_ack) acked = 1'b1;
    end while (reg_rst_n && !acked);
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (reg_rst_n) begin
      while (reg_ack) @(posedge reg_clk);
      @(posedge reg_clk);
      #1.0;
      reg_rst_n = 1'b0;
    end
    wait_reg_cycles(8);
    #1.1;
    reg_rst_n = 1'b1;
    reg_busy = 1'b0;
    reg_read(bound_addr(lane), word);
    if (word != {24'h0, old_value} && word != {24'h0, new_value}) begin
      fail($sformatf("BOUND of lane %0d reads %08h after a write %0.1f ns from the register reset, expected %02h or %02h",
                     lane, word, offset_ns, old_value, new_value));
    end
    if (acked && word != {24'h0, new_value}) begin
      fail($sformatf("BOUND of lane %0d reads %08h after its write was acknowledged", lane, word));
    end
  endtask

  // A write request raised while the register reset is held and kept up is served once the reset ends.
  task automatic write_held_through_reset(int lane, logic [7:0] value);
    int waited;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    wait_reg_cycles(3);
    #1.0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = bound_addr(lane);
    reg_wdata = {24'h0, value};
    access_read = 1'b0;
    wait_reg_cycles(6);
    #1.1;
    reg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 200);
    if (!reg_ack) fail("write request held through the register reset got no reg_ack");
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    while (reg_ack) @(posedge reg_clk);
    reg_busy = 1'b0;
    check_reg(bound_addr(lane), {24'h0, value}, "BOUND after a write held through the register reset");
  endtask

  task automatic run_reg_reset();
    logic [31:0] word;
    logic [31:0] ignored;
    bit done;
    int job;
    logic [7:0] old_bound;
    random_output_ready = 1'b1;

    start_prefix_job(0, 4);
    start_prefix_job(1, 4);
    job = first_job_of(1);
    old_bound = job_bound(job);
    wait_accepted(0, 1200);

    // register reset while a write of BOUND is in flight
    fork
      reg_access(1'b1, bound_addr(1), 32'h5A, ignored, done);
      begin
        while (!reg_req) @(posedge reg_clk);
        wait_reg_cycles(2);
        #0.9;
        reg_rst_n = 1'b0;
      end
    join
    wait_reg_cycles(25);
    #1.1;
    reg_rst_n = 1'b1;
    check_reg(ADDR_ID, ID_VALUE, "ID in the first cycle after the register reset");
    reg_read(bound_addr(1), word);
    if (word != 32'h5A && word != {24'h0, old_bound}) begin
      fail($sformatf("BOUND of lane 1 reads %08h after a write cut by the register reset, expected %02h or 5a",
                     word, old_bound));
    end
    check_reg(bound_addr(0), {24'h0, job_bound(first_job_of(0))}, "BOUND of lane 0 after the register reset");
    check_reg(blocks_addr(0), 32'h4, "BLOCKS of lane 0 after the register reset");
    check_reg(ADDR_STATUS, 32'h0, "STATUS after the register reset");
    check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 after the register reset");

    // register reset while a core read is in flight, then a core read in the first cycle
    fork
      reg_access(1'b0, ctrl_addr(1), '0, word, done);
      begin
        while (!reg_req) @(posedge reg_clk);
        wait_reg_cycles(1);
        #1.3;
        reg_rst_n = 1'b0;
      end
    join
    wait_reg_cycles(10);
    #2.2;
    reg_rst_n = 1'b1;
    check_reg(ctrl_addr(0), 32'h1, "CTRL of lane 0 in the first cycle after the register reset");
    if (accepted[0] >= 4 * BLOCK_BEATS) fail("bench: lane 0 finished its input before the second register reset ended");

    // register reset from three cycles before to three cycles after a write request rises
    for (int step = 0; step < 24; step++) begin
      reset_around_write(step % 2, -15.0 + 1.37 * real'(step), 8'(8'h10 + step), 8'(8'hA0 + step));
    end
    write_held_through_reset(1, 8'hC3);
    check_reg(ADDR_STATUS, 32'h0, "STATUS after the register resets around writes");
    wait_fed(0);
    wait_fed(1);
    final_checks(0);
  endtask

  // MAIN
  initial begin
    int seed;
    real watchdog_ns;
    int longest;
    int lane_blocks [LANES];
    logic [31:0] word;

    $timeformat(-9, 3, " ns", 0);
    meta = '{default: '0};
    jobs = '{default: '0};
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_f491;
    case (test_name)
      "extremes": case_name = "extremes";
      "jobs": case_name = "jobs";
      default: case_name = "workload";
    endcase
    $display("run %s on case %s", test_name, case_name);

    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", case_name, "/jobs.hex"}, jobs);
    $readmemh({"tests/cases/", case_name, "/in0.hex"}, input_beats0);
    $readmemh({"tests/cases/", case_name, "/in1.hex"}, input_beats1);
    $readmemh({"tests/cases/", case_name, "/out0.hex"}, output_beats0);
    $readmemh({"tests/cases/", case_name, "/out1.hex"}, output_beats1);
    job_count = int'(meta[0]);
    lane_blocks = '{0, 0};
    for (int job = 0; job < job_count; job++) begin
      int lane;
      lane = job_lane(job);
      if (lane < LANES) lane_blocks[lane] += job_blocks(job);
      else fail($sformatf("case %s: job %0d names lane %0d", case_name, job, lane));
    end
    if (meta[1] != LANES || job_count < 1 || job_count > 64) fail($sformatf("case %s: bad meta.hex", case_name));
    for (int lane = 0; lane < LANES; lane++) begin
      if (meta[2 + lane] != 32'(lane_blocks[lane] * BLOCK_BEATS)) begin
        fail($sformatf("case %s: lane %0d has %0d input beats for %0d blocks", case_name, lane, meta[2 + lane],
                       lane_blocks[lane]));
      end
      if (meta[4 + lane] > DEPTH || meta[2 + lane] > DEPTH) fail($sformatf("case %s: lane %0d too long", case_name, lane));
    end

    // power-up with both resets
    #40.1;

    // watchdog from the longest lane, with room for stalls and register traffic
    longest = (lane_blocks[0] > lane_blocks[1]) ? lane_blocks[0] : lane_blocks[1];
    watchdog_ns = (6000.0 * longest + 80000.0) * 2.0 * clk_half_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        for (int lane = 0; lane < LANES; lane++) begin
          $display("  lane %0d: input %0d beats taken, %0d to send; output %0d beats, %0d packets",
                   lane, accepted[lane], dma_left[lane], received[lane], packets_received[lane]);
        end
        finished = 1'b1;
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    reg_rst_n = 1'b1;
    wait_reg_cycles(8);
    check_reg(ADDR_ID, ID_VALUE, "ID");
    check_reg(ADDR_STATUS, 32'h1, "STATUS while rst_n is low");
    check_reg(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT while rst_n is low");
    #3.3;
    rst_n = 1'b1;
    wait_core_out_of_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      check_reg(ctrl_addr(lane), 32'h0, $sformatf("CTRL of lane %0d after reset", lane));
      check_reg(bound_addr(lane), 32'h0, $sformatf("BOUND of lane %0d after reset", lane));
      check_reg(blocks_addr(lane), 32'h0, $sformatf("BLOCKS of lane %0d after reset", lane));
      check_reg(stall_addr(lane), 32'h0, $sformatf("STALL of lane %0d after reset", lane));
    end

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "extremes": begin
        random_output_ready = 1'b1;
        run_case(1'b0);
      end
      "jobs": run_case(1'b0);
      "drops": run_drops();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
