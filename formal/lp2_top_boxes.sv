// Stand-ins for the lanes and the stream units of the top, each around a black box.

// LANES
// Both tops see a lane that reads its push data only under its push.
module fpc_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0]   start_bound,
  input  logic [15:0]  start_blocks,
  output logic         active,
  output logic [7:0]   stall_max,
  output logic [27:0]  outliers,
  input  logic         beat_push,
  input  logic [127:0] beat_data,
  output logic         beat_full,
  output logic         beat_wanted,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_last,
  input  logic         word_pop,
  output logic         snap_we,
  output logic [4:0]   snap_addr,
  output logic [45:0]  snap_data,
  output logic         snap_done,
  output logic         bank_free,
  input  logic         bank_we,
  input  logic [5:0]   bank_addr,
  input  logic [3:0]   bank_len,
  input  logic [14:0]  bank_code,
  input  logic         bank_done
);

  lp2_lane_box u_box (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (start),
    .start_bound  (start_bound),
    .start_blocks (start_blocks),
    .active       (active),
    .stall_max    (stall_max),
    .outliers     (outliers),
    .beat_push    (beat_push),
    .beat_data    (beat_push ? beat_data : '0),
    .beat_full    (beat_full),
    .beat_wanted  (beat_wanted),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_pop     (word_pop),
    .snap_we      (snap_we),
    .snap_addr    (snap_addr),
    .snap_data    (snap_data),
    .snap_done    (snap_done),
    .bank_free    (bank_free),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_len     (bank_len),
    .bank_code    (bank_code),
    .bank_done    (bank_done)
  );

endmodule

module lp2_lane_box (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0]   start_bound,
  input  logic [15:0]  start_blocks,
  output logic         active,
  output logic [7:0]   stall_max,
  output logic [27:0]  outliers,
  input  logic         beat_push,
  input  logic [127:0] beat_data,
  output logic         beat_full,
  output logic         beat_wanted,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_last,
  input  logic         word_pop,
  output logic         snap_we,
  output logic [4:0]   snap_addr,
  output logic [45:0]  snap_data,
  output logic         snap_done,
  output logic         bank_free,
  input  logic         bank_we,
  input  logic [5:0]   bank_addr,
  input  logic [3:0]   bank_len,
  input  logic [14:0]  bank_code,
  input  logic         bank_done
);
endmodule

// STREAM UNITS
// The low-power units' test_mode pin is left open, since their own proofs hold for any test_mode.
module fpc_axis_in #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
`ifdef LOW_POWER
  input  logic             test_mode,
`endif
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [127:0]     s_axis_tdata,
  input  logic [1:0]       s_axis_tdest,
  output logic [LANES-1:0] beat_push,
  output logic [127:0]     beat_data,
  input  logic [LANES-1:0] beat_full,
  input  logic [LANES-1:0] beat_wanted,
  output logic             drop
);

  logic [127:0] push_data;
  logic [127:0] idle_data;

  lp2_axis_in_box u_box (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .beat_push     (beat_push),
    .beat_data     (push_data),
    .idle_data     (idle_data),
    .beat_full     (beat_full),
    .beat_wanted   (beat_wanted),
    .drop          (drop)
  );

  // The low-power unit's beat data matches release 1.1's only under a push, so outside one it
  // takes a box output of its own that the golden never reads.
`ifdef LOW_POWER
  assign beat_data = beat_push != '0 ? push_data : idle_data;
`else
  assign beat_data = push_data;
`endif

endmodule

module lp2_axis_in_box (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [127:0]     s_axis_tdata,
  input  logic [1:0]       s_axis_tdest,
  output logic [1:0]       beat_push,
  output logic [127:0]     beat_data,
  output logic [127:0]     idle_data,
  input  logic [1:0]       beat_full,
  input  logic [1:0]       beat_wanted,
  output logic             drop
);
endmodule

module fpc_axis_out #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
`ifdef LOW_POWER
  input  logic                 test_mode,
`endif
  input  logic [LANES-1:0]     word_valid,
  input  logic [LANES*128-1:0] word_data,
  input  logic [LANES-1:0]     word_last,
  output logic [LANES-1:0]     word_pop,
  output logic [LANES-1:0]     word_held,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [127:0]         m_axis_tdata,
  output logic [1:0]           m_axis_tdest,
  output logic                 m_axis_tlast
);

  lp2_axis_out_box u_box (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_pop      (word_pop),
    .word_held     (word_held),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule

module lp2_axis_out_box (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           word_valid,
  input  logic [255:0]         word_data,
  input  logic [1:0]           word_last,
  output logic [1:0]           word_pop,
  output logic [1:0]           word_held,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [127:0]         m_axis_tdata,
  output logic [1:0]           m_axis_tdest,
  output logic                 m_axis_tlast
);
endmodule
