// Ring of plane macros, each taking at most one request per cycle.
module stb_bank_ring #(
  parameter int PLANES = 5,
  parameter int WIDTH = 128        // 64 or 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic run,
  input  logic [PLANES-1:0] read_lead,
  input  logic [PLANES-1:0] read_update,
  input  logic [PLANES-1:0] write,
  input  logic [7:0] lead_address,
  input  logic [7:0] update_address,
  input  logic [7:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  output logic [PLANES-1:0][WIDTH-1:0] read_data
);

  for (genvar macro = 0; macro < PLANES; macro++) begin : g_macro
    logic read;
    logic [7:0] address;

    assign read = read_lead[macro] | read_update[macro];
    assign address = write[macro] ? write_address : (read_lead[macro] ? lead_address : update_address);

    if (WIDTH == 64) begin : g_narrow
      stb_sram_256x64 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .run        (run),
        .read       (read),
        .write      (write[macro]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[macro])
      );
    end else begin : g_wide
      stb_sram_256x128 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .run        (run),
        .read       (read),
        .write      (write[macro]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[macro])
      );
    end

`ifndef SYNTHESIS
    // Checks wait for a first reset, since a simulation may start from
    // random register contents.
    logic checked = 1'b0;
    always @(posedge clk) if (!rst_n) checked <= 1'b1;

    two_reads : assert property (
      @(posedge clk) disable iff (!rst_n || !checked)
      !(read_lead[macro] && read_update[macro])
    );
`endif
  end

endmodule
