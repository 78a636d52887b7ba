// Binds the gate check into release 1.1.1's lanes and port units.

// TEST MODE
// A run with +gate_check_test_mode holds test_mode high from the start, so that every gate must
// open on every edge and each watched register may change only under its own load enable. Release
// 1.1's bench fails in such a run from the first built code on, because the code builder's snapshot
// banks shift on every edge of their gates, so only the gate check judges it.
module fpc_gate_test_mode;
  initial begin
    if ($test$plusargs("gate_check_test_mode")) force pershore_fpc.test_mode = 1'b1;
  end
endmodule

bind pershore_fpc fpc_gate_test_mode u_gate_test_mode ();

// POOL GATES
// The entry gates hang from the pool gate, so their check counts pool edges against the free clock.
bind fpc_beat_pool fpc_gate_check #(
  .GATES(22),
  .GROUP("pool_entry"),
  .WIDTH(128),
  .WATCH(1'b1)
) u_pool_entry_check (
  .free_clk  (clk),
  .lane_clk  (pool_clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      ({g_entry[21].entry_write, g_entry[20].entry_write, g_entry[19].entry_write,
               g_entry[18].entry_write, g_entry[17].entry_write, g_entry[16].entry_write,
               g_entry[15].entry_write, g_entry[14].entry_write, g_entry[13].entry_write,
               g_entry[12].entry_write, g_entry[11].entry_write, g_entry[10].entry_write,
               g_entry[9].entry_write, g_entry[8].entry_write, g_entry[7].entry_write,
               g_entry[6].entry_write, g_entry[5].entry_write, g_entry[4].entry_write,
               g_entry[3].entry_write, g_entry[2].entry_write, g_entry[1].entry_write,
               g_entry[0].entry_write}),
  .own_load  ({g_entry[21].entry_write, g_entry[20].entry_write, g_entry[19].entry_write,
               g_entry[18].entry_write, g_entry[17].entry_write, g_entry[16].entry_write,
               g_entry[15].entry_write, g_entry[14].entry_write, g_entry[13].entry_write,
               g_entry[12].entry_write, g_entry[11].entry_write, g_entry[10].entry_write,
               g_entry[9].entry_write, g_entry[8].entry_write, g_entry[7].entry_write,
               g_entry[6].entry_write, g_entry[5].entry_write, g_entry[4].entry_write,
               g_entry[3].entry_write, g_entry[2].entry_write, g_entry[1].entry_write,
               g_entry[0].entry_write}),
  .gated_clk ({g_entry[21].entry_clk, g_entry[20].entry_clk, g_entry[19].entry_clk,
               g_entry[18].entry_clk, g_entry[17].entry_clk, g_entry[16].entry_clk,
               g_entry[15].entry_clk, g_entry[14].entry_clk, g_entry[13].entry_clk,
               g_entry[12].entry_clk, g_entry[11].entry_clk, g_entry[10].entry_clk,
               g_entry[9].entry_clk, g_entry[8].entry_clk, g_entry[7].entry_clk,
               g_entry[6].entry_clk, g_entry[5].entry_clk, g_entry[4].entry_clk,
               g_entry[3].entry_clk, g_entry[2].entry_clk, g_entry[1].entry_clk,
               g_entry[0].entry_clk}),
  .value     ({g_entry[21].beat, g_entry[20].beat, g_entry[19].beat, g_entry[18].beat,
               g_entry[17].beat, g_entry[16].beat, g_entry[15].beat, g_entry[14].beat,
               g_entry[13].beat, g_entry[12].beat, g_entry[11].beat, g_entry[10].beat,
               g_entry[9].beat, g_entry[8].beat, g_entry[7].beat, g_entry[6].beat, g_entry[5].beat,
               g_entry[4].beat, g_entry[3].beat, g_entry[2].beat, g_entry[1].beat, g_entry[0].beat})
);

// LANE GATES
// The fine gates hang from the lane clock, so each check counts lane edges against the free clock
// of the lane. Each load vector is release 1.1's write condition of the group, one bit an index,
// which is also the register's own load enable.
bind fpc_lane fpc_gate_check #(
  .GATES(16),
  .GROUP("row_top_word"),
  .WIDTH(32),
  .WATCH(1'b1)
) u_row_top_word_check (
  .free_clk  (clk),
  .lane_clk  (lane_clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (16'(u_predictor.sum_valid) << u_predictor.sum_x),
  .own_load  (16'(u_predictor.sum_valid) << u_predictor.sum_x),
  .gated_clk ({u_predictor.g_row_top[15].word_clk, u_predictor.g_row_top[14].word_clk,
               u_predictor.g_row_top[13].word_clk, u_predictor.g_row_top[12].word_clk,
               u_predictor.g_row_top[11].word_clk, u_predictor.g_row_top[10].word_clk,
               u_predictor.g_row_top[9].word_clk, u_predictor.g_row_top[8].word_clk,
               u_predictor.g_row_top[7].word_clk, u_predictor.g_row_top[6].word_clk,
               u_predictor.g_row_top[5].word_clk, u_predictor.g_row_top[4].word_clk,
               u_predictor.g_row_top[3].word_clk, u_predictor.g_row_top[2].word_clk,
               u_predictor.g_row_top[1].word_clk, u_predictor.g_row_top[0].word_clk}),
  .value     ({u_predictor.g_row_top[15].word, u_predictor.g_row_top[14].word,
               u_predictor.g_row_top[13].word, u_predictor.g_row_top[12].word,
               u_predictor.g_row_top[11].word, u_predictor.g_row_top[10].word, u_predictor.g_row_top[9].word,
               u_predictor.g_row_top[8].word, u_predictor.g_row_top[7].word, u_predictor.g_row_top[6].word,
               u_predictor.g_row_top[5].word, u_predictor.g_row_top[4].word, u_predictor.g_row_top[3].word,
               u_predictor.g_row_top[2].word, u_predictor.g_row_top[1].word, u_predictor.g_row_top[0].word})
);

bind fpc_lane fpc_gate_check #(
  .GATES(16),
  .GROUP("row_current_word"),
  .WIDTH(32),
  .WATCH(1'b1)
) u_row_current_word_check (
  .free_clk  (clk),
  .lane_clk  (lane_clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (16'(u_predictor.recon_valid) << u_predictor.delay_x[6]),
  .own_load  (16'(u_predictor.recon_valid) << u_predictor.delay_x[6]),
  .gated_clk ({u_predictor.g_row_current[15].word_clk, u_predictor.g_row_current[14].word_clk,
               u_predictor.g_row_current[13].word_clk, u_predictor.g_row_current[12].word_clk,
               u_predictor.g_row_current[11].word_clk, u_predictor.g_row_current[10].word_clk,
               u_predictor.g_row_current[9].word_clk, u_predictor.g_row_current[8].word_clk,
               u_predictor.g_row_current[7].word_clk, u_predictor.g_row_current[6].word_clk,
               u_predictor.g_row_current[5].word_clk, u_predictor.g_row_current[4].word_clk,
               u_predictor.g_row_current[3].word_clk, u_predictor.g_row_current[2].word_clk,
               u_predictor.g_row_current[1].word_clk, u_predictor.g_row_current[0].word_clk}),
  .value     ({u_predictor.g_row_current[15].word, u_predictor.g_row_current[14].word,
               u_predictor.g_row_current[13].word, u_predictor.g_row_current[12].word,
               u_predictor.g_row_current[11].word, u_predictor.g_row_current[10].word,
               u_predictor.g_row_current[9].word, u_predictor.g_row_current[8].word,
               u_predictor.g_row_current[7].word, u_predictor.g_row_current[6].word,
               u_predictor.g_row_current[5].word, u_predictor.g_row_current[4].word,
               u_predictor.g_row_current[3].word, u_predictor.g_row_current[2].word,
               u_predictor.g_row_current[1].word, u_predictor.g_row_current[0].word})
);

// A packer entry loads at the write pointer, and also one entry on when the second entry is free.
bind fpc_lane fpc_gate_check #(
  .GATES(8),
  .GROUP("packer_entry"),
  .WIDTH(129),
  .WATCH(1'b1)
) u_packer_entry_check (
  .free_clk  (clk),
  .lane_clk  (lane_clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (u_packer.write_slot | ({8{u_packer.second_free}} & {u_packer.write_slot[6:0], u_packer.write_slot[7]})),
  .own_load  (u_packer.write_slot | ({8{u_packer.second_free}} & {u_packer.write_slot[6:0], u_packer.write_slot[7]})),
  .gated_clk ({u_packer.g_entry[7].entry_clk, u_packer.g_entry[6].entry_clk, u_packer.g_entry[5].entry_clk,
               u_packer.g_entry[4].entry_clk, u_packer.g_entry[3].entry_clk, u_packer.g_entry[2].entry_clk,
               u_packer.g_entry[1].entry_clk, u_packer.g_entry[0].entry_clk}),
  .value     ({u_packer.g_entry[7].entry_last, u_packer.g_entry[7].entry_data,
               u_packer.g_entry[6].entry_last, u_packer.g_entry[6].entry_data,
               u_packer.g_entry[5].entry_last, u_packer.g_entry[5].entry_data,
               u_packer.g_entry[4].entry_last, u_packer.g_entry[4].entry_data,
               u_packer.g_entry[3].entry_last, u_packer.g_entry[3].entry_data,
               u_packer.g_entry[2].entry_last, u_packer.g_entry[2].entry_data,
               u_packer.g_entry[1].entry_last, u_packer.g_entry[1].entry_data,
               u_packer.g_entry[0].entry_last, u_packer.g_entry[0].entry_data})
);


// PORT GATES
// Each port register loads only when it takes a value that is read later: the head a beat from
// the skid or the pins, the skid a beat taken behind a blocked head, the spare a fetched word that
// must wait, and the output register a word, the clear after a word leaves, and the core reset.
// Their own load enables are release 1.1's, which are wider.
bind fpc_axis_in fpc_gate_check #(
  .GATES(1),
  .GROUP("head_data"),
  .WIDTH(130),
  .WATCH(1'b1)
) u_head_check (
  .free_clk  (clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (head_free && (skid_valid || s_axis_tvalid && s_axis_tready)),
  .own_load  (head_free),
  .gated_clk (head_clk),
  .value     ({head_dest, head_data})
);

bind fpc_axis_in fpc_gate_check #(
  .GATES(1),
  .GROUP("skid_data"),
  .WIDTH(130),
  .WATCH(1'b1)
) u_skid_check (
  .free_clk  (clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (!skid_valid && !head_free && s_axis_tvalid && s_axis_tready),
  .own_load  (!skid_valid),
  .gated_clk (skid_clk),
  .value     ({skid_dest, skid_data})
);

bind fpc_axis_out fpc_gate_check #(
  .GATES(1),
  .GROUP("out_data"),
  .WIDTH(131),
  .WATCH(1'b1)
) u_out_check (
  .free_clk  (clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (rst || rst_next || (!m_axis_tvalid || m_axis_tready) && (spare_valid || |word_valid || m_axis_tvalid)),
  .own_load  (rst || rst_next || !m_axis_tvalid || m_axis_tready),
  .gated_clk (out_clk),
  .value     ({m_axis_tlast, m_axis_tdest, m_axis_tdata})
);

bind fpc_axis_out fpc_gate_check #(
  .GATES(1),
  .GROUP("spare_data"),
  .WIDTH(131),
  .WATCH(1'b1)
) u_spare_check (
  .free_clk  (clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (|word_valid && !spare_valid && m_axis_tvalid && !m_axis_tready),
  .own_load  (|word_valid && !spare_valid),
  .gated_clk (spare_clk),
  .value     ({spare_last, spare_dest, spare_data})
);
