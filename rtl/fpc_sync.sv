// Two-flop synchronizer for level signals.
module fpc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage <= '0;
    end else begin
      sync_stage[0] <= async_in;
      sync_stage[1] <= sync_stage[0];
    end
  end

  assign sync_out = sync_stage[1];

endmodule
