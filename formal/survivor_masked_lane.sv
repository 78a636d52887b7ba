// Lane with its word outputs shown only under word_valid, as the output unit reads them.
module survivor_masked_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0]   start_bound,
  input  logic [15:0]  start_blocks,
  output logic         active,
  input  logic         word_held,
  output logic [7:0]   stall_max,
  output logic [27:0]  outliers,
  input  logic         beat_push,
  input  logic         fifo_valid,
  input  logic [31:0]  fifo_value,
  output logic         pop,
  output logic         ready_for_values,
  output logic         beat_wanted,
  output logic         beat_final,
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

  logic [127:0] lane_word_data;
  logic         lane_word_last;

  fpc_lane u_lane (
    .clk, .rst, .test_mode, .start, .start_bound, .start_blocks, .active, .word_held, .stall_max,
    .outliers, .beat_push, .fifo_valid, .fifo_value, .pop, .ready_for_values, .beat_wanted,
    .beat_final, .word_valid,
    .word_data (lane_word_data),
    .word_last (lane_word_last),
    .word_pop, .snap_we, .snap_addr, .snap_data, .snap_done, .bank_free, .bank_we, .bank_addr,
    .bank_len, .bank_code, .bank_done
  );

  // The packer loads the entry at its write pointer on every edge, so while the FIFO is empty
  // the word pins show that entry. The output unit takes a word only from a lane whose
  // word_valid is high.
  assign word_data = word_valid ? lane_word_data : 128'd0;
  assign word_last = word_valid && lane_word_last;

endmodule
