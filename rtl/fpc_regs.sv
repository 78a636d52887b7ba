// Register port with the request and acknowledge crossing into the core.
module fpc_regs #(
  parameter int LANES = 2
) (
  input  logic               reg_clk,
  input  logic               reg_rst,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  input  logic               clk,
  input  logic               rst,
  input  logic               drop,
  input  logic [LANES-1:0]   lane_active,
  input  logic [LANES*8-1:0] lane_stall_max,
  output logic [LANES-1:0]   lane_start,
  output logic [LANES*8-1:0] lane_bound,
  output logic [LANES*16-1:0] lane_blocks
);

  localparam logic [31:0] ID_VALUE = {28'h5046_010, 4'(LANES)};

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CROSS,
    PORT_ACK
  } port_state_t;

  logic        port_req;
  logic        port_we;
  logic [15:2] port_addr;
  logic [15:0] port_wdata;         // no register is wider than 16 bits
  port_state_t port_state;
  logic        port_local;
  logic [31:0] local_rdata;
  logic        core_reset_seen;
  logic        core_ack_seen;
  logic        cross_start;
  logic        cross_req;
  logic        cross_we;
  logic [15:2] cross_addr;
  logic [15:0] cross_wdata;
  logic [31:0] core_rdata;
  logic        core_req_seen;
  logic        core_armed;
  logic        core_ack;
  logic        core_access;
  logic        core_write;
  logic        lane_space;
  logic [2:0]  lane_select;
  logic [2:0]  lane_register;
  logic [31:0] drop_count;
  logic [31:0] read_value;
  logic        access_done;
  logic [LANES-1:0] start_select;

  // REGISTER CLOCK SIDE

  // pin capture
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr[15:2];
    port_wdata <= reg_wdata[15:0];
  end

  // The core reset and acknowledge views are never reset, so they are
  // already valid in the first cycle after a register reset.
  fpc_sync u_core_reset_view_sync (
    .clk(reg_clk),
    .rst(1'b0),
    .async_in(rst),
    .sync_out(core_reset_seen)
  );

  fpc_sync u_ack_sync (
    .clk(reg_clk),
    .rst(1'b0),
    .async_in(core_ack),
    .sync_out(core_ack_seen)
  );

  // local registers
  assign port_local = port_addr[15:4] == '0;

  always_comb begin
    case (port_addr[3:2])
      2'd0: local_rdata = ID_VALUE;
      2'd1: local_rdata = {31'd0, core_reset_seen};
      default: local_rdata = '0;
    endcase
  end

  // access sequencing
  assign cross_start = !reg_rst
                     && port_state == PORT_IDLE
                     && port_req
                     && !port_local
                     && !core_reset_seen
                     && !core_ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_state <= PORT_IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_req && port_local) begin
            reg_ack <= 1'b1;
            reg_rdata <= port_we ? '0 : local_rdata;
            port_state <= PORT_ACK;
          end else if (port_req && core_reset_seen) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            port_state <= PORT_ACK;
          end else if (cross_start) begin
            cross_req <= 1'b1;
            port_state <= PORT_CROSS;
          end
        end

        // A core reset withdraws the request and answers as the core in reset would.
        PORT_CROSS: begin
          if (core_reset_seen) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            port_state <= PORT_ACK;
          end else if (core_ack_seen) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= cross_we ? '0 : core_rdata;
            port_state <= PORT_ACK;
          end
        end

        default: begin
          if (!port_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held request fields, loaded only as the request rises and read by the
  // core only after its synchronized request is high.
  always_ff @(posedge reg_clk) begin
    if (cross_start) begin
      cross_we <= port_we;
      cross_addr <= port_addr;
      cross_wdata <= port_wdata;
    end
  end

  // CORE SIDE

  fpc_sync u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(cross_req),
    .sync_out(core_req_seen)
  );

  // After a core reset a request is served only once it has been seen low,
  // so a request raised before the reset can never act after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_armed <= 1'b0;
    end else if (!core_req_seen) begin
      core_armed <= 1'b1;
    end
  end

  assign core_access = core_req_seen && core_armed && !core_ack;
  assign core_write = core_access && cross_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else if (core_access) begin
      core_ack <= 1'b1;
    end else if (!core_req_seen) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= core_access;
    end
  end

  // address decode
  assign lane_space = cross_addr[15:8] == 8'h01;
  assign lane_select = cross_addr[7:5];
  assign lane_register = cross_addr[4:2];

  // lane registers
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_regs
    logic lane_hit;

    assign lane_hit = core_write && lane_space && lane_select == 3'(lane);

    // The START decode is held in a flop enabled by the access, and the
    // pulse is formed a cycle later from core flops only, so no request
    // field reaches a flop except through a qualified enable.
    always_ff @(posedge clk) begin
      if (core_access) begin
        start_select[lane] <= lane_hit && lane_register == 3'd0 && cross_wdata[0];
      end
    end

    assign lane_start[lane] = start_select[lane] && access_done;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_bound[lane*8 +: 8] <= '0;
      end else if (lane_hit && lane_register == 3'd1) begin
        lane_bound[lane*8 +: 8] <= cross_wdata[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_blocks[lane*16 +: 16] <= '0;
      end else if (lane_hit && lane_register == 3'd2) begin
        lane_blocks[lane*16 +: 16] <= cross_wdata;
      end
    end
  end

  // dropped beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drop && drop_count != '1) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (cross_addr[15:2] == 14'h0004) begin
      read_value = drop_count;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_space && lane_select == 3'(lane)) begin
        case (lane_register)
          3'd0: read_value = {31'd0, lane_active[lane]};
          3'd1: read_value = {24'd0, lane_bound[lane*8 +: 8]};
          3'd2: read_value = {16'd0, lane_blocks[lane*16 +: 16]};
          3'd3: read_value = {24'd0, lane_stall_max[lane*8 +: 8]};
          default: read_value = '0;
        endcase
      end
    end
  end

  // Read data is held without reset and sampled by the register side only
  // after it sees the acknowledge.
  always_ff @(posedge clk) begin
    if (core_access) begin
      core_rdata <= read_value;
    end
  end

endmodule
