// Sklansky parallel-prefix adder on Ling pseudo-carries.
module stb_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The carry-in enters as an extra bit below bit 0 with both operands set to it.
  localparam int BITS = WIDTH + 1;
  localparam int LEVELS = $clog2(BITS);

  logic [BITS-1:0] x;
  logic [BITS-1:0] y;
  logic [BITS-1:0] generate_bit;
  logic [BITS-1:0] transmit;
  logic [BITS-1:0] half_sum;
  logic [LEVELS:0][BITS-1:0] group_generate;
  logic [LEVELS:0][BITS-1:0] group_transmit;
  logic [BITS-1:0] carry;

  // BIT CELLS
  assign x = {a, carry_in};
  assign y = {b, carry_in};
  assign generate_bit = x & y;
  assign transmit = x | y;
  assign half_sum = x ^ y;

  // PREFIX TREE
  // Each node pairs the generate of bit i with the transmit of bit i - 1, so
  // the tree yields the pseudo-carry H_i of the Ling form ('Low-power
  // modified shift-add multiplier design using a parallel prefix adder',
  // section 4.1).
  assign group_generate[0] = generate_bit;
  assign group_transmit[0] = {transmit[BITS-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < BITS; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_node
        localparam int LOWER = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_transmit[level][i] & group_generate[level][LOWER]);
        assign group_transmit[level+1][i] = group_transmit[level][i] & group_transmit[level][LOWER];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_transmit[level+1][i] = group_transmit[level][i];
      end
    end
  end

  // SUM
  // The true carry out of bit i is H_i and t_i.
  assign carry = group_generate[LEVELS] & transmit;
  assign sum = half_sum[BITS-1:1] ^ carry[BITS-2:0];

endmodule
