// X-tap crossbar between the four banks, registered on both sides.
module stb_xbar
  import stb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic seq_run,
  input  logic seq_phase,
  input  logic [5:0] cfg_stagger,                        // x stagger of sxx, sxy, sxz, vx, vy, vz
  input  logic [BANKS-1:0][XTAP_OUT_BITS-1:0] xo_data,
  output logic [BANKS-1:0][XTAP_IN_BITS-1:0]  xi_data
);

  localparam int TAPS = 3;
  localparam int TAP_FIELDS = 3;

  // COMMAND INPUT REGISTER
  logic run;
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      phase <= PHASE_V;
    end else begin
      run <= seq_run;
      phase <= seq_phase;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  stb_clock_gate u_gate (
    .clk         (clk),
    .enable      (run | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // E2 INPUT REGISTER
  logic [BANKS-1:0][XTAP_OUT_BITS-1:0] export_stage;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      export_stage <= '0;
    end else begin
      export_stage <= xo_data;
    end
  end

  // STAGGER SELECT
  // E2 holds stress in V cycles and velocity in S cycles.
  logic [TAP_FIELDS-1:0] backward;

  assign backward = (phase == PHASE_V) ? cfg_stagger[2:0] : cfg_stagger[5:3];

  // ROTATE
  // Forward taps come from offsets -1, +1, +2 and backward taps from -2, -1, +1.
  logic [BANKS-1:0][XTAP_IN_BITS-1:0] tap_select;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar field = 0; field < TAP_FIELDS; field++) begin : g_field
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        localparam int FORWARD_SOURCE = (bank + ((tap == 0) ? 3 : tap)) % BANKS;
        localparam int BACKWARD_SOURCE = (bank + ((tap == 2) ? 1 : tap + 2)) % BANKS;
        localparam int LOW = SAMPLE_BITS * (TAPS * field + tap);

        assign tap_select[bank][LOW +: SAMPLE_BITS] = backward[field]
          ? export_stage[BACKWARD_SOURCE][SAMPLE_BITS*field +: SAMPLE_BITS]
          : export_stage[FORWARD_SOURCE][SAMPLE_BITS*field +: SAMPLE_BITS];
      end
    end
  end

  // E3 OUTPUT REGISTER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      xi_data <= '0;
    end else begin
      xi_data <= tap_select;
    end
  end

  // TAP PATH CHECK
  // Over two run cycles every imported tap must equal the sample exported by
  // bank (b + offset) mod 4 two cycles before, which checks the E1 to E3 span.
  function automatic logic [BANKS-1:0][XTAP_IN_BITS-1:0] expected_taps(
    input logic [BANKS-1:0][XTAP_OUT_BITS-1:0] exported,
    input logic [5:0] stagger_bits,
    input logic stress
  );
    int offset;
    int source;
    logic tap_backward;
    expected_taps = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < TAP_FIELDS; j++) begin
        tap_backward = stress ? stagger_bits[j] : stagger_bits[3 + j];
        for (int t = 0; t < TAPS; t++) begin
          if (tap_backward) begin
            offset = (t == 0) ? -2 : ((t == 1) ? -1 : 1);
          end else begin
            offset = (t == 0) ? -1 : ((t == 1) ? 1 : 2);
          end
          source = (b + offset + BANKS) % BANKS;
          expected_taps[b][SAMPLE_BITS*(TAPS*j + t) +: SAMPLE_BITS] = exported[source][SAMPLE_BITS*j +: SAMPLE_BITS];
        end
      end
    end
  endfunction

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;

  tap_path : assert property (
    @(posedge clk)
    !(checked && rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(run, 1) && $past(run, 2))
      || (xi_data === expected_taps($past(xo_data, 2), $past(cfg_stagger, 1), $past(phase, 1) == PHASE_V))
  );
`endif

endmodule
