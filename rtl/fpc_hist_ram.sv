// Histogram memory of one lane, a 32x46 two-port register file.
module fpc_hist_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 u_sram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in('1)
  );

endmodule
