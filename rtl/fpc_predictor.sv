// Lorenzo neighbour fetch and the prediction terms known ahead of the west neighbour.
module fpc_predictor (
  input  logic        clk,
  input  logic        rst,
  input  logic        value_valid,        // popped value, first pipeline stage
  input  logic [3:0]  value_x,
  input  logic [3:0]  value_y,
  input  logic        value_first_plane,  // z = 0, so every previous-plane term is zero
  input  logic        recon_valid,        // reconstruction from the quantizer, sixth stage
  input  logic [31:0] recon,
  output logic [34:0] prediction          // N + T - NW - WT - NT + NWT, fourth stage
);

  // PLANE SRAM PORT
  // A word holds the pair (x, x + 1). It is read when the even value of the pair enters and
  // written back once both reconstructions are out, so the previous plane is overwritten in
  // place. Reads come at most every other cycle and take the port first; a write that meets a
  // read waits one cycle in its register, and the next pair cannot arrive before it has gone.
  logic        read_request;
  logic [6:0]  read_address;
  logic        write_pending;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  assign read_request = value_valid && !value_x[0] && !value_first_plane;
  assign read_address = {value_y, value_x[3:1]};

  fpc_plane_ram u_plane_ram (
    .clk        (clk),
    .enable     (read_request || write_pending),
    .write      (!read_request),
    .address    (read_request ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // FETCH STAGE
  logic       fetch_valid;
  logic [3:0] fetch_x;
  logic [3:0] fetch_y;
  logic       fetch_first_plane;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_x <= value_x;
    fetch_y <= value_y;
    fetch_first_plane <= value_first_plane;
  end

  // Current plane, previous row
  logic [31:0] row_current [0:15];
  logic [31:0] north;
  logic [31:0] north_last;
  logic [31:0] north_west;

  assign north = (fetch_y == 4'd0) ? 32'd0 : row_current[fetch_x];
  assign north_west = (fetch_x == 4'd0) ? 32'd0 : north_last;

  // Previous plane, same row
  // The odd value of a pair takes the upper half of the word read for the even one.
  logic [31:0] odd_hold;
  logic [31:0] top;

  always_comb begin
    if (fetch_first_plane) begin
      top = 32'd0;
    end else if (fetch_x[0]) begin
      top = odd_hold;
    end else begin
      top = read_data[31:0];
    end
  end

  // Previous plane, previous row
  // The SRAM row has been overwritten by now, so these come from a row of flops filled from
  // the reads of the row before.
  logic [31:0] row_top [0:15];
  logic [31:0] north_top;
  logic [31:0] north_top_last;
  logic [31:0] north_west_top;

  assign north_top = (fetch_y == 4'd0 || fetch_first_plane) ? 32'd0 : row_top[fetch_x];
  assign north_west_top = (fetch_x == 4'd0) ? 32'd0 : north_top_last;

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      north_last <= north;
      north_top_last <= north_top;
    end
    if (fetch_valid && !fetch_x[0]) begin
      odd_hold <= read_data[63:32];
    end
  end

  // SUM STAGE
  logic              sum_valid;
  logic [3:0]        sum_x;
  logic [3:0]        sum_y;
  logic signed [33:0] sum_partial;
  logic [31:0]       sum_top;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_x <= fetch_x;
    sum_y <= fetch_y;
    sum_partial <= 34'(signed'(north)) - 34'(signed'(north_west))
                 - 34'(signed'(north_top)) + 34'(signed'(north_west_top));
    sum_top <= top;
  end

  logic [31:0] top_last;
  logic [31:0] west_top;

  assign west_top = (sum_x == 4'd0) ? 32'd0 : top_last;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      top_last <= sum_top;
      row_top[sum_x] <= sum_top;
    end
  end

  always_ff @(posedge clk) begin
    prediction <= 35'(sum_partial) + 35'(signed'(sum_top)) - 35'(signed'(west_top));
  end

  // WRITE BACK
  // Positions follow the value through the converter and quantizer stages.
  logic [3:0] delay_x [4:6];
  logic [3:0] delay_y [4:6];

  always_ff @(posedge clk) begin
    delay_x[4] <= sum_x;
    delay_y[4] <= sum_y;
    for (int stage = 5; stage <= 6; stage++) begin
      delay_x[stage] <= delay_x[stage - 1];
      delay_y[stage] <= delay_y[stage - 1];
    end
  end

  logic [31:0] even_hold;

  always_ff @(posedge clk) begin
    if (recon_valid) begin
      row_current[delay_x[6]] <= recon;
    end
    if (recon_valid && !delay_x[6][0]) begin
      even_hold <= recon;
    end
    if (recon_valid && delay_x[6][0]) begin
      write_data <= {recon, even_hold};
      write_address <= {delay_y[6], delay_x[6][3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (recon_valid && delay_x[6][0]) begin
      write_pending <= 1'b1;
    end else if (!read_request) begin
      write_pending <= 1'b0;
    end
  end

endmodule
