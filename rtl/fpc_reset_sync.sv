// Reset synchronizer with a stretched release.
module fpc_reset_sync #(
  parameter int STRETCH = 32
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

  logic [1:0]             sync_stage;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic                   rst_held;

  // PIN LEVEL SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync_stage[0] <= rst_n_pin;
    sync_stage[1] <= sync_stage[0];
  end

  // RELEASE STRETCH
  // The counter reloads while the synchronized pin is low, so every pulse
  // that reaches the second stage holds the reset for STRETCH more cycles.
  always_ff @(posedge clk) begin
    if (!sync_stage[1]) begin
      hold_count <= COUNT_WIDTH'(STRETCH);
      rst_held <= 1'b1;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
      rst_held <= 1'b1;
    end else begin
      rst_held <= 1'b0;
    end
  end

  // The stretched reset is a scan flop, so scan patterns control the reset without a bypass.
  assign rst = rst_held;

endmodule
