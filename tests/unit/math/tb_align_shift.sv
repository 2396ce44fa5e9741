// Unit bench of stb_align_shift at both widths against vectors from align_vectors.py.
module tb_align_shift;

  localparam int WIDTHS = 2;

  string prefix;
  logic [WIDTHS-1:0] done = '0;
  int errors [WIDTHS];
  int counts [WIDTHS];

  initial begin
    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "FAIL: no +vectors=PREFIX");
    end
  end

  // ONE SHIFTER PER WIDTH
  for (genvar w = 0; w < WIDTHS; w++) begin : g_width
    localparam int IN_BITS = (w == 0) ? 30 : 36;

    logic signed [IN_BITS-1:0] value;
    logic [5:0]                amount;
    logic signed [21:0]        base;
    logic                      round_up;
    logic                      saturated;

    stb_align_shift #(.IN_BITS(IN_BITS)) dut (
      .value     (value),
      .amount    (amount),
      .base      (base),
      .round_up  (round_up),
      .saturated (saturated)
    );

    initial begin
      int file;
      int count;
      int flagged;
      logic [64:0] vector;
      logic signed [22:0] result;
      logic signed [21:0] want;
      logic want_flag;

      #1;
      count = 0;
      errors[w] = 0;
      flagged = 0;
      file = $fopen($sformatf("%s%0d.hex", prefix, IN_BITS), "r");
      while (file != 0 && $fscanf(file, "%h", vector) == 1) begin
        value = vector[IN_BITS-1:0];
        amount = vector[41:36];
        want = vector[63:42];
        want_flag = vector[64];
        #1;

        // The adder downstream takes the round bit as a carry into the
        // sign-extended base, so the sum must not leave 22 bits.
        result = 23'(base) + 23'(round_up);
        if (result !== 23'(want) || saturated !== want_flag) begin
          if (errors[w] < 20) begin
            $error("in_bits %0d vector %0d: value %0d amount %0d gives %0d (base %0d round %0b) flag %0b, want %0d flag %0b",
                   IN_BITS, count, value, amount, result, base, round_up, saturated, want, want_flag);
          end
          errors[w]++;
        end
        flagged += int'(saturated);
        count++;
      end

      if (file != 0) begin
        $fclose(file);
      end
      counts[w] = count;
      $display("RESULT in_bits=%0d vectors=%0d saturated=%0d errors=%0d", IN_BITS, count, flagged, errors[w]);
      done[w] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    wait (&done);
    if (counts[0] == 0 || counts[1] == 0 || errors[0] != 0 || errors[1] != 0) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
