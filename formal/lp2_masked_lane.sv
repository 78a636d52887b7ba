// Lane whose push data reads zero outside a push under LP2_PUSH_MASK.
module lp2_masked_lane (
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

  logic [127:0] push_data;

`ifdef LP2_PUSH_MASK
  assign push_data = beat_push ? beat_data : '0;
`else
  assign push_data = beat_data;
`endif

  fpc_lane u_lane (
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
    .beat_data    (push_data),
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
