// Shift register of samples, one stage per edge of its gated clock.
module stb_bank_delay #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [DEPTH-1:0][WIDTH-1:0] stages    // stage 0 holds the newest sample
);

  always_ff @(posedge clk) begin
    stages[0] <= in_data;
    for (int stage = 1; stage < DEPTH; stage++) begin
      stages[stage] <= stages[stage - 1];
    end
  end

endmodule
