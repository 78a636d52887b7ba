`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 1.25ns;
  localparam realtime REGISTER_PERIOD = 5ns;
  localparam int RESET_CYCLES = 16;        // reg_clk cycles with both resets low
  localparam int CHECK_CYCLES = 1200;      // clk cycles checked after the resets end

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         reg_req = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // CLOCKS
  // The register clock starts a third of a core period late, so that the two never share an edge.
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #(CORE_PERIOD / 3);
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // DUT
  pershore_fpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (128'd0),
    .s_axis_tdest  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // RESETS
  // With +skip_reset both resets stay high from the start, which must leave outputs unknown.
  bit checking = 1'b0;
  bit finished = 1'b0;

  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REGISTER_PERIOD / 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
  end

  // OUTPUT CHECKS
  int unknown [string];
  int nonzero [string];
  int core_checks = 0;
  int register_checks = 0;
  int reads = 0;

  function automatic void count_unknown(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("XCHECK first unknown %s at %0t", name, $time);
      end
      unknown[name]++;
    end
  endfunction

  function automatic void count_nonzero(string name, bit idle, logic [127:0] value);
    if (idle && !$isunknown(value) && value != '0) begin
      nonzero[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking && !finished) begin
      core_checks++;
      count_unknown("s_axis_tready", s_axis_tready);
      count_unknown("m_axis_tvalid", m_axis_tvalid);
      count_unknown("m_axis_tlast", m_axis_tlast);
      count_unknown("m_axis_tdest", m_axis_tdest);
      count_unknown("m_axis_tdata", m_axis_tdata);
      count_nonzero("m_axis_tlast", m_axis_tvalid !== 1'b1, m_axis_tlast);
      count_nonzero("m_axis_tdest", m_axis_tvalid !== 1'b1, m_axis_tdest);
      count_nonzero("m_axis_tdata", m_axis_tvalid !== 1'b1, m_axis_tdata);
    end
  end

  always @(negedge reg_clk) begin
    if (checking && !finished) begin
      register_checks++;
      count_unknown("reg_ack", reg_ack);
      count_unknown("reg_rdata", reg_rdata);
      count_nonzero("reg_rdata", reg_ack !== 1'b1, reg_rdata);
    end
  end

  // REGISTER READS
  // One local and one core register are read once the core has left its reset, so that the
  // read data path and the crossing are checked as well as the idle outputs.
  task automatic read(input logic [15:0] address);
    int waited = 0;
    @(posedge reg_clk);
    reg_addr <= address;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && waited < 128) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited < 128) begin
      reads++;
    end
  endtask

  initial begin
    wait (checking);
    repeat (40) @(posedge reg_clk);
    read(16'h0004);
    read(16'h0010);
    read(16'h0100);
  end

  // REPORT
  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    finished = 1'b1;
    foreach (unknown[name]) begin
      $display("XCHECK unknown %s in %0d checks", name, unknown[name]);
    end
    foreach (nonzero[name]) begin
      $display("XCHECK nonzero %s while idle in %0d checks", name, nonzero[name]);
    end
    $display("XCHECK done core_checks %0d register_checks %0d reads %0d unknown_outputs %0d nonzero_outputs %0d",
             core_checks, register_checks, reads, unknown.num(), nonzero.num());
    $finish;
  end

endmodule
