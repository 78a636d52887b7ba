// Residual quantizer and reconstruction, closing the west-neighbour loop in one cycle.
module fpc_quantizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first_of_row,  // x = 0, so the west neighbour is zero
  input  logic        in_special,
  input  logic [31:0] in_fixed,
  input  logic [34:0] in_prediction,    // every Lorenzo term except the west neighbour
  output logic        out_valid,
  output logic [5:0]  out_symbol,
  output logic [31:0] out_recon
);

  // PREPARE
  // Everything that does not depend on the west neighbour is formed here, one stage ahead of
  // the loop. The bounds are offset so that the loop only needs the sign of one addition each:
  // r + 503 = (d + 504) + ~a and r - 504 = (d - 503) + ~a.
  logic [9:0]  difference_low;
  logic [27:0] fixed_high;

  assign difference_low = in_fixed[9:0] - in_prediction[9:0];
  assign fixed_high = in_fixed[31:4];

  logic        loop_valid;
  logic        loop_special;
  logic [9:0]  loop_difference;
  logic [35:0] loop_above;
  logic [35:0] loop_below;
  logic [27:0] loop_high;
  logic [27:0] loop_high_up;
  logic [27:0] loop_high_down;
  logic [3:0]  loop_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_special <= in_special;
    loop_difference <= difference_low;
    loop_above <= 36'(signed'(in_fixed)) - 36'(signed'(in_prediction)) + 36'sd504;
    loop_below <= 36'(signed'(in_fixed)) - 36'(signed'(in_prediction)) - 36'sd503;
    loop_high <= in_special ? 28'd0 : fixed_high;
    loop_high_up <= fixed_high + 28'd1;
    loop_high_down <= fixed_high - 28'd1;
    loop_low <= in_special ? 4'd0 : in_fixed[3:0];
  end

  // RECURSION
  logic [31:0] west_recon;       // reconstruction of the previous value, loop copy
  logic [35:0] west_inverted;
  logic [9:0]  residual;
  logic signed [35:0] above;
  logic signed [35:0] below;
  logic        in_bound;
  logic        outlier;
  logic        negative;

  assign west_inverted = ~{{4{west_recon[31]}}, west_recon};
  assign residual = loop_difference + west_inverted[9:0] + 10'd1;
  assign above = loop_above + west_inverted;
  assign below = loop_below + west_inverted;
  assign in_bound = above >= 0 && below < 0;
  assign outlier = loop_special || !in_bound;

  // Inside the bound the residual fits ten bits, so bit 9 is its sign.
  assign negative = residual[9];

  // Code
  // Rounding half away from zero is (r + 8) >> 4 for r >= 0 and (r + 7) >> 4 below zero.
  logic [5:0] code;
  logic [5:0] symbol;

  assign code = 6'((residual + 10'd8 - 10'(negative)) >> 4);
  assign symbol = outlier ? 6'd63 : code + 6'd31;

  // Reconstruction
  // R = X - e with e = r - 16q in [-8, 8]. The low nibble of R is (X - r) mod 16, and the upper
  // 28 bits are X's own, one more or one less, chosen by the nibble borrow and by whether r
  // rounded up (e = r[3:0] - 16).
  logic [4:0]  nibble_difference;
  logic        rounded_up;
  logic [27:0] recon_high;
  logic [31:0] recon_next;

  assign nibble_difference = {1'b0, loop_low} - {1'b0, residual[3:0]};
  assign rounded_up = residual[3] && !(residual[2:0] == 3'd0 && negative);

  always_comb begin
    if (rounded_up) begin
      recon_high = nibble_difference[4] ? loop_high : loop_high_up;
    end else begin
      recon_high = nibble_difference[4] ? loop_high_down : loop_high;
    end
  end

  assign recon_next = outlier ? {loop_high, loop_low} : {recon_high, nibble_difference[3:0]};

  // WEST NEIGHBOUR
  // The loop copy is zeroed while the first value of a row waits in the prepare stage, so the
  // row start costs no gate at the head of the loop. The output copy is kept apart so that the
  // loop register drives only the residual adders.
  always_ff @(posedge clk) begin
    if (in_valid && in_first_of_row) begin
      west_recon <= 32'd0;
    end else if (loop_valid) begin
      west_recon <= recon_next;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= loop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_valid) begin
      out_recon <= recon_next;
    end
    out_symbol <= symbol;
  end

endmodule
