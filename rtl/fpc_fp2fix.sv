// FP32 to fixed point with an LSB of one sixteenth of the bound, rounded to nearest even.
module fpc_fp2fix (
  input  logic        clk,
  input  logic [7:0]  bound,     // exponent k of the bound 2^k, two's complement
  input  logic [31:0] value,
  output logic        special,   // NaN, infinity or beyond +-(2^31 - 1), three cycles after value
  output logic [31:0] fixed
);

  // DECODE
  // The magnitude is m x 2^d with d = E - 146 - k. It is taken as (m << 7) >> (7 - d), so one
  // right shift covers every case. A shift below zero means d >= 8, which puts a normal value at
  // 2^31 or above, and a shift of 32 or more leaves only zero with a zero round bit.
  logic [7:0]        exponent;
  logic [23:0]       mantissa;
  logic [7:0]        exponent_used;
  logic signed [9:0] shift;

  assign exponent = value[30:23];
  assign mantissa = {exponent != 8'd0, value[22:0]};
  assign exponent_used = (exponent == 8'd0) ? 8'd1 : exponent;
  assign shift = 10'sd153 + 10'(signed'(bound)) - 10'(exponent_used);

  logic        shift_sign;
  logic        shift_special;
  logic [23:0] shift_mantissa;
  logic [5:0]  shift_amount;

  always_ff @(posedge clk) begin
    shift_sign <= value[31];
    shift_special <= exponent == 8'hff || shift < 0;
    shift_mantissa <= mantissa;
    shift_amount <= (shift > 10'sd32) ? 6'd32 : shift[5:0];
  end

  // SHIFT
  logic [62:0] shifted;

  assign shifted = {shift_mantissa, 39'd0} >> shift_amount;

  logic        round_sign;
  logic        round_special;
  logic [30:0] round_integer;
  logic        round_guard;
  logic        round_sticky;

  always_ff @(posedge clk) begin
    round_sign <= shift_sign;
    round_special <= shift_special;
    round_integer <= shifted[62:32];
    round_guard <= shifted[31];
    round_sticky <= shifted[30:0] != 31'd0;
  end

  // ROUND AND SIGN
  // The negation shares the rounding adder: -(i + c) = ~i + (1 - c).
  logic increment;

  assign increment = round_guard && (round_sticky || round_integer[0]);

  always_ff @(posedge clk) begin
    special <= round_special;
    fixed <= ({1'b0, round_integer} ^ {32{round_sign}}) + 32'(round_sign ^ increment);
  end

endmodule
