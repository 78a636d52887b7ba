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
  // A value reaches this stage 8 cycles after its pop and ready_for_values is a flop, so 9 values can follow a
  // count at READY_LIMIT, at most 5 words with the partial word and a pad or a header (never both, as a chunk
  // end stalls longer than that), plus the entry at the write pointer, which is loaded every cycle. With the
  // output ready a lane is served at least every other cycle and adds under 48 bits a cycle, so its queue
  // never exceeds READY_LIMIT.
  localparam int READY_LIMIT = 2;
  localparam int IN_FLIGHT_WORDS = 5;
  localparam int DEPTH = READY_LIMIT + IN_FLIGHT_WORDS + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // PACKING
  logic [127:0] partial;
  logic [6:0]   partial_size;
  logic [6:0]   partial_fill;       // copy of partial_size for the size sum
  logic [174:0] joined;
  logic [7:0]   joined_size;
  logic [1:0]   push_count;
  logic [127:0] push_data [2];
  logic         push_last [2];

  assign joined = {47'd0, partial} | ({128'd0, field_bits} << partial_size);
  // The shifter loads partial_size heavily, so the size sum, which steers the partial word and the FIFO
  // count, starts from a copy of its own.
  assign joined_size = {1'b0, partial_fill} + {2'b00, field_size};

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
      partial_fill <= '0;
    end else if (field_valid) begin
      if (field_first_of_chunk) begin
        partial <= {81'd0, field_bits};
        partial_size <= {1'b0, field_size};
        partial_fill <= {1'b0, field_size};
      end else if (field_last_of_block) begin
        partial <= '0;
        partial_size <= '0;
        partial_fill <= '0;
      end else if (joined_size >= 8'd128) begin
        partial <= {81'd0, joined[174:128]};
        partial_size <= 7'(joined_size - 8'd128);
        partial_fill <= 7'(joined_size - 8'd128);
      end else begin
        partial <= joined[127:0];
        partial_size <= joined_size[6:0];
        partial_fill <= joined_size[6:0];
      end
    end
  end

  // WORD FIFO
  logic [127:0]            fifo_data [DEPTH];
  logic                    fifo_last [DEPTH];
  logic [DEPTH-1:0]        write_slot;          // one-hot write pointer
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [COUNT_BITS-1:0]   fifo_count_next;
  logic                    pop;

  assign pop = word_pop & word_valid;
  assign fifo_count_next = fifo_count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);

  // The two entries at the write pointer are free, so they are loaded every cycle whatever is pushed and
  // only the pointers depend on the push. This keeps the field size adder off the entry enables, which
  // come straight from flops. The second entry is left alone when it may be the head.
  logic second_free;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        fifo_data[i] <= push_data[0];
        fifo_last[i] <= push_last[0];
      end
      if (second_free && write_slot[(i + DEPTH - 1) % DEPTH]) begin
        fifo_data[i] <= push_data[1];
        fifo_last[i] <= push_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
      read_pointer <= '0;
      fifo_count <= '0;
      second_free <= 1'b1;
      ready_for_values <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      second_free <= fifo_count_next <= COUNT_BITS'(DEPTH - 2);
      ready_for_values <= fifo_count_next <= COUNT_BITS'(READY_LIMIT);
      if (push_count == 2'd1) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end else if (push_count == 2'd2) begin
        write_slot <= {write_slot[DEPTH-3:0], write_slot[DEPTH-1:DEPTH-2]};
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
    end
  end

  always_comb begin
    word_data = '0;
    word_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        word_data = fifo_data[i];
        word_last = fifo_last[i];
      end
    end
  end

  assign word_valid = fifo_count != '0;
  assign idle = (fifo_count == '0) & (partial_size == 7'd0) & !field_valid;

endmodule
