// Checks that each register gate of the low-power RTL pulses exactly in the cycles its registers load.
module fpc_gate_check #(
  parameter int    GATES = 1,
  parameter string GROUP = "gates"
) (
  input logic             free_clk,
  input logic             lane_clk,
  input logic             rst,
  input logic             test_mode,
  input logic [GATES-1:0] load,       // release 1.1 load enable of each register group
  input logic [GATES-1:0] gated_clk
);

  localparam int SHOWN_ERRORS = 10;

  int  cycle_edges [GATES];
  int  lane_edges;
  int  opened [GATES];
  int  errors;
  int  cycles;
  bit  reset_seen;
  bit  armed;
  bit  load_before [GATES];
  bit  test_before;
  bit  partial;                      // a short run need not open every gate

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      cycle_edges[gate] = 0;
      opened[gate] = 0;
    end
    lane_edges = 0;
    errors = 0;
    cycles = 0;
    partial = $test$plusargs("gate_check_partial");
  end

  // EDGE COUNTS
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gated_clk[gate]) begin
      cycle_edges[gate]++;
    end
  end

  always @(posedge lane_clk) begin
    lane_edges++;
  end

  // LOADS BEFORE THE EDGE
  // Inputs and registers change only after the free clock edge, so the values read here are
  // the ones the gates latched.
  always @(posedge free_clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      load_before[gate] = load[gate] === 1'b1;
    end
    test_before = test_mode !== 1'b0;
  end

  // CHECK
  // A cycle runs from one falling edge of the free clock to the next, so it holds exactly one
  // rising edge. Checking starts after the first reset, before which the enables are unknown.
  always @(negedge free_clk) begin
    if (armed && !test_before) begin
      cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        int expected;
        expected = (lane_edges == 1 && load_before[gate]) ? 1 : 0;
        if (cycle_edges[gate] != expected) begin
          errors++;
          if (errors <= SHOWN_ERRORS) begin
            $error("gated clock %s[%0d] in %m: %0d edges where %0d expected (lane edges %0d, load %0b)",
                   GROUP, gate, cycle_edges[gate], expected, lane_edges, load_before[gate]);
          end
        end
        if (cycle_edges[gate] > 0) opened[gate]++;
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      cycle_edges[gate] = 0;
    end
    lane_edges = 0;
    if (rst === 1'b1) reset_seen = 1'b1;
    if (reset_seen && rst === 1'b0) armed = 1'b1;
  end

  // SUMMARY
  final begin
    string counts;
    int    shut;
    bit    passed;
    counts = "";
    shut = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      counts = $sformatf("%s %0d", counts, opened[gate]);
      if (opened[gate] == 0) shut++;
    end
    passed = errors == 0 && cycles > 0 && (partial || shut == 0);
    $display("GATE CHECK %s %s in %m: %0d cycles, %0d errors, %0d gates never opened, edges per gate:%s",
             passed ? "PASS" : "FAIL", GROUP, cycles, errors, shut, counts);
    if (shut > 0 && !partial) $error("%0d gates of %s in %m never opened", shut, GROUP);
    if (cycles == 0) $error("no cycle of %s in %m was checked", GROUP);
  end

endmodule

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
