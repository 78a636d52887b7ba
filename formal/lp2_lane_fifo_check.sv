// Lane FIFO behind the lane clock gate, as fpc_lane drives it in either RTL.
module lp2_lane_fifo_check (
  input  logic         free_clk,
  input  logic         lane_enable,
  input  logic         test_mode,
  input  logic         rst,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         full,
  output logic         value_valid,
  output logic [31:0]  value,
  input  logic         pop
);

  logic lane_clk;

  fpc_clock_gate u_lane_cg (
    .clk       (free_clk),
    .enable    (lane_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  fpc_lane_fifo u_fifo (
    .clk         (lane_clk),
`ifdef LOW_POWER
    .test_mode   (test_mode),
`endif
    .rst         (rst),
    .push        (push),
    .push_data   (push_data),
    .full        (full),
    .value_valid (value_valid),
    .value       (value),
    .pop         (pop)
  );

endmodule
