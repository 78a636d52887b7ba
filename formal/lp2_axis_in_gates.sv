// Input stream unit with the enables of its two data gates brought out.
module lp2_axis_in_gates (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tdest,
  output logic [1:0]   beat_push,
  output logic [127:0] beat_data,
  input  logic [1:0]   beat_full,
  input  logic [1:0]   beat_wanted,
  output logic         drop,
  output logic         head_load,
  output logic         skid_load
);

  fpc_axis_in #(
    .LANES(2)
  ) u_axis_in (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .beat_push     (beat_push),
    .beat_data     (beat_data),
    .beat_full     (beat_full),
    .beat_wanted   (beat_wanted),
    .drop          (drop)
  );

  // GATE ENABLES
  assign head_load = u_axis_in.head_load;
  assign skid_load = u_axis_in.skid_load;

endmodule
