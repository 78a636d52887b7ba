// Resets the block and leaves both lanes idle, with both clocks running, for an idle power figure.
module power_idle_tb;

  localparam int RESET_CYCLES = 64;
  localparam int IDLE_CYCLES = 16000;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [1:0] m_axis_tdest;
  logic m_axis_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  pershore_fpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'd0),
    .s_axis_tdest(2'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // clk at 800 MHz and reg_clk at 200 MHz, its edges offset from those of clk
  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // RESET AND IDLE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    $display("idle from %0t", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (m_axis_tvalid !== 1'b0 || reg_ack !== 1'b0) begin
      $display("IDLE FAIL: the block is not idle (m_axis_tvalid %b, reg_ack %b)", m_axis_tvalid, reg_ack);
      $fatal(1);
    end
    $display("IDLE PASS: %0d cycles", IDLE_CYCLES);
    $finish;
  end

endmodule
