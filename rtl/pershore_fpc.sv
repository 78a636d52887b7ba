// Error-bounded FP32 compressor with its stream and register ports.
module pershore_fpc #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic reg_rst;

  fpc_reset_sync #(
    .STRETCH(32)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst(rst)
  );

  fpc_reset_sync #(
    .STRETCH(4)
  ) u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_pin(reg_rst_n),
    .rst(reg_rst)
  );

  // LANE BUSES
  logic [LANES-1:0]      lane_start;
  logic [LANES*8-1:0]    lane_bound;
  logic [LANES*16-1:0]   lane_blocks;
  logic [LANES-1:0]      lane_active;
  logic [LANES*8-1:0]    lane_stall_max;
  logic [LANES-1:0]      beat_push;
  logic [127:0]          beat_data;
  logic [LANES-1:0]      beat_full;
  logic [LANES-1:0]      beat_wanted;
  logic                  drop;
  logic [LANES-1:0]      word_valid;
  logic [LANES*128-1:0]  word_data;
  logic [LANES-1:0]      word_last;
  logic [LANES-1:0]      word_pop;
  logic [LANES-1:0]      word_held;
  logic [LANES-1:0]      job_active;
  logic [LANES-1:0]      snap_we;
  logic [LANES*5-1:0]    snap_addr;
  logic [LANES*46-1:0]   snap_data;
  logic [LANES-1:0]      snap_done;
  logic [LANES-1:0]      bank_free;
  logic [LANES-1:0]      bank_we;
  logic [5:0]            bank_addr;
  logic [3:0]            bank_len;
  logic [14:0]           bank_code;
  logic [LANES-1:0]      bank_done;

  // INPUT STREAM
  fpc_axis_in #(
    .LANES(LANES)
  ) u_axis_in (
    .clk(clk),
    .rst(rst),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .beat_push(beat_push),
    .beat_data(beat_data),
    .beat_full(beat_full),
    .beat_wanted(beat_wanted),
    .drop(drop)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    fpc_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .start(lane_start[lane]),
      .start_bound(lane_bound[lane*8 +: 8]),
      .start_blocks(lane_blocks[lane*16 +: 16]),
      .active(lane_active[lane]),
      .stall_max(lane_stall_max[lane*8 +: 8]),
      .beat_push(beat_push[lane]),
      .beat_data(beat_data),
      .beat_full(beat_full[lane]),
      .beat_wanted(beat_wanted[lane]),
      .word_valid(word_valid[lane]),
      .word_data(word_data[lane*128 +: 128]),
      .word_last(word_last[lane]),
      .word_pop(word_pop[lane]),
      .snap_we(snap_we[lane]),
      .snap_addr(snap_addr[lane*5 +: 5]),
      .snap_data(snap_data[lane*46 +: 46]),
      .snap_done(snap_done[lane]),
      .bank_free(bank_free[lane]),
      .bank_we(bank_we[lane]),
      .bank_addr(bank_addr),
      .bank_len(bank_len),
      .bank_code(bank_code),
      .bank_done(bank_done[lane])
    );
  end

  // CODE BUILDER
  fpc_code_builder #(
    .LANES(LANES)
  ) u_builder (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .snap_we(snap_we),
    .snap_addr(snap_addr),
    .snap_data(snap_data),
    .snap_done(snap_done),
    .bank_free(bank_free),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_len(bank_len),
    .bank_code(bank_code),
    .bank_done(bank_done)
  );

  // OUTPUT STREAM
  fpc_axis_out #(
    .LANES(LANES)
  ) u_axis_out (
    .clk(clk),
    .rst(rst),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_pop(word_pop),
    .word_held(word_held),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast)
  );

  // REGISTERS
  // CTRL.ACTIVE stays high until the job's last beat has left the output.
  assign job_active = lane_active | word_held;

  fpc_regs #(
    .LANES(LANES)
  ) u_regs (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .drop(drop),
    .lane_active(job_active),
    .lane_stall_max(lane_stall_max),
    .lane_start(lane_start),
    .lane_bound(lane_bound),
    .lane_blocks(lane_blocks)
  );

  // SCAN
  // The chains are stitched in the layout flow, which drives scan_out then.
  assign scan_out = '0;

endmodule
