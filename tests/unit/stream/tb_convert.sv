// Converter testbench: both FP32 conversions against the vectors of the Python golden.
module tb_convert;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // VECTORS
  localparam int MAX_VECTORS = 65536;

  logic [67:0] to_sample_vectors [MAX_VECTORS];
  logic [63:0] to_fp32_vectors [MAX_VECTORS];
  string folder;

  initial begin
    // All ones marks the end, since no vector line can hold it.
    for (int index = 0; index < MAX_VECTORS; index++) begin
      to_sample_vectors[index] = '1;
      to_fp32_vectors[index] = '1;
    end
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    $readmemh({folder, "/to_sample.hex"}, to_sample_vectors);
    $readmemh({folder, "/to_fp32.hex"}, to_fp32_vectors);
  end

  // DEVICES
  logic [31:0] fp32_in;
  logic [4:0]  shift_base;
  logic [8:0]  limit_exponent;
  logic [9:0]  zero_exponent;
  logic [19:0] sample_out;
  logic        saturated_out;

  stb_fp32_to_sample u_to_sample (
    .first_clk      (clk),
    .second_clk     (clk),
    .third_clk      (clk),
    .value          (fp32_in),
    .shift_base     (shift_base),
    .limit_exponent (limit_exponent),
    .zero_exponent  (zero_exponent),
    .sample    (sample_out),
    .saturated (saturated_out)
  );

  logic [19:0] sample_in;
  logic [8:0]  fp32_base;
  logic [31:0] fp32_out;

  stb_sample_to_fp32 u_to_fp32 (
    .clk    (clk),
    .sample (sample_in),
    .base   (fp32_base),
    .value  (fp32_out)
  );

  // CHECKS
  int errors = 0;
  int checked = 0;

  initial begin
    logic [67:0] vector;
    logic [63:0] pair;
    logic signed [7:0] field_exp;
    logic signed [19:0] sample;

    @(negedge clk);
    for (int index = 0; index < MAX_VECTORS && to_sample_vectors[index] != '1; index++) begin
      vector = to_sample_vectors[index];
      field_exp = vector[35:28];
      fp32_in = vector[67:36];
      shift_base = 5'(150 + int'(field_exp));
      limit_exponent = 9'(146 + int'(field_exp));
      zero_exponent = 10'(125 + int'(field_exp));
      repeat (3) @(negedge clk);
      checked++;
      if (sample_out !== vector[23:4] || saturated_out !== vector[0]) begin
        errors++;
        if (errors < 20) begin
          $display("to_sample %08x exp %0d: got %05x/%0b, want %05x/%0b",
                   vector[67:36], field_exp, sample_out, saturated_out, vector[23:4], vector[0]);
        end
      end
    end

    for (int index = 0; index < MAX_VECTORS && to_fp32_vectors[index] != '1; index++) begin
      pair = to_fp32_vectors[index];
      sample = pair[59:40];
      field_exp = pair[39:32];
      sample_in = sample;
      fp32_base = 9'(146 + int'(field_exp));
      @(negedge clk);
      checked++;
      if (fp32_out !== pair[31:0]) begin
        errors++;
        if (errors < 20) begin
          $display("to_fp32 %0d exp %0d: got %08x, want %08x", sample, field_exp, fp32_out, pair[31:0]);
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS convert: %0d vectors", checked);
    end else begin
      $error("FAIL convert: %0d of %0d vectors differ", errors, checked);
    end
    $finish;
  end

endmodule
