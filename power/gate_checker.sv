// Checks that each register gate pulses exactly in the cycles its registers load.
module fpc_gate_check #(
  parameter int    GATES = 1,
  parameter string GROUP = "gates",
  parameter int    WIDTH = 1,
  parameter bit    WATCH = 1'b0     // compare the registers' values as well
) (
  input logic                   free_clk,
  input logic                   lane_clk,
  input logic                   rst,
  input logic                   test_mode,
  input logic [GATES-1:0]       load,       // cycles in which each register group must load
  input logic [GATES-1:0]       own_load,   // each group's own load enable under its gate
  input logic [GATES-1:0]       gated_clk,
  input logic [GATES*WIDTH-1:0] value
);

  localparam int SHOWN_ERRORS = 10;

  int   cycle_edges [GATES];
  int   lane_edges;
  int   opened [GATES];
  int   errors;
  int   cycles;
  int   test_cycles;
  bit   reset_seen;
  bit   armed;
  bit   load_before [GATES];
  bit   own_load_before [GATES];
  bit   test_before;
  bit   partial;                    // a short run need not open every gate
  logic [WIDTH-1:0] value_before [GATES];
  string where;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      cycle_edges[gate] = 0;
      opened[gate] = 0;
    end
    lane_edges = 0;
    errors = 0;
    cycles = 0;
    test_cycles = 0;
    partial = $test$plusargs("gate_check_partial");
    where = $sformatf("%m");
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
      own_load_before[gate] = own_load[gate] !== 1'b0;
    end
    test_before = test_mode !== 1'b0;
  end

  task automatic report(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("gated clock %s in %s: %s", GROUP, where, message);
  endtask

  // CHECK
  // A cycle runs from one falling edge of the free clock to the next, so it holds exactly one
  // rising edge. Checking starts after the first reset, before which the enables are unknown.
  // Test mode opens every gate on every edge of its clock. A watched register may change only in a
  // cycle in which its gate pulsed, and in test mode only under its own load enable.
  always @(negedge free_clk) begin
    if (armed) begin
      if (test_before) begin
        test_cycles++;
      end else begin
        cycles++;
      end
      for (int gate = 0; gate < GATES; gate++) begin
        int expected;
        expected = (lane_edges == 1 && (test_before || load_before[gate])) ? 1 : 0;
        if (cycle_edges[gate] != expected) begin
          report($sformatf("[%0d] %0d edges where %0d expected (lane edges %0d, load %0b, test mode %0b)",
                           gate, cycle_edges[gate], expected, lane_edges, load_before[gate], test_before));
        end
        if (WATCH && value[gate*WIDTH +: WIDTH] !== value_before[gate]) begin
          if (cycle_edges[gate] == 0) begin
            report($sformatf("[%0d] register changed with its gate shut (load %0b)", gate, load_before[gate]));
          end else if (test_before && !own_load_before[gate]) begin
            report($sformatf("[%0d] register changed in test mode with its own load enable low", gate));
          end
        end
        if (cycle_edges[gate] > 0 && !test_before) opened[gate]++;
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      cycle_edges[gate] = 0;
      value_before[gate] = value[gate*WIDTH +: WIDTH];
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
    passed = errors == 0 && cycles + test_cycles > 0 && (partial || shut == 0);
    $display("GATE CHECK %s %s in %m: %0d cycles, %0d in test mode, %0d errors, %0d gates never opened, %s%s",
             passed ? "PASS" : "FAIL", GROUP, cycles, test_cycles, errors, shut, "edges per gate:", counts);
    if (shut > 0 && !partial) $error("%0d gates of %s in %m never opened", shut, GROUP);
    if (cycles + test_cycles == 0) $error("no cycle of %s in %m was checked", GROUP);
  end

endmodule
