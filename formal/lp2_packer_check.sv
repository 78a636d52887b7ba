// Packer behind the lane clock gate, as fpc_lane drives it in either RTL.
module lp2_packer_check (
  input  logic         free_clk,
  input  logic         lane_enable,
  input  logic         test_mode,
  input  logic         rst,
  input  logic         field_valid,
  input  logic [46:0]  field_bits,
  input  logic [5:0]   field_size,
  input  logic         field_first_of_chunk,
  input  logic         field_last_of_block,
  input  logic [255:0] header_lengths,
  output logic         ready_for_values,
  output logic         idle,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_last,
  input  logic         word_pop
);

  logic lane_clk;

  fpc_clock_gate u_lane_cg (
    .clk       (free_clk),
    .enable    (lane_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  fpc_packer u_packer (
    .clk                  (lane_clk),
`ifdef LOW_POWER
    .test_mode            (test_mode),
`endif
    .rst                  (rst),
    .field_valid          (field_valid),
    .field_bits           (field_bits),
    .field_size           (field_size),
    .field_first_of_chunk (field_first_of_chunk),
    .field_last_of_block  (field_last_of_block),
    .header_lengths       (header_lengths),
    .ready_for_values     (ready_for_values),
    .idle                 (idle),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_last            (word_last),
    .word_pop             (word_pop)
  );

endmodule
