// Output stream arbiter that serves the lanes round robin.
module fpc_axis_out #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LANES-1:0]     word_valid,
  input  logic [LANES*128-1:0] word_data,
  input  logic [LANES-1:0]     word_last,
  output logic [LANES-1:0]     word_pop,
  output logic [LANES-1:0]     word_held,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [127:0]         m_axis_tdata,
  output logic [1:0]           m_axis_tdest,
  output logic                 m_axis_tlast
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic [LANE_BITS-1:0] last_lane;
  logic [LANES-1:0]     grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 fetch;
  logic [127:0]         fetch_data;
  logic [1:0]           fetch_dest;
  logic                 fetch_last;
  logic                 out_free;
  logic                 spare_valid;
  logic [127:0]         spare_data;
  logic [1:0]           spare_dest;
  logic                 spare_last;

  // ROUND ROBIN
  // Lanes after the one served last come first, then the rest from lane 0.
  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    grant_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && word_valid[lane] && LANE_BITS'(lane) > last_lane) begin
        found = 1'b1;
        grant[lane] = 1'b1;
        grant_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && word_valid[lane] && LANE_BITS'(lane) <= last_lane) begin
        found = 1'b1;
        grant[lane] = 1'b1;
        grant_lane = LANE_BITS'(lane);
      end
    end
  end

  // A word is fetched whenever the spare register is empty. The output
  // register and the spare hold two words, so the fetch never has to wait
  // for m_axis_tready, which only steers the output register.
  assign fetch = |word_valid && !spare_valid;
  assign word_pop = fetch ? grant : '0;

  always_comb begin
    fetch_data = '0;
    fetch_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        fetch_data = word_data[lane*128 +: 128];
        fetch_last = word_last[lane];
      end
    end
    fetch_dest = 2'(grant_lane);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
    end else if (fetch) begin
      last_lane <= grant_lane;
    end
  end

  // OUTPUT AND SPARE REGISTERS
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tdest <= '0;
      m_axis_tlast <= 1'b0;
    end else if (out_free) begin
      if (spare_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= spare_data;
        m_axis_tdest <= spare_dest;
        m_axis_tlast <= spare_last;
      end else if (fetch) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= fetch_data;
        m_axis_tdest <= fetch_dest;
        m_axis_tlast <= fetch_last;
      end else begin
        m_axis_tvalid <= 1'b0;
        m_axis_tdata <= '0;
        m_axis_tdest <= '0;
        m_axis_tlast <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (fetch) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      spare_data <= fetch_data;
      spare_dest <= fetch_dest;
      spare_last <= fetch_last;
    end
  end

  // WORDS HELD PER LANE
  // A lane's job is not over for software while one of its words still
  // waits here, although its packer is already empty.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_held
    assign word_held[lane] = (m_axis_tvalid && m_axis_tdest == 2'(lane))
                          || (spare_valid && spare_dest == 2'(lane));
  end

endmodule
