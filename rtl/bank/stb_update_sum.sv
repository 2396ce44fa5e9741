// Three-term sum with round bits, saturated to 20 bits.
module stb_update_sum #(
  parameter bit THIRD_ROUND = 1'b1   // round_c is used
) (
  input  logic signed [21:0] term_a,
  input  logic signed [21:0] term_b,
  input  logic signed [21:0] term_c,
  input  logic               round_a,
  input  logic               round_b,
  input  logic               round_c,
  output logic signed [19:0] total,
  output logic               saturated
);

  // CARRY-SAVE
  // Round bits fill the free low bit of a carry row and the adder's carry-in.
  logic [23:0] extended_a;
  logic [23:0] extended_b;
  logic [23:0] extended_c;
  logic [23:0] first_sum;
  logic [23:0] first_carry;
  logic [23:0] second_sum;
  logic [23:0] second_carry;

  assign extended_a = {{2{term_a[21]}}, term_a};
  assign extended_b = {{2{term_b[21]}}, term_b};
  assign extended_c = {{2{term_c[21]}}, term_c};

  assign first_sum = extended_a ^ extended_b ^ extended_c;
  assign first_carry = {(extended_a[22:0] & extended_b[22:0]) | (extended_a[22:0] & extended_c[22:0]) | (extended_b[22:0] & extended_c[22:0]), round_a};

  // FINAL ADDER
  // A third round bit needs one more row of half adders to free a slot.
  logic [23:0] full;

  if (THIRD_ROUND) begin : g_three
    assign second_sum = first_sum ^ first_carry;
    assign second_carry = {first_sum[22:0] & first_carry[22:0], round_b};

    stb_prefix_adder #(.WIDTH(24)) u_adder (
      .a(second_sum),
      .b(second_carry),
      .carry_in(round_c),
      .sum(full)
    );
  end else begin : g_two
    assign second_sum = first_sum;
    assign second_carry = first_carry;

    stb_prefix_adder #(.WIDTH(24)) u_adder (
      .a(second_sum),
      .b(second_carry),
      .carry_in(round_b),
      .sum(full)
    );
  end

  // SATURATION
  assign saturated = (full[23:19] != 5'b00000) && (full[23:19] != 5'b11111);

  always_comb begin
    if (!saturated) begin
      total = full[19:0];
    end else if (full[23]) begin
      total = -20'sh80000;
    end else begin
      total = 20'sh7FFFF;
    end
  end

endmodule
