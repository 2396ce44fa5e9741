// Signed 20 x 16 multiplier: radix-4 Booth rows, carry-save tree, prefix adder.
module stb_mul_20x16 (
  input  logic               clk,
  input  logic signed [19:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [35:0] product        // one cycle after the operands
);

  // BOOTH ROWS
  // Each row is d * multiplicand with d in -2..2, complemented when negative.
  // Its sign bit is inverted, and CONSTANT takes back 2^20 at every row's
  // shift. The +1 of each complemented row sits in the constant row.
  localparam logic [35:0] CONSTANT = 36'hAAAB00000;

  logic [16:0] digits;
  logic [20:0] magnitude [8];
  logic [20:0] field [8];
  logic [7:0] negative;
  logic [35:0] row [9];

  assign digits = {multiplier, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic one;
    logic two;

    assign one = digits[2*i+1] ^ digits[2*i];
    assign two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
    assign negative[i] = digits[2*i+2];

    always_comb begin
      if (one) begin
        magnitude[i] = {multiplicand[19], multiplicand};
      end else if (two) begin
        magnitude[i] = {multiplicand, 1'b0};
      end else begin
        magnitude[i] = 21'b0;
      end
    end

    assign field[i] = magnitude[i] ^ {~negative[i], {20{negative[i]}}};
    assign row[i] = 36'(field[i]) << (2 * i);
  end

  assign row[8] = CONSTANT | {21'b0, negative[7], 1'b0, negative[6], 1'b0, negative[5], 1'b0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // CARRY-SAVE TREE
  logic [35:0] level1 [6];
  logic [35:0] level2 [4];
  logic [35:0] level3 [3];
  logic [35:0] tree_sum;
  logic [35:0] tree_carry;

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign level1[2*k] = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
    assign level1[2*k+1] = {(row[3*k][34:0] & row[3*k+1][34:0]) | (row[3*k][34:0] & row[3*k+2][34:0]) | (row[3*k+1][34:0] & row[3*k+2][34:0]), 1'b0};
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
    assign level2[2*k+1] = {(level1[3*k][34:0] & level1[3*k+1][34:0]) | (level1[3*k][34:0] & level1[3*k+2][34:0]) | (level1[3*k+1][34:0] & level1[3*k+2][34:0]), 1'b0};
  end

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = {(level2[0][34:0] & level2[1][34:0]) | (level2[0][34:0] & level2[2][34:0]) | (level2[1][34:0] & level2[2][34:0]), 1'b0};
  assign level3[2] = level2[3];

  assign tree_sum = level3[0] ^ level3[1] ^ level3[2];
  assign tree_carry = {(level3[0][34:0] & level3[1][34:0]) | (level3[0][34:0] & level3[2][34:0]) | (level3[1][34:0] & level3[2][34:0]), 1'b0};

  // STAGE REGISTER
  logic [35:0] held_sum;
  logic [35:0] held_carry;

  always_ff @(posedge clk) begin
    held_sum <= tree_sum;
    held_carry <= tree_carry;
  end

  // FINAL ADDER
  stb_prefix_adder #(.WIDTH(36)) u_adder (
    .a(held_sum),
    .b(held_carry),
    .carry_in(1'b0),
    .sum(product)
  );

endmodule
