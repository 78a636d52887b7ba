// Bit packer of one lane with its output word FIFO.
module fpc_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         field_valid,
  input  logic [46:0]  field_bits,
  input  logic [5:0]   field_size,
  input  logic         field_first_of_chunk,
  input  logic         field_last_of_block,
  input  logic [255:0] header_lengths,
  output logic         ready_for_values,
  output logic         idle,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_last,
  input  logic         word_pop
);

  // FIFO SIZE
  // Values popped before ready_for_values falls keep arriving for 12 cycles (8 lane stages, 2 encoder
  // stages, the packing stage and this flop). Room is kept for those, 16 more values of 47 bits,
  // one header, one block pad and the partial word.
  localparam int DEPTH = 20;
  localparam int PIPELINE_VALUES = 12;
  localparam int RESERVE_BITS = (PIPELINE_VALUES + 16) * 47 + 256 + 2 * 127;
  localparam int RESERVE_WORDS = (RESERVE_BITS + 127) / 128;
  localparam int READY_LIMIT = DEPTH - RESERVE_WORDS;

  // PACKING
  logic [127:0] partial;
  logic [6:0]   partial_size;
  logic [174:0] joined;
  logic [7:0]   joined_size;
  logic [1:0]   push_count;
  logic [127:0] push_data [2];
  logic         push_last [2];

  assign joined = {47'd0, partial} | ({128'd0, field_bits} << partial_size);
  assign joined_size = {1'b0, partial_size} + {2'b00, field_size};

  always_comb begin
    push_count = 2'd0;
    push_data[0] = joined[127:0];
    push_data[1] = {81'd0, joined[174:128]};
    push_last[0] = 1'b0;
    push_last[1] = 1'b0;
    if (field_valid) begin
      if (field_first_of_chunk) begin
        push_count = 2'd2;
        push_data[0] = header_lengths[127:0];
        push_data[1] = header_lengths[255:128];
      end else if (field_last_of_block) begin
        if (joined_size > 8'd128) begin
          push_count = 2'd2;
          push_last[1] = 1'b1;
        end else begin
          push_count = 2'd1;
          push_last[0] = 1'b1;
        end
      end else if (joined_size >= 8'd128) begin
        push_count = 2'd1;
      end
    end
  end

  // A chunk's first value follows a padded block end, so the partial word is empty when the header goes out.
  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
      partial_size <= '0;
    end else if (field_valid) begin
      if (field_first_of_chunk) begin
        partial <= {81'd0, field_bits};
        partial_size <= {1'b0, field_size};
      end else if (field_last_of_block) begin
        partial <= '0;
        partial_size <= '0;
      end else if (joined_size >= 8'd128) begin
        partial <= {81'd0, joined[174:128]};
        partial_size <= 7'(joined_size - 8'd128);
      end else begin
        partial <= joined[127:0];
        partial_size <= joined_size[6:0];
      end
    end
  end

  // WORD FIFO
  logic [127:0] fifo_data [DEPTH];
  logic         fifo_last [DEPTH];
  logic [4:0]   write_pointer;
  logic [4:0]   write_pointer_next;
  logic [4:0]   read_pointer;
  logic [5:0]   fifo_count;
  logic [5:0]   fifo_count_next;
  logic         pop;

  assign pop = word_pop & word_valid;
  assign write_pointer_next = (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
  assign fifo_count_next = fifo_count + {4'd0, push_count} - {5'd0, pop};

  // The two entries at the write pointer are free, so they are loaded every cycle whatever is pushed and
  // only the pointers depend on the push. This keeps the field size adder off the entry enables. The
  // second entry is left alone when it may be the head.
  logic second_free;

  assign second_free = fifo_count <= 6'(DEPTH - 2);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_pointer == 5'(i)) begin
        fifo_data[i] <= push_data[0];
        fifo_last[i] <= push_last[0];
      end
      if (second_free && write_pointer_next == 5'(i)) begin
        fifo_data[i] <= push_data[1];
        fifo_last[i] <= push_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      ready_for_values <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      ready_for_values <= fifo_count_next <= 6'(READY_LIMIT);
      if (push_count == 2'd1) begin
        write_pointer <= write_pointer_next;
      end else if (push_count == 2'd2) begin
        write_pointer <= (write_pointer_next == 5'(DEPTH - 1)) ? 5'd0 : write_pointer_next + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
    end
  end

  always_comb begin
    word_data = '0;
    word_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 5'(i)) begin
        word_data = fifo_data[i];
        word_last = fifo_last[i];
      end
    end
  end

  assign word_valid = fifo_count != 6'd0;
  assign idle = (fifo_count == 6'd0) & (partial_size == 7'd0) & !field_valid;

endmodule
