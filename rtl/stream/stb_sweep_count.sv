// Position of a slot or beat inside a run: item, lead sweeps, plane and tile.
module stb_sweep_count
  import stb_pkg::*;
#(
  parameter int ITEM_BITS = 8     // items per sweep as a power of two
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [DEPTH_BITS-1:0] last_plane,   // TILE_DEPTH - 1
  input  logic [DEPTH_BITS-1:0] last_tile,    // TILE_COUNT - 1
  input  logic                  advance,      // the current item is taken
  output logic [ITEM_BITS-1:0]  item,
  output logic                  at_start,     // the current item is the first of a run
  output logic                  lead,         // in one of the two sweeps before plane 0
  output logic                  tail,         // in one of the last two planes of the run
  output logic                  sweep_end,    // the current item ends its sweep
  output logic                  run_end,      // the current item ends the run
  output logic                  next_run_end  // the item after the current one ends the run
);

  // POSITION
  logic [1:0]            lead_count;
  logic [DEPTH_BITS-1:0] plane;
  logic [DEPTH_BITS-1:0] tile;

  logic last_plane_now;
  logic last_tile_now;

  assign lead = ~lead_count[1];
  assign last_plane_now = plane == last_plane;
  assign last_tile_now = tile == last_tile;
  assign tail = ~lead & last_tile_now & (last_plane_now | plane + 1'b1 == last_plane);
  assign sweep_end = &item;
  assign run_end = sweep_end & ~lead & last_tile_now & last_plane_now;
  assign next_run_end = (item == {{(ITEM_BITS - 1){1'b1}}, 1'b0}) & ~lead & last_tile_now & last_plane_now;
  assign at_start = item == '0 && lead_count == 2'd0;

  // Two gates keep the late advance and the sweep end off the next-state
  // logic: the item steps with every advance, the rest once per sweep.
  logic item_clk;
  logic sweep_clk;

  stb_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  stb_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((advance & sweep_end) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge item_clk) begin
    if (!rst_n) begin
      item <= '0;
    end else begin
      item <= item + 1'b1;
    end
  end

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      lead_count <= '0;
      plane <= '0;
      tile <= '0;
    end else if (!lead && last_tile_now && last_plane_now) begin
      lead_count <= '0;
      plane <= '0;
      tile <= '0;
    end else if (lead) begin
      lead_count <= lead_count + 2'd1;
    end else if (last_plane_now) begin
      plane <= '0;
      tile <= tile + 1'b1;
    end else begin
      plane <= plane + 1'b1;
    end
  end

endmodule
