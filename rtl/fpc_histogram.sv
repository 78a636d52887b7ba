// Symbol histogram of one lane, with the chunk-end copy to the code builder and clear.
module fpc_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        sym_valid,
  input  logic [5:0]  sym,
  input  logic        sym_last_of_chunk,
  input  logic        sym_code_needed,
  output logic        clearing,
  output logic        snap_we,
  output logic [4:0]  snap_addr,
  output logic [45:0] snap_data,
  output logic        snap_done
);

  logic        ram_read;
  logic [4:0]  ram_read_address;
  logic [45:0] ram_read_data;
  logic        ram_write;
  logic [4:0]  ram_write_address;
  logic [45:0] ram_write_data;

  fpc_hist_ram u_hist_ram (
    .clk(clk),
    .read(ram_read),
    .read_address(ram_read_address),
    .read_data(ram_read_data),
    .write(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  // COUNT PIPELINE
  logic        count_valid;       // read issued last cycle, write this cycle
  logic [5:0]  count_sym;
  logic        count_last;
  logic        written_valid;     // word written last cycle, for the bypass
  logic [4:0]  written_address;
  logic [45:0] written_data;
  logic [45:0] count_word;
  logic [45:0] count_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_last <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      count_valid <= sym_valid;
      count_last <= sym_valid & sym_last_of_chunk;
      written_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_sym <= sym;
    written_address <= count_sym[5:1];
    written_data <= count_next;
  end

  // The register file returns the old word when it is written in the cycle of the read, so a hit on the word written last cycle takes that word instead.
  assign count_word = (written_valid && written_address == count_sym[5:1]) ? written_data : ram_read_data;

  always_comb begin
    count_next = count_word;
    if (count_sym[0]) begin
      count_next[45:23] = count_word[45:23] + 23'd1;
    end else begin
      count_next[22:0] = count_word[22:0] + 23'd1;
    end
  end

  // CLEAR SEQUENCE
  // Each clear cycle reads a word and writes zero to it at once, which returns the count before the clear.
  logic       clear_running;
  logic [4:0] clear_address;
  logic       copy_snapshot;
  logic       copy_valid;
  logic [4:0] copy_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_running <= 1'b1;
      clear_address <= '0;
      copy_snapshot <= 1'b0;
    end else begin
      if (sym_valid && sym_last_of_chunk) begin
        clearing <= 1'b1;
        copy_snapshot <= sym_code_needed;
      end
      if (count_last) begin
        clear_running <= 1'b1;
        clear_address <= '0;
      end
      if (clear_running) begin
        clear_address <= clear_address + 5'd1;
        if (clear_address == 5'd31) begin
          clear_running <= 1'b0;
          clearing <= 1'b0;
        end
      end
    end
  end

  // SRAM PORTS
  always_comb begin
    if (clear_running) begin
      ram_read = 1'b1;
      ram_read_address = clear_address;
      ram_write = 1'b1;
      ram_write_address = clear_address;
      ram_write_data = '0;
    end else begin
      ram_read = sym_valid;
      ram_read_address = sym[5:1];
      ram_write = count_valid;
      ram_write_address = count_sym[5:1];
      ram_write_data = count_next;
    end
  end

  // SNAPSHOT COPY
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
      snap_we <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      copy_valid <= clear_running & copy_snapshot;
      snap_we <= copy_valid;
      snap_done <= snap_we & (snap_addr == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    copy_address <= clear_address;
    snap_addr <= copy_address;
    snap_data <= ram_read_data;
  end

endmodule
