`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10ns;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // DUT
  pershore_fpc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (128'd0),
    .s_axis_tdest  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tdest  (),
    .m_axis_tlast  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // One Galois LFSR a chain, each from its own seed, so that no two chains carry the same bits.
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][SHIFT_CYCLES + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  // SHIFT
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D872B41 ^ (32'h9E3779B9 * (chain + 1));
      sent[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
      first_mismatch[chain] = -1;
    end

    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LENGTH[chain] > 0 && cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("FLUSH chain %0d skipped 0 mismatches 0", chain);
      end else if (mismatches[chain] > 0) begin
        $display("FLUSH chain %0d compared %0d mismatches %0d first %0d", chain, compared[chain],
                 mismatches[chain], first_mismatch[chain]);
      end else begin
        $display("FLUSH chain %0d compared %0d mismatches 0", chain, compared[chain]);
      end
    end
    $finish;
  end

endmodule
