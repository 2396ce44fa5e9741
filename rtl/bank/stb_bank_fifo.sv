// First-in first-out store with one clock gate per entry.
module stb_bank_fifo #(
  parameter int WIDTH = 60,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    stb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // READ SELECT
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ({WIDTH{read_pointer == POINTER_BITS'(entry)}} & entries[entry]);
    end
  end

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));

  // OVERFLOW AND UNDERFLOW
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;

  no_underflow : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !(pop && !clear) || !empty
  );

  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !(push && !pop && !clear) || !full
  );
`endif

endmodule
