// Binds the gate check into the first low-power RTL's FIFO, predictor and packer.

// BINDINGS
// Each load vector is release 1.1's write condition of the group, one bit an index.
bind fpc_lane_fifo fpc_gate_check #(
  .GATES(12),
  .GROUP("fifo_entry")
) u_gate_check (
  .free_clk  (free_clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (12'(push) << write_index),
  .gated_clk ({g_entry[11].entry_clk, g_entry[10].entry_clk, g_entry[9].entry_clk, g_entry[8].entry_clk,
               g_entry[7].entry_clk, g_entry[6].entry_clk, g_entry[5].entry_clk, g_entry[4].entry_clk,
               g_entry[3].entry_clk, g_entry[2].entry_clk, g_entry[1].entry_clk, g_entry[0].entry_clk})
);

bind fpc_predictor fpc_gate_check #(
  .GATES(16),
  .GROUP("row_top_word")
) u_row_top_check (
  .free_clk  (free_clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (16'(sum_valid) << sum_x),
  .gated_clk ({g_row_top[15].word_clk, g_row_top[14].word_clk, g_row_top[13].word_clk, g_row_top[12].word_clk,
               g_row_top[11].word_clk, g_row_top[10].word_clk, g_row_top[9].word_clk, g_row_top[8].word_clk,
               g_row_top[7].word_clk, g_row_top[6].word_clk, g_row_top[5].word_clk, g_row_top[4].word_clk,
               g_row_top[3].word_clk, g_row_top[2].word_clk, g_row_top[1].word_clk, g_row_top[0].word_clk})
);

bind fpc_predictor fpc_gate_check #(
  .GATES(16),
  .GROUP("row_current_word")
) u_row_current_check (
  .free_clk  (free_clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (16'(recon_valid) << delay_x[6]),
  .gated_clk ({g_row_current[15].word_clk, g_row_current[14].word_clk, g_row_current[13].word_clk,
               g_row_current[12].word_clk, g_row_current[11].word_clk, g_row_current[10].word_clk,
               g_row_current[9].word_clk, g_row_current[8].word_clk, g_row_current[7].word_clk,
               g_row_current[6].word_clk, g_row_current[5].word_clk, g_row_current[4].word_clk,
               g_row_current[3].word_clk, g_row_current[2].word_clk, g_row_current[1].word_clk,
               g_row_current[0].word_clk})
);

// A packer entry loads at the write pointer, and also one entry on when the second entry is free.
bind fpc_packer fpc_gate_check #(
  .GATES(8),
  .GROUP("packer_entry")
) u_gate_check (
  .free_clk  (free_clk),
  .lane_clk  (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .load      (write_slot | ({8{second_free}} & {write_slot[6:0], write_slot[7]})),
  .gated_clk ({g_entry[7].entry_clk, g_entry[6].entry_clk, g_entry[5].entry_clk, g_entry[4].entry_clk,
               g_entry[3].entry_clk, g_entry[2].entry_clk, g_entry[1].entry_clk, g_entry[0].entry_clk})
);
