// Rounding shift shr(value, amount - 16) saturated to 22 bits.
module stb_align_shift #(
  parameter int IN_BITS = 30
) (
  input  logic signed [IN_BITS-1:0] value,
  input  logic [5:0]                amount,      // clamped shift plus 16, 0 to 56
  output logic signed [21:0]        base,        // result less its round bit
  output logic                      round_up,    // add one to base
  output logic                      saturated
);

  // SHIFT
  // scaled = floor(value * 2^(1 - shift)) keeps one bit below the result,
  // and the result is floor(scaled / 2) plus that bit (round half up). The
  // round bit is left for the adder downstream, which takes it as a carry.
  localparam int WIDE = IN_BITS + 17;

  logic signed [WIDE-1:0] wide;
  logic signed [WIDE-1:0] shifted;
  logic [23:0] scaled;

  assign wide = {value, 17'b0};
  assign shifted = wide >>> amount;
  assign scaled = shifted[23:0];

  // RANGE
  // scaled fits in 24 bits exactly when value fits in amount + 7 bits, that
  // is when bits amount + 6 and up all equal the sign.
  logic [IN_BITS-2:0] above;
  logic [IN_BITS-2:0] differs;
  logic oversized;

  for (genvar j = 0; j < IN_BITS - 1; j++) begin : g_above
    assign above[j] = (7'(amount) + 7'd6) <= 7'(j);
  end

  assign differs = value[IN_BITS-2:0] ^ {(IN_BITS-1){value[IN_BITS-1]}};
  assign oversized = |(above & differs);

  // SATURATION
  // A half of -2^21 - 1 with the round bit set rounds to exactly -2^21. It
  // takes the minimum without its round bit, but is in range and not flagged.
  logic [22:0] half;
  logic low_ones;
  logic over;
  logic below;                 // half under -2^21
  logic under;                 // rounded result under -2^21
  logic to_max;
  logic to_min;

  assign half = scaled[23:1];
  assign low_ones = &half[20:0];
  assign over = (half[22:21] == 2'b01) || ((half[22:21] == 2'b00) && low_ones && scaled[0]);
  assign below = half[22:21] == 2'b10;
  assign under = below && !(low_ones && scaled[0]);
  assign to_max = oversized ? ~value[IN_BITS-1] : over;
  assign to_min = oversized ? value[IN_BITS-1] : below;
  assign saturated = oversized | over | under;

  always_comb begin
    if (to_max) begin
      base = 22'sh1FFFFF;
    end else if (to_min) begin
      base = -22'sh200000;
    end else begin
      base = half[21:0];
    end
  end

  assign round_up = scaled[0] & ~(to_max | to_min);

endmodule
