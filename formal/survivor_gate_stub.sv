// Clock gate of the cycle models, whose registers take the gate's enable in its place.
module fpc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
