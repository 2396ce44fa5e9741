// Unit bench of the arithmetic unit against vectors from gen_vectors.py.
module tb_math;

  parameter int OPS = 9;
  parameter int MAX_CYCLES = 400000;
  parameter int MAX_SETS = 200000;

  localparam int CONFIGS = 16;

  // Exact latency with nine operators, worst case with fewer.
  function automatic int latency_bound(input int operators);
    case (operators)
      3: return 34;
      4: return 30;
      5: return 26;
      6: return 22;
      7: return 18;
      8: return 14;
      default: return 8;
    endcase
  endfunction

  localparam int LATENCY_BOUND = latency_bound(OPS);

  logic clk = 1'b0;
  logic rst_n;
  logic run;
  logic in_valid;
  logic in_phase;
  logic [719:0] in_taps;
  logic [119:0] in_old;
  logic [127:0] in_coef;
  logic [15:0] in_tag;
  logic [71:0] cfg_field_exp;
  logic [71:0] cfg_sum_exp;
  logic [23:0] cfg_coef_exp;
  logic out_valid;
  logic out_phase;
  logic [119:0] out_data;
  logic [15:0] out_tag;
  logic out_saturated;

  stb_math #(.OPS(OPS), .TAG_BITS(16)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_phase(in_phase),
    .in_taps(in_taps),
    .in_old(in_old),
    .in_coef(in_coef),
    .in_tag(in_tag),
    .cfg_field_exp(cfg_field_exp),
    .cfg_sum_exp(cfg_sum_exp),
    .cfg_coef_exp(cfg_coef_exp),
    .out_valid(out_valid),
    .out_phase(out_phase),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_saturated(out_saturated)
  );

  always #5 clk = ~clk;

  // VECTORS
  logic [15:0] schedule [MAX_CYCLES];
  logic [984:0] sets [MAX_SETS];
  logic [137:0] expected [MAX_SETS];
  logic [167:0] configs [CONFIGS];
  logic [31:0] counts [2];
  int entry_cycle [MAX_SETS];

  int cycles;
  int set_count;
  int issued;
  int checked;
  int errors;
  int run_cycle;
  int worst_latency;
  int saturated_seen;
  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/schedule.hex"}, schedule);
    $readmemh({folder, "/sets.hex"}, sets);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/configs.hex"}, configs);
    $readmemh({folder, "/counts.hex"}, counts);
    cycles = int'(counts[0]);
    set_count = int'(counts[1]);
  end

  // DRIVE
  task automatic drive(input int cycle);
    logic [15:0] step;
    logic [167:0] config_word;

    step = schedule[cycle];
    config_word = configs[step[15:8]];
    rst_n = ~step[3];
    run = step[2];
    in_phase = step[1];
    in_valid = step[0];
    cfg_field_exp = config_word[71:0];
    cfg_sum_exp = config_word[143:72];
    cfg_coef_exp = config_word[167:144];
    if (step[0]) begin
      in_taps = sets[issued][719:0];
      in_old = sets[issued][839:720];
      in_coef = sets[issued][967:840];
      in_tag = sets[issued][983:968];
      if (sets[issued][984] != step[1]) begin
        $error("schedule and set %0d disagree on the phase", issued);
      end
    end else begin
      in_taps = 'x;
      in_old = 'x;
      in_coef = 'x;
      in_tag = 'x;
    end
  endtask

  initial begin
    issued = 0;
    checked = 0;
    errors = 0;
    run_cycle = 0;
    worst_latency = 0;
    saturated_seen = 0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive(cycle);
      @(posedge clk);
      if (rst_n && run) begin
        if (in_valid) begin
          entry_cycle[issued] = run_cycle;
          issued++;
        end
        if (out_valid) begin
          check_result();
        end
        run_cycle++;
      end
      #1;
    end
    if (checked != set_count) begin
      $error("%0d results for %0d sets", checked, set_count);
      errors++;
    end
    $display("RESULT ops=%0d sets=%0d checked=%0d saturated=%0d worst_latency=%0d errors=%0d",
             OPS, set_count, checked, saturated_seen, worst_latency, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // CHECK
  task automatic check_result();
    logic [137:0] want;
    int latency;

    want = expected[checked];
    latency = run_cycle - entry_cycle[checked];
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if ((OPS == 9) && (latency != LATENCY_BOUND)) begin
      $error("set %0d latency %0d", checked, latency);
      errors++;
    end
    if ((OPS < 9) && (latency > LATENCY_BOUND)) begin
      $error("set %0d latency %0d over the bound", checked, latency);
      errors++;
    end
    if ({out_saturated, out_phase, out_tag, out_data} !== want) begin
      if (errors < 20) begin
        $error("set %0d: got sat %0b phase %0b tag %h data %h, want sat %0b phase %0b tag %h data %h",
               checked, out_saturated, out_phase, out_tag, out_data, want[137], want[136], want[135:120], want[119:0]);
      end
      errors++;
    end
    saturated_seen += int'(out_saturated);
    checked++;
  endtask

endmodule
