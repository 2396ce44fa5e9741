// Control clock at half the core rate, aligned to ctl_phase, with its test bypass.
module stb_clock_div (
  input  logic clk,
  input  logic ctl_phase,
  input  logic test_mode,
  output logic clk_ctl,
  output logic ctl_high      // clk_ctl is high in this clk cycle, for use as data
);

  // DIVIDER
  // Not reset, so that clk_ctl keeps running while rst_n is low.
  logic divider;

  always_ff @(posedge clk) begin
    divider <= ctl_phase;
  end

  // TEST BYPASS
  // A kit cell with a fixed name, because the constraints define clk_ctl on
  // its output and not on the divider register. test_mode is held by case
  // analysis, so the mux never switches while the clocks run.
  AO22x2_ASAP7_75t_L u_clock_mux (
    .A1 (test_mode),
    .A2 (clk),
    .B1 (~test_mode),
    .B2 (divider),
    .Y  (clk_ctl)
  );

  // PHASE COPY
  // A separate register keeps data loads off the clock net.
  always_ff @(posedge clk) begin
    ctl_high <= ctl_phase;
  end

endmodule
