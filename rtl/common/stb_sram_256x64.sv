// Single-port 256 x 64 SRAM whose read data is held until the next read.
module stb_sram_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic run,
  input  logic read,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // MACRO
  logic chip_enable;
  logic [63:0] macro_data;

  assign chip_enable = (read | write) & ~test_mode;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // READ CAPTURE
  // The macro output is not held after the cycle that follows a read, and the
  // reader may be stopped in that cycle, so the word is caught here.
  logic read_last;
  logic hold_clk;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read & ~test_mode;
    end
  end

  stb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= macro_data;
  end

  assign read_data = read_last ? macro_data : held_data;

  // ACCESS RULES
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;

  one_access : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !(read && write)
  );

  access_in_run : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !(read || write) || run
  );
`endif

endmodule
