// Release 1.1.1's input stream unit whose beat data is seen only under a push.
module r111_axis_in_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         test_mode,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tdest,
  output logic [1:0]   beat_push,
  output logic [127:0] beat_data,
  input  logic [1:0]   beat_full,
  input  logic [1:0]   beat_wanted,
  input  logic [1:0]   beat_final,
  output logic         drop
);

  logic [127:0] head_data;

  fpc_axis_in #(
    .LANES(2)
  ) u_axis_in (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .test_mode     (test_mode),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .beat_push     (beat_push),
    .beat_data     (head_data),
    .beat_full     (beat_full),
    .beat_wanted   (beat_wanted),
    .beat_final    (beat_final),
    .drop          (drop)
  );

  // The pool writes an entry only under a push, so the data between pushes is never read.
  assign beat_data = beat_push != '0 ? head_data : '0;

endmodule
