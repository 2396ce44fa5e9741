// FP32 to 20-bit sample, round half to even and saturate, in three register stages.
module stb_fp32_to_sample (
  input  logic        first_clk,       // stage clocks, gated by the caller
  input  logic        second_clk,
  input  logic        third_clk,
  input  logic [31:0] value,
  input  logic [4:0]  shift_base,      // 150 plus the field exponent, modulo 32
  input  logic [8:0]  limit_exponent,  // 146 plus the field exponent, a shift of 4
  input  logic [9:0]  zero_exponent,   // 125 plus the field exponent, a shift of 25
  output logic [19:0] sample,          // three cycles after value
  output logic        saturated        // with sample: out of range, Inf or NaN
);

  // DECODE
  logic       sign;
  logic [7:0] exponent;
  logic       special;
  logic [7:0] effective_exponent;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign special = &exponent;
  assign effective_exponent = {exponent[7:1], exponent[0] | ~|exponent};

  // RIGHT SHIFT AMOUNT
  // The magnitude is mantissa / 2^shift with shift = 150 + field exponent -
  // exponent. Below a shift of 4 every normal input leaves the 20-bit range,
  // and above 25 it rounds to zero. The range checks compare the exponent
  // with static limits, and the low five bits of the shift need only the
  // low five bits of each operand, so nothing waits for a wide subtraction.
  logic       too_large;
  logic       too_small;
  logic [4:0] shift_low;
  logic       shift_is_4;
  logic       shift_is_5;

  assign too_large = {1'b0, effective_exponent} > limit_exponent;
  assign too_small = $signed({2'b00, effective_exponent}) < $signed(zero_exponent);
  assign shift_low = shift_base - effective_exponent[4:0];
  assign shift_is_4 = {1'b0, effective_exponent} == limit_exponent;
  assign shift_is_5 = {1'b0, effective_exponent} == limit_exponent - 9'd1;

  // OVERFLOW
  // Only a shift of 4 or 5 can leave the range after rounding, so the check
  // reads fixed mantissa bits and does not wait for the shifter.
  logic [23:0] mantissa;
  logic        round_at_4;
  logic        round_at_5;
  logic        overflow;

  assign mantissa = {|exponent, value[22:0]};
  assign round_at_4 = mantissa[3] & (|mantissa[2:0] | mantissa[4]);
  assign round_at_5 = mantissa[4] & (|mantissa[3:0] | mantissa[5]);

  always_comb begin
    if (sign) begin
      overflow = shift_is_4 & (|mantissa[22:4] | round_at_4);
    end else begin
      overflow = shift_is_4 | (shift_is_5 & &mantissa[23:5] & round_at_5);
    end
  end

  // STICKY MASK
  // Mantissa bits below the guard bit, for a shift between 4 and 25.
  logic [23:0] below;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      below[bit_index] = 6'(bit_index) + 6'd2 <= {1'b0, shift_low};
    end
  end

  // FIRST STAGE REGISTER
  logic        sign_q;
  logic [23:0] mantissa_q;
  logic [4:0]  shift_q;
  logic [23:0] below_q;
  logic        force_limit_q;
  logic        force_zero_q;
  logic        flag_q;

  always_ff @(posedge first_clk) begin
    sign_q <= sign;
    mantissa_q <= mantissa;
    shift_q <= shift_low;
    below_q <= below;
    force_limit_q <= (special & ~|value[22:0]) | (~special & (too_large | overflow));
    force_zero_q <= (special & |value[22:0]) | (~special & too_small);
    flag_q <= special | too_large | overflow;
  end

  // SHIFT AND ROUND
  // The guard bit and the lowest quotient bit are the first two mantissa
  // bits above the mask, picked without the shifter.
  logic [19:0] quotient;
  logic [23:0] guard_bit;
  logic [23:0] low_bit;
  logic        guard;
  logic        lowest;
  logic        sticky;
  logic        round_up;

  assign quotient = 20'(mantissa_q >> shift_q);
  assign guard_bit = ~below_q & {below_q[22:0], 1'b1};
  assign low_bit = ~below_q & ~{below_q[22:0], 1'b1} & {below_q[21:0], 2'b11};
  assign guard = |(mantissa_q & guard_bit);
  assign lowest = |(mantissa_q & low_bit);
  assign sticky = |(mantissa_q & below_q);
  assign round_up = guard & (sticky | lowest);

  // SECOND STAGE REGISTER
  // -(q + r) is ~q + ~r, so one incrementer serves both signs.
  logic        sign_r;
  logic [19:0] addend_r;
  logic        carry_r;
  logic        limit_r;
  logic        zero_r;
  logic        flag_r;

  always_ff @(posedge second_clk) begin
    sign_r <= sign_q;
    addend_r <= quotient ^ {20{sign_q}};
    carry_r <= sign_q ^ round_up;
    limit_r <= force_limit_q;
    zero_r <= force_zero_q;
    flag_r <= flag_q;
  end

  // RESULT
  logic [19:0] result;

  always_comb begin
    if (zero_r) begin
      result = '0;
    end else if (limit_r) begin
      result = sign_r ? 20'h80000 : 20'h7FFFF;
    end else begin
      result = addend_r + 20'(carry_r);
    end
  end

  // THIRD STAGE REGISTER
  always_ff @(posedge third_clk) begin
    sample <= result;
    saturated <= flag_r;
  end

endmodule
