// Lane input FIFO of twelve beats, read out one value at a time in raster order.
module fpc_lane_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         full,
  output logic         value_valid,
  output logic [31:0]  value,
  input  logic         pop
);

  localparam int DEPTH = 12;

  logic [127:0] beats [0:DEPTH-1];
  logic [3:0]   write_index;
  logic [3:0]   read_index;
  logic [1:0]   value_index;
  logic [3:0]   count;
  logic         beat_done;
  logic [127:0] head;

  assign full = count == 4'(DEPTH);
  assign value_valid = count != 4'd0;

  // Head select, zero for the four index codes that never occur
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_index == 4'(index)) begin
        head = beats[index];
      end
    end
  end

  assign value = head[32 * value_index +: 32];
  assign beat_done = pop && value_index == 2'd3;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      beats[write_index] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      value_index <= 2'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (pop) begin
        value_index <= value_index + 2'd1;
      end
      if (beat_done) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      if (push && !beat_done) begin
        count <= count + 4'd1;
      end else if (beat_done && !push) begin
        count <= count - 4'd1;
      end
    end
  end

endmodule
