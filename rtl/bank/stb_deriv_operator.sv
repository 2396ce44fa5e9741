// Fixed-coefficient staggered difference: shr(73728 (c - b) - 2731 (d - a), 8).
module stb_deriv_operator (
  input  logic signed [20:0] near_difference,   // c - b
  input  logic signed [20:0] far_difference,    // d - a
  output logic signed [29:0] derivative
);

  // ROWS
  // 73728 = 2^16 + 2^13 and 2731 = 2^11 + 2^9 + 2^7 + 2^5 + 2^3 + 2^1 + 2^0.
  // Every row is an unsigned 21-bit field with its sign bit inverted. The
  // rounding constant 128, the -2^(20+k) of each sign inversion and the +2^k
  // of each negated row add up to BIAS, whose set bits all fall where some
  // row has a zero, so the tree needs no constant row.
  localparam logic [37:0] BIAS = 38'h2D55500B2B;

  logic [20:0] near_field;
  logic [20:0] far_field;
  logic [37:0] row [9];

  assign near_field = {~near_difference[20], near_difference[19:0]};
  assign far_field = {far_difference[20], ~far_difference[19:0]};

  assign row[0] = {BIAS[37], near_field, BIAS[15:0]};
  assign row[1] = {1'b0, BIAS[36:34], near_field, 13'b0};
  assign row[2] = {4'b0, BIAS[33:32], far_field, 11'b0};
  assign row[3] = {6'b0, BIAS[31:30], far_field, 9'b0};
  assign row[4] = {8'b0, BIAS[29:28], far_field, 7'b0};
  assign row[5] = {10'b0, BIAS[27:26], far_field, 5'b0};
  assign row[6] = {12'b0, BIAS[25:24], far_field, 3'b0};
  assign row[7] = {14'b0, BIAS[23:22], far_field, 1'b0};
  // BIAS[21:20] = 01 is added to the last row: far_field + 2^20.
  assign row[8] = {16'b0, far_difference[20], ~far_difference[20], ~far_difference[19:0]};

  // CARRY-SAVE TREE
  // Nine rows to two in four levels of 3:2 compressors.
  logic [37:0] level1 [6];
  logic [37:0] level2 [4];
  logic [37:0] level3 [3];
  logic [37:0] tree_sum;
  logic [37:0] tree_carry;

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign level1[2*k] = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
    assign level1[2*k+1] = {(row[3*k][36:0] & row[3*k+1][36:0]) | (row[3*k][36:0] & row[3*k+2][36:0]) | (row[3*k+1][36:0] & row[3*k+2][36:0]), 1'b0};
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
    assign level2[2*k+1] = {(level1[3*k][36:0] & level1[3*k+1][36:0]) | (level1[3*k][36:0] & level1[3*k+2][36:0]) | (level1[3*k+1][36:0] & level1[3*k+2][36:0]), 1'b0};
  end

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = {(level2[0][36:0] & level2[1][36:0]) | (level2[0][36:0] & level2[2][36:0]) | (level2[1][36:0] & level2[2][36:0]), 1'b0};
  assign level3[2] = level2[3];

  assign tree_sum = level3[0] ^ level3[1] ^ level3[2];
  assign tree_carry = {(level3[0][36:0] & level3[1][36:0]) | (level3[0][36:0] & level3[2][36:0]) | (level3[1][36:0] & level3[2][36:0]), 1'b0};

  // FINAL ADDER
  // Only bits 37:8 are kept, so the low byte contributes its carry alone.
  logic [8:0] low_total;

  stb_prefix_adder #(.WIDTH(9)) u_low (
    .a({1'b0, tree_sum[7:0]}),
    .b({1'b0, tree_carry[7:0]}),
    .carry_in(1'b0),
    .sum(low_total)
  );

  stb_prefix_adder #(.WIDTH(30)) u_high (
    .a(tree_sum[37:8]),
    .b(tree_carry[37:8]),
    .carry_in(low_total[8]),
    .sum(derivative)
  );

endmodule
