// Cell-word registers: one word per bank for every issued slot of the input sweeps.
module stb_stream_dealer
  import stb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  run,
  input  logic                  phase,
  input  logic                  issue,
  input  logic                  start,
  input  logic [DEPTH_BITS-1:0] last_plane,
  input  logic [DEPTH_BITS-1:0] last_tile,

  input  logic [BANKS-1:0][CELL_WORD_BITS-1:0] head_words,
  input  logic [1:0]            head_velocity_saturated,
  input  logic [1:0]            head_stress_saturated,
  output logic                  pop,

  output logic [BANKS-1:0]      cw_valid,
  output logic [BANKS-1:0][CELL_WORD_BITS-1:0] cw_data,
  output logic                  input_saturated
);

  // SLOT POSITION
  // The words of a run end with its last input sweep, and the issued slots
  // that follow carry none.
  logic issued;
  logic words_done;
  logic at_start;
  logic lead;
  logic tail;
  logic run_end;

  assign issued = run & (phase == PHASE_V) & issue;
  assign pop = issued & (start | ~words_done);

  stb_sweep_count #(
    .ITEM_BITS (8)
  ) u_position (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .last_plane   (last_plane),
    .last_tile    (last_tile),
    .advance      (pop),
    .item         (),
    .at_start     (at_start),
    .lead         (lead),
    .tail         (tail),
    .sweep_end    (),
    .run_end      (run_end),
    .next_run_end ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_done <= 1'b1;
    end else if (pop) begin
      words_done <= run_end;
    end
  end

  // CELL WORD REGISTERS
  logic word_clk;

  stb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    cw_data <= head_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= '0;
    end else if (run && phase == PHASE_V) begin
      cw_valid <= {BANKS{pop}};
    end
  end

  // INPUT SATURATION
  // Fields that the run ignores do not count: velocity before plane 0 and
  // stress past the last plane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_saturated <= 1'b0;
    end else if (pop && ((|head_velocity_saturated && !lead) || (|head_stress_saturated && !tail))) begin
      input_saturated <= 1'b1;
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk) begin
    if (rst_n && checked && issued && start) begin
      assert (at_start) else $error("seq_start away from the first slot of a run");
    end
  end
`endif

endmodule
