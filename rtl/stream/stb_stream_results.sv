// Bank results to FP32 output beats; every register holds while run is low.
module stb_stream_results
  import stb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  run,
  input  logic [FIELDS-1:0][8:0] fp32_base,     // 146 plus each field exponent

  input  logic [BANKS-1:0]      res_valid,
  input  logic [BANKS-1:0][RESULT_BITS-1:0] res_data,

  output logic                  beat_valid,      // a beat leaves at the end of this cycle
  output logic [2*FIELDS*32-1:0] beat_data
);

  // RUN CLOCK
  logic run_clk;

  stb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // RESULT INPUT REGISTER
  // It steps with the bank output registers, so a held result is taken once.
  // Every bank gives its results in the same cycles, so bank 0 tells.
  logic                                 result_valid;
  logic [BANKS-1:0][RESULT_BITS-1:0]    result;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid[0];
    end
  end

  always_ff @(posedge run_clk) begin
    result <= res_data;
  end

  // PAIRING
  // Results alternate velocity then stress.
  logic expect_stress;
  logic velocity_now;
  logic stress_now;
  logic second_pending;

  assign velocity_now = run & result_valid & ~expect_stress;
  assign stress_now = run & result_valid & expect_stress;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      expect_stress <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      if (result_valid) begin
        expect_stress <= ~expect_stress;
      end
      second_pending <= stress_now;
    end
  end

  // HELD HALVES
  // Velocity of all four banks waits for the stress, and the stress of banks
  // 2 and 3 waits one more cycle for the second beat.
  logic [BANKS-1:0][3*SAMPLE_BITS-1:0] velocity;
  logic [1:0][RESULT_BITS-1:0]         stress_second;
  logic                                velocity_clk;
  logic                                stress_clk;

  stb_clock_gate u_velocity_gate (
    .clk         (clk),
    .enable      (velocity_now),
    .test_enable (scan_en),
    .gated_clk   (velocity_clk)
  );

  stb_clock_gate u_stress_gate (
    .clk         (clk),
    .enable      (stress_now),
    .test_enable (scan_en),
    .gated_clk   (stress_clk)
  );

  always_ff @(posedge velocity_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      velocity[bank] <= result[bank][3*SAMPLE_BITS-1:0];
    end
  end

  always_ff @(posedge stress_clk) begin
    stress_second <= result[3:2];
  end

  // BEAT SELECT
  // Beat 2i carries banks 0 and 1, beat 2i + 1 banks 2 and 3.
  logic [1:0][FIELDS-1:0][SAMPLE_BITS-1:0] beat_samples;

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (field < F_SXX) begin
          beat_samples[position][field] = second_pending ? velocity[2 + position][20*field +: 20]
                                                     : velocity[position][20*field +: 20];
        end else begin
          beat_samples[position][field] = second_pending ? stress_second[position][20*(field - F_SXX) +: 20]
                                                     : result[position][20*(field - F_SXX) +: 20];
        end
      end
    end
  end

  // CONVERSION
  // The converters hold the first stage register, and beat_data the second.
  logic                   stage_valid;
  logic                   stage_clk;
  logic [2*FIELDS*32-1:0] fp32;

  stb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stress_now | (run & second_pending)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  for (genvar position = 0; position < 2; position++) begin : g_position
    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      stb_sample_to_fp32 u_convert (
        .clk    (stage_clk),
        .sample (beat_samples[position][field]),
        .base   (fp32_base[field]),
        .value  (fp32[(position*FIELDS + field)*32 +: 32])
      );
    end
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stress_now | second_pending;
    end
  end

  // FP32 STAGE
  logic fp32_valid;
  logic fp32_clk;

  stb_clock_gate u_fp32_gate (
    .clk         (clk),
    .enable      (run & stage_valid),
    .test_enable (scan_en),
    .gated_clk   (fp32_clk)
  );

  always_ff @(posedge fp32_clk) begin
    beat_data <= fp32;
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      fp32_valid <= 1'b0;
    end else begin
      fp32_valid <= stage_valid;
    end
  end

  assign beat_valid = run & fp32_valid;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (res_valid == '0 || res_valid == '1) else $error("banks gave results in different cycles");
      assert (!(stress_now && second_pending)) else $error("stress results too close together");
    end
  end
`endif

endmodule
