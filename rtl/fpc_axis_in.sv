// Input stream register that routes each beat to its lane or drops it.
module fpc_axis_in #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [127:0]     s_axis_tdata,
  input  logic [1:0]       s_axis_tdest,
  output logic [LANES-1:0] beat_push,
  output logic [127:0]     beat_data,
  input  logic [LANES-1:0] beat_full,
  input  logic [LANES-1:0] beat_wanted,
  output logic             drop
);

  logic         take;
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_dest;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [1:0]   skid_dest;
  logic         head_drop;
  logic         head_blocked;
  logic         head_free;

  assign take = s_axis_tvalid && s_axis_tready;

  // HEAD DECISION
  // A beat for a lane that does not exist or does not want it is dropped;
  // otherwise it waits at the head until its lane FIFO has room.
  always_comb begin
    head_drop = 1'b1;
    head_blocked = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_dest == 2'(lane) && beat_wanted[lane]) begin
        head_drop = 1'b0;
        head_blocked = beat_full[lane];
      end
    end
  end

  assign head_free = !head_valid || !head_blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_push
    assign beat_push[lane] = head_valid && !head_drop && !head_blocked && head_dest == 2'(lane);
  end

  assign beat_data = head_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= head_valid && head_drop;
    end
  end

  // HEAD AND SKID REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      s_axis_tready <= head_free || !(skid_valid || take);
    end
  end

  // The data flops load without looking at s_axis_tvalid, so the valid pin
  // only reaches the three control flops.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_axis_tdata;
      head_dest <= skid_valid ? skid_dest : s_axis_tdest;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_dest <= s_axis_tdest;
    end
  end

endmodule
