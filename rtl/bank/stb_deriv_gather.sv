// Collects the nine derivatives of each job set from fewer than nine operators.
module stb_deriv_gather #(
  parameter int OPS = 5
) (
  input  logic              clk,
  input  logic              clk_run,
  input  logic              rst_n,
  input  logic              run,
  input  logic              scan_en,
  input  logic [OPS*30-1:0] derivatives,
  input  logic [3:0]        first,           // job index of lane 0
  input  logic [3:0]        count,           // lanes holding a job
  input  logic              phase,           // phase of the set of job first
  output logic              complete,        // a whole set is in gathered
  output logic              complete_phase,
  output logic [9*30-1:0]   gathered
);

  // COLUMNS
  // Column j holds the latest job j. When job 8 arrives, the closing set is
  // copied out in the same edge: columns from first up take this cycle's
  // results, the lower ones still hold the set's earlier results, which the
  // next set overwrites only at this edge.
  logic closing;
  logic [9*30-1:0] closed;

  assign closing = (5'(first) + 5'(count)) >= 5'd9;

  for (genvar c = 0; c < 9; c++) begin : g_column
    logic [3:0] lane;
    logic write;
    logic clk_column;
    logic [29:0] data;
    logic [29:0] held;

    assign lane = (4'(c) >= first) ? 4'(c) - first : 4'(c + 9) - first;
    assign write = lane < count;

    always_comb begin
      data = derivatives[29:0];
      for (int m = 1; m < OPS; m++) begin
        if (lane == 4'(m)) begin
          data = derivatives[m*30 +: 30];
        end
      end
    end

    stb_clock_gate u_gate (
      .clk(clk),
      .enable(run & write),
      .test_enable(scan_en),
      .gated_clk(clk_column)
    );

    always_ff @(posedge clk_column) begin
      held <= data;
    end

    assign closed[c*30 +: 30] = (4'(c) >= first) ? data : held;
  end

  // CLOSED SET
  logic clk_closed;

  stb_clock_gate u_closed_gate (
    .clk(clk),
    .enable(run & closing),
    .test_enable(scan_en),
    .gated_clk(clk_closed)
  );

  always_ff @(posedge clk_closed) begin
    gathered <= closed;
    complete_phase <= phase;
  end

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= closing;
    end
  end

endmodule
