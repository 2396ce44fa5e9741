// 20-bit sample to FP32, exact, saturating above the largest finite value, in two stages.
module stb_sample_to_fp32 (
  input  logic        clk,        // stage clock, gated by the caller
  input  logic [19:0] sample,
  input  logic [8:0]  base,       // 146 plus the field exponent
  output logic [31:0] value       // one cycle after sample
);

  // MAGNITUDE
  // -2^19 gives 2^19, which still fits twenty bits without sign.
  logic [19:0] magnitude;

  assign magnitude = sample[19] ? -sample : sample;

  // LEADING ZEROS
  logic [4:0] leading;

  always_comb begin
    leading = 5'd19;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 5'(19 - bit_index);
      end
    end
  end

  // RANGE
  // base - leading lies between -1 and 273. The checks compare the leading
  // zeros with limits that depend on the static base alone, and are
  // registered with the stage so that the output mux has its selects early.
  logic signed [9:0] saturate_below;
  logic              saturate;
  logic              subnormal_half;
  logic              subnormal_quarter;

  assign saturate_below = $signed({1'b0, base}) - 10'sd254;
  assign saturate = $signed({5'd0, leading}) < saturate_below;
  assign subnormal_half = {4'd0, leading} == base;
  assign subnormal_quarter = {4'd0, leading} == base + 9'd1;

  // STAGE REGISTER
  logic        sign_q;
  logic        zero_q;
  logic        saturate_q;
  logic        subnormal_half_q;
  logic        subnormal_quarter_q;
  logic [19:0] magnitude_q;
  logic [4:0]  leading_q;
  logic [4:0]  exponent_leading_q;   // a copy that spares the shifter's load

  always_ff @(posedge clk) begin
    sign_q <= sample[19];
    zero_q <= sample == '0;
    saturate_q <= saturate;
    subnormal_half_q <= subnormal_half;
    subnormal_quarter_q <= subnormal_quarter;
    magnitude_q <= magnitude;
    leading_q <= leading;
    exponent_leading_q <= leading;
  end

  // NORMALIZE
  logic [23:0] significand;
  logic [7:0]  exponent_field;

  assign significand = {magnitude_q << leading_q, 4'd0};
  assign exponent_field = base[7:0] - {3'd0, exponent_leading_q};

  // PACK
  // With field exponents of eight bits a result is subnormal only for a
  // magnitude below 4, so the right shift by one or two drops zeros alone.
  always_comb begin
    if (zero_q) begin
      value = '0;
    end else if (saturate_q) begin
      value = {sign_q, 31'h7F7FFFFF};
    end else if (subnormal_half_q) begin
      value = {sign_q, 8'd0, significand[23:1]};
    end else if (subnormal_quarter_q) begin
      value = {sign_q, 8'd0, 1'b0, significand[23:2]};
    end else begin
      value = {sign_q, exponent_field, significand[22:0]};
    end
  end

endmodule
