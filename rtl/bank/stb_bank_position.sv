// Raster position of one pipeline stage, counted in issued slots from the start of a run.
module stb_bank_position
  import stb_pkg::*;
#(
  parameter int OFFSET = 1,        // issued slots from seq_start to position 0
  parameter int PLANE_SHIFT = 0    // 0 follows the velocity plane of the sweep, -2 its stress plane
) (
  input  logic clk,                // one edge at the end of every issued slot
  input  logic rst_n,
  input  logic start,
  input  logic [DEPTH_BITS-1:0] depth,
  input  logic [DEPTH_BITS-1:0] last_plane,
  output logic valid,
  output logic [2:0] group,
  output logic [4:0] row,
  output logic [DEPTH_BITS-1:0] plane,    // plane inside its tile
  output logic [DEPTH_BITS:0] tile,       // tile plus one, so that 0 is the tile before the run
  output logic [4:0] ring5,               // one-hot plane number mod 5
  output logic [2:0] ring3                // one-hot plane number mod 3
);

  localparam int FIRST_PLANE = PLANE_SHIFT - 2;
  localparam int FIRST_RING5 = ((FIRST_PLANE % 5) + 5) % 5;
  localparam int FIRST_RING3 = ((FIRST_PLANE % 3) + 3) % 3;
  localparam logic [6:0] FIRST_COUNT = 7'(OFFSET - 1);

  logic started;
  logic [6:0] countdown;
  logic sweep_end;

  assign sweep_end = (group == 3'd7) && (row == 5'd31);
  // The position clock gives the first edge of a run only at the end of its
  // first issued slot, so valid is held low while start is high. Otherwise the
  // previous run's end position would act in that slot.
  assign valid = started && (countdown == '0) && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      countdown <= '0;
      group <= '0;
      row <= '0;
      plane <= '0;
      tile <= '0;
      ring5 <= 5'(1 << FIRST_RING5);
      ring3 <= 3'(1 << FIRST_RING3);
    end else if (start) begin
      started <= 1'b1;
      countdown <= FIRST_COUNT;
      group <= '0;
      row <= '0;
      plane <= depth + DEPTH_BITS'(FIRST_PLANE);
      tile <= '0;
      ring5 <= 5'(1 << FIRST_RING5);
      ring3 <= 3'(1 << FIRST_RING3);
    end else if (countdown != '0) begin
      countdown <= countdown - 1'b1;
    end else if (started) begin
      group <= group + 1'b1;
      if (group == 3'd7) begin
        row <= row + 1'b1;
      end
      if (sweep_end) begin
        ring5 <= {ring5[3:0], ring5[4]};
        ring3 <= {ring3[1:0], ring3[2]};
        if (plane == last_plane) begin
          plane <= '0;
          tile <= tile + 1'b1;
        end else begin
          plane <= plane + 1'b1;
        end
      end
    end
  end

endmodule
