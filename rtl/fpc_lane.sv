// One compression lane: job control, value pipeline, histogram, encoder and packer.
module fpc_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0]   start_bound,
  input  logic [15:0]  start_blocks,
  output logic         active,
  output logic [7:0]   stall_max,
  input  logic         beat_push,
  input  logic [127:0] beat_data,
  output logic         beat_full,
  output logic         beat_wanted,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_last,
  input  logic         word_pop,
  output logic         snap_we,
  output logic [4:0]   snap_addr,
  output logic [45:0]  snap_data,
  output logic         snap_done,
  output logic         bank_free,
  input  logic         bank_we,
  input  logic [5:0]   bank_addr,
  input  logic [3:0]   bank_len,
  input  logic [14:0]  bank_code,
  input  logic         bank_done
);

  // Pop to quantizer output: stage 1 register, three converter stages, the loop's prepare
  // stage and the loop itself.
  localparam int PIPELINE_LATENCY = 6;

  // LANE CLOCK GATE
  // The reset delay keeps the clock running for two cycles after the core reset, until the
  // histogram's clearing flag holds it on.
  logic       lane_clk;
  logic       clearing;
  logic [1:0] reset_delay;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], rst};
  end

  fpc_clock_gate u_lane_cg (
    .clk       (clk),
    .enable    (rst || reset_delay[1] || start || active || clearing),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // JOB STATE
  logic        start_taken;
  logic [7:0]  bound;
  logic [15:0] blocks_left;          // blocks not yet fully popped, the current one included
  logic [11:0] value_count;          // z, y, x of the next pop
  logic [2:0]  block_in_chunk;
  logic        chunk_parity;
  logic        values_left;
  logic        chunk_pending;        // last value of a chunk popped, its clear not yet done
  logic        clear_seen;
  logic        packer_idle;
  logic        job_done;

  assign start_taken = start && !active && start_blocks != 16'd0;
  assign job_done = active && !values_left && !chunk_pending && !clearing && packer_idle;

  // The active flag runs on the free clock because it enables the lane clock gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start_taken) begin
      active <= 1'b1;
    end else if (job_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start_taken) begin
      bound <= start_bound;
    end
  end

  // BEATS EXPECTED
  logic [25:0] beats_left;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      beat_wanted <= 1'b0;
    end else if (start_taken) begin
      beat_wanted <= 1'b1;
    end else if (beat_push && beats_left == 26'd1) begin
      beat_wanted <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start_taken) begin
      beats_left <= {start_blocks, 10'd0};
    end else if (beat_push) begin
      beats_left <= beats_left - 26'd1;
    end
  end

  // POP
  logic        fifo_valid;
  logic [31:0] fifo_value;
  logic        ready_for_values;
  logic [1:0]  bank_ready;
  logic        first_of_chunk;
  logic        last_of_block;
  logic        last_block;
  logic        last_of_chunk;
  logic        last_of_job;
  logic        code_needed;
  logic        chunk_hold;
  logic        bank_hold;
  logic        pop;

  assign first_of_chunk = value_count == 12'd0 && block_in_chunk == 3'd0;
  assign last_of_block = value_count == 12'hfff;
  assign last_block = blocks_left == 16'd1;
  assign last_of_chunk = last_of_block && (block_in_chunk == 3'd7 || last_block);
  assign last_of_job = last_of_block && last_block;

  // The code of chunk c is used when chunk c + 2 exists, that is when more than eight blocks
  // follow the chunk's last one.
  assign code_needed = blocks_left >= 16'd10;

  assign chunk_hold = chunk_pending && !(clear_seen && !clearing);
  assign bank_hold = first_of_chunk && !bank_ready[chunk_parity];
  assign pop = active && values_left && fifo_valid && ready_for_values && !clearing && !chunk_hold
               && !bank_hold;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      values_left <= 1'b0;
    end else if (start_taken) begin
      values_left <= 1'b1;
    end else if (pop && last_of_job) begin
      values_left <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start_taken) begin
      value_count <= 12'd0;
      block_in_chunk <= 3'd0;
      chunk_parity <= 1'b0;
      blocks_left <= start_blocks;
    end else if (pop) begin
      value_count <= value_count + 12'd1;
      if (last_of_block) begin
        block_in_chunk <= block_in_chunk + 3'd1;
        blocks_left <= blocks_left - 16'd1;
      end
      if (last_of_chunk) begin
        chunk_parity <= !chunk_parity;
      end
    end
  end

  // CHUNK END
  // After the last pop of a chunk the lane waits until the histogram's clear has been seen to
  // start and to finish.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      chunk_pending <= 1'b0;
      clear_seen <= 1'b0;
    end else if (pop && last_of_chunk) begin
      chunk_pending <= 1'b1;
      clear_seen <= 1'b0;
    end else if (chunk_pending && clearing) begin
      clear_seen <= 1'b1;
    end else if (chunk_pending && clear_seen) begin
      chunk_pending <= 1'b0;
      clear_seen <= 1'b0;
    end
  end

  // STALL
  // Counted from the cycle after a chunk's last pop up to the cycle before the next chunk's
  // first value could be popped. The job's last chunk has no successor and is not counted.
  logic       stall_running;
  logic [7:0] stall_count;
  logic       stall_wait;

  assign stall_wait = chunk_hold || clearing || bank_hold;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      stall_running <= 1'b0;
    end else if (pop && last_of_chunk && !last_of_job) begin
      stall_running <= 1'b1;
    end else if (!stall_wait) begin
      stall_running <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pop) begin
      stall_count <= 8'd0;
    end else if (stall_running && stall_wait && stall_count != 8'hff) begin
      stall_count <= stall_count + 8'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst || start_taken) begin
      stall_max <= 8'd0;
    end else if (stall_running && !stall_wait && stall_count > stall_max) begin
      stall_max <= stall_count;
    end
  end

  // LANE FIFO
  fpc_lane_fifo u_fifo (
    .clk         (lane_clk),
    .rst         (rst),
    .push        (beat_push),
    .push_data   (beat_data),
    .full        (beat_full),
    .value_valid (fifo_valid),
    .value       (fifo_value),
    .pop         (pop)
  );

  // VALUE PIPELINE
  // Stage 1 holds the popped value. Valid bits are reset, the rest is data.
  typedef struct packed {
    logic first_of_chunk;
    logic last_of_block;
    logic last_of_chunk;
    logic last_of_job;
    logic code_needed;
    logic chunk_parity;
  } tags_t;

  logic        stage_valid [1:4];
  logic        stage_first_of_row [1:4];
  logic [31:0] stage_raw [1:PIPELINE_LATENCY];
  tags_t       stage_tags [1:PIPELINE_LATENCY];
  logic [3:0]  value_x;
  logic [3:0]  value_y;
  logic        value_first_plane;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= pop;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    value_x <= value_count[3:0];
    value_y <= value_count[7:4];
    value_first_plane <= value_count[11:8] == 4'd0;
    stage_first_of_row[1] <= value_count[3:0] == 4'd0;
    stage_raw[1] <= fifo_value;
    stage_tags[1] <= '{
      first_of_chunk: first_of_chunk,
      last_of_block:  last_of_block,
      last_of_chunk:  last_of_chunk,
      last_of_job:    last_of_job,
      code_needed:    code_needed,
      chunk_parity:   chunk_parity
    };
    for (int stage = 2; stage <= 4; stage++) begin
      stage_first_of_row[stage] <= stage_first_of_row[stage - 1];
    end
    for (int stage = 2; stage <= PIPELINE_LATENCY; stage++) begin
      stage_raw[stage] <= stage_raw[stage - 1];
      stage_tags[stage] <= stage_tags[stage - 1];
    end
  end

  // Convert
  logic        special;
  logic [31:0] fixed;

  fpc_fp2fix u_fp2fix (
    .clk     (lane_clk),
    .bound   (bound),
    .value   (stage_raw[1]),
    .special (special),
    .fixed   (fixed)
  );

  // Predict
  logic        sym_valid;
  logic [5:0]  sym;
  logic [31:0] recon;
  logic [34:0] prediction;

  fpc_predictor u_predictor (
    .clk               (lane_clk),
    .rst               (rst),
    .value_valid       (stage_valid[1]),
    .value_x           (value_x),
    .value_y           (value_y),
    .value_first_plane (value_first_plane),
    .recon_valid       (sym_valid),
    .recon             (recon),
    .prediction        (prediction)
  );

  // Quantize
  fpc_quantizer u_quantizer (
    .clk             (lane_clk),
    .rst             (rst),
    .in_valid        (stage_valid[4]),
    .in_first_of_row (stage_first_of_row[4]),
    .in_special      (special),
    .in_fixed        (fixed),
    .in_prediction   (prediction),
    .out_valid       (sym_valid),
    .out_symbol      (sym),
    .out_recon       (recon)
  );

  // LANE VALUE STREAM
  logic [31:0] sym_raw;
  tags_t       sym_tags;

  assign sym_raw = stage_raw[PIPELINE_LATENCY];
  assign sym_tags = stage_tags[PIPELINE_LATENCY];

  // HISTOGRAM
  fpc_histogram u_histogram (
    .clk               (lane_clk),
    .rst               (rst),
    .sym_valid         (sym_valid),
    .sym               (sym),
    .sym_last_of_chunk (sym_tags.last_of_chunk),
    .sym_code_needed   (sym_tags.code_needed),
    .clearing          (clearing),
    .snap_we           (snap_we),
    .snap_addr         (snap_addr),
    .snap_data         (snap_data),
    .snap_done         (snap_done)
  );

  // ENCODER AND PACKER
  logic         field_valid;
  logic [46:0]  field_bits;
  logic [5:0]   field_size;
  logic         field_first_of_chunk;
  logic         field_last_of_block;
  logic [255:0] header_lengths;

  fpc_encoder u_encoder (
    .clk                  (lane_clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .start                (start_taken),
    .sym_valid            (sym_valid),
    .sym                  (sym),
    .sym_raw              (sym_raw),
    .sym_first_of_chunk   (sym_tags.first_of_chunk),
    .sym_last_of_block    (sym_tags.last_of_block),
    .sym_last_of_chunk    (sym_tags.last_of_chunk),
    .sym_last_of_job      (sym_tags.last_of_job),
    .sym_code_needed      (sym_tags.code_needed),
    .sym_chunk_parity     (sym_tags.chunk_parity),
    .bank_ready           (bank_ready),
    .bank_free            (bank_free),
    .bank_we              (bank_we),
    .bank_addr            (bank_addr),
    .bank_len             (bank_len),
    .bank_code            (bank_code),
    .bank_done            (bank_done),
    .field_valid          (field_valid),
    .field_bits           (field_bits),
    .field_size           (field_size),
    .field_first_of_chunk (field_first_of_chunk),
    .field_last_of_block  (field_last_of_block),
    .header_lengths       (header_lengths)
  );

  fpc_packer u_packer (
    .clk                  (lane_clk),
    .rst                  (rst),
    .field_valid          (field_valid),
    .field_bits           (field_bits),
    .field_size           (field_size),
    .field_first_of_chunk (field_first_of_chunk),
    .field_last_of_block  (field_last_of_block),
    .header_lengths       (header_lengths),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_last            (word_last),
    .word_pop             (word_pop),
    .ready_for_values     (ready_for_values),
    .idle                 (packer_idle)
  );

endmodule
