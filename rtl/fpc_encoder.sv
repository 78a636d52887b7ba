// Symbol encoder of one lane with its two code table banks.
module fpc_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic         sym_valid,
  input  logic [5:0]   sym,
  input  logic [31:0]  sym_raw,
  input  logic         sym_first_of_chunk,
  input  logic         sym_last_of_block,
  input  logic         sym_last_of_chunk,
  input  logic         sym_last_of_job,
  input  logic         sym_code_needed,
  input  logic         sym_chunk_parity,
  output logic [1:0]   bank_ready,
  output logic         bank_free,
  input  logic         bank_we,
  input  logic [5:0]   bank_addr,
  input  logic [3:0]   bank_len,
  input  logic [14:0]  bank_code,
  input  logic         bank_done,
  output logic         field_valid,
  output logic [46:0]  field_bits,          // stream order, bit 0 first
  output logic [5:0]   field_size,
  output logic         field_first_of_chunk,
  output logic         field_last_of_block,
  output logic [255:0] header_lengths       // lengths of the bank of the current field, symbol 0 in bits 3:0
);

  // BANK WRITE INPUT REGISTERS
  // The builder sits at the centre of the block, so its writes are registered here before they fan out into the banks.
  logic        table_write;
  logic [5:0]  table_address;
  logic [3:0]  table_length;
  logic [14:0] table_code;
  logic        table_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_write <= bank_we;
      table_done <= bank_done;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= bank_addr;
    table_length <= bank_len;
    table_code <= bank_code;
  end

  // BANK STATE
  logic [1:0] bank_valid;
  logic [1:0] bank_fixed;     // holds the fixed code set by start
  logic       fill_bank;      // bank the next code from the builder goes to
  logic       free_now;
  logic       free_bank;

  assign free_now = sym_valid & sym_last_of_chunk;
  assign free_bank = sym_chunk_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 2'b00;
      bank_fixed <= 2'b00;
      fill_bank <= 1'b0;
    end else if (start) begin
      bank_valid <= 2'b11;
      bank_fixed <= 2'b11;
      fill_bank <= 1'b0;
    end else begin
      if (table_done) begin
        bank_valid[fill_bank] <= 1'b1;
        bank_fixed[fill_bank] <= 1'b0;
      end
      if (free_now) begin
        bank_valid[free_bank] <= 1'b0;
      end

      // Banks are freed and refilled in chunk order, so the older free bank is filled first.
      if (free_now && (table_done || bank_valid[!free_bank])) begin
        fill_bank <= free_bank;
      end else if (table_done) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  assign bank_ready = bank_valid;
  assign bank_free = !(bank_valid[0] & bank_valid[1]);

  // CODE TABLES
  // Codewords are stored bit-reversed below their length, so the first bit of the stream sits in bit 0.
  logic [14:0] code_reversed;
  logic [14:0] table_reversed;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      code_reversed[i] = table_code[14 - i];
    end
  end

  assign table_reversed = code_reversed >> (4'd15 - table_length);

  logic [3:0]   entry_len [2];
  logic [14:0]  entry_rev [2];
  logic [255:0] bank_lengths [2];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic        bank_enable;
    logic        bank_clk;
    logic [3:0]  len_table [64];
    logic [14:0] rev_table [64];

    assign bank_enable = table_write & (fill_bank == 1'(b));

    fpc_clock_gate u_bank_cg (
      .clk(clk),
      .enable(bank_enable),
      .test_mode(test_mode),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (bank_enable) begin
        len_table[table_address] <= table_length;
        rev_table[table_address] <= table_reversed;
      end
    end

    assign entry_len[b] = len_table[sym];
    assign entry_rev[b] = rev_table[sym];

    for (genvar s = 0; s < 64; s++) begin : gen_header
      assign bank_lengths[b][4 * s +: 4] = len_table[s];
    end
  end

  // LOOKUP STAGE
  logic        lookup_valid;
  logic [3:0]  lookup_len;
  logic [14:0] lookup_rev;
  logic        lookup_escape;
  logic [31:0] lookup_raw;
  logic        lookup_first;
  logic        lookup_last_of_block;
  logic        lookup_bank;
  logic [3:0]  lookup_len_next [2];
  logic [14:0] lookup_rev_next [2];
  logic [5:0]  fixed_rev;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      fixed_rev[i] = sym[5 - i];
    end
    for (int b = 0; b < 2; b++) begin
      lookup_len_next[b] = bank_fixed[b] ? 4'd6 : entry_len[b];
      lookup_rev_next[b] = bank_fixed[b] ? {9'd0, fixed_rev} : entry_rev[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_len <= lookup_len_next[sym_chunk_parity];
    lookup_rev <= lookup_rev_next[sym_chunk_parity];
    lookup_escape <= &sym;
    lookup_raw <= sym_raw;
    lookup_first <= sym_first_of_chunk;
    lookup_last_of_block <= sym_last_of_block;
    lookup_bank <= sym_chunk_parity;
  end

  // FIELD STAGE
  logic field_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_bits <= {32'd0, lookup_rev} | (lookup_escape ? ({15'd0, lookup_raw} << lookup_len) : 47'd0);
    field_size <= {2'b00, lookup_len} + (lookup_escape ? 6'd32 : 6'd0);
    field_first_of_chunk <= lookup_first;
    field_last_of_block <= lookup_last_of_block;
    field_bank <= lookup_bank;
  end

  // CHUNK HEADER
  // The bank of a chunk is not written again before the chunk's last value, so its lengths are read here directly.
  assign header_lengths = bank_fixed[field_bank] ? {64{4'd6}} : bank_lengths[field_bank];

endmodule
