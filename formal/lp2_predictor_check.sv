// Predictor behind the lane clock gate, as fpc_lane drives it in either RTL.
module lp2_predictor_check (
  input  logic        free_clk,
  input  logic        lane_enable,
  input  logic        test_mode,
  input  logic        rst,
  input  logic        value_valid,
  input  logic [3:0]  value_x,
  input  logic [3:0]  value_y,
  input  logic        value_first_plane,
  input  logic        recon_valid,
  input  logic [31:0] recon,
  output logic [34:0] prediction
);

  logic lane_clk;

  fpc_clock_gate u_lane_cg (
    .clk       (free_clk),
    .enable    (lane_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  fpc_predictor u_predictor (
    .clk               (lane_clk),
`ifdef LOW_POWER
    .test_mode         (test_mode),
`endif
    .rst               (rst),
    .value_valid       (value_valid),
    .value_x           (value_x),
    .value_y           (value_y),
    .value_first_plane (value_first_plane),
    .recon_valid       (recon_valid),
    .recon             (recon),
    .prediction        (prediction)
  );

endmodule
