// Output stream unit with the enables of its two data gates brought out.
module lp2_axis_out_gates (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   word_valid,
  input  logic [255:0] word_data,
  input  logic [1:0]   word_last,
  output logic [1:0]   word_pop,
  output logic [1:0]   word_held,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         out_load,
  output logic         spare_load
);

  fpc_axis_out #(
    .LANES(2)
  ) u_axis_out (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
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

  // GATE ENABLES
  assign out_load = u_axis_out.out_load;
  assign spare_load = u_axis_out.spare_load;

endmodule
