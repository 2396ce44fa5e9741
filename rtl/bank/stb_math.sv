// Arithmetic unit of a bank: derivatives, scale alignment, products and update.
module stb_math #(
  parameter int OPS = stb_pkg::DERIV_OPS,
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_phase,
  input  logic [9*4*20-1:0]   in_taps,
  input  logic [6*20-1:0]     in_old,
  input  logic [8*16-1:0]     in_coef,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [9*8-1:0]      cfg_field_exp,
  input  logic [9*8-1:0]      cfg_sum_exp,
  input  logic [3*8-1:0]      cfg_coef_exp,
  output logic                out_valid,
  output logic                out_phase,
  output logic [6*20-1:0]     out_data,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                out_saturated
);

  import stb_pkg::*;

  // Run cycles from in_valid to out_valid with nine operators.
  localparam int LATENCY = 8;

  localparam int JOB_BITS = 42;
  localparam int RECORD_BITS = TAG_BITS + 80 + 120 + 1;

  // Depths for every issue pattern of OPS slots in nine, from the operator note.
  function automatic int queue_depth(input int operators);
    case (operators)
      3: return 9;
      4: return 10;
      5: return 10;
      6: return 9;
      7: return 7;
      default: return 5;
    endcase
  endfunction

  function automatic int record_depth(input int operators);
    case (operators)
      3: return 10;
      4: return 11;
      5: return 12;
      6: return 11;
      7: return 10;
      default: return 8;
    endcase
  endfunction

  // RUN CLOCK
  logic clk_run;

  stb_clock_gate u_run_gate (
    .clk(clk),
    .enable(run | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_run)
  );

  // SHIFT CODES
  // Each code is a shift amount clamped to -16..40, plus 16. The exponents
  // are static during a run, so the codes are simply reloaded every cycle.
  function automatic logic [5:0] shift_code(input logic signed [9:0] shift);
    if (shift < -10'sd16) begin
      return 6'd0;
    end else if (shift > 10'sd40) begin
      return 6'd56;
    end else begin
      return 6'(shift + 10'sd16);
    end
  endfunction

  function automatic logic signed [9:0] exponent(input logic [71:0] table_bits, input int index);
    return 10'(signed'(table_bits[8*index +: 8]));
  endfunction

  function automatic logic [5:0] align_code(input logic [71:0] field_exps, input logic [71:0] sum_exps, input int target, input int source);
    return shift_code(exponent(sum_exps, target) - exponent(field_exps, source) + 10'sd8);
  endfunction

  function automatic logic [5:0] scale_code(input logic [71:0] field_exps, input logic [71:0] sum_exps, input logic [23:0] coef_exps, input int target, input int kind);
    return shift_code(exponent(field_exps, target) - exponent(sum_exps, target) - exponent({48'b0, coef_exps}, kind));
  endfunction

  // Fields of each job, four bits per job, job 0 lowest.
  localparam logic [35:0] VELOCITY_SOURCE = {4'(F_SZZ), 4'(F_SYZ), 4'(F_SXZ), 4'(F_SYZ), 4'(F_SYY), 4'(F_SXY), 4'(F_SXZ), 4'(F_SXY), 4'(F_SXX)};
  localparam logic [35:0] STRESS_SOURCE = {4'(F_VZ), 4'(F_VY), 4'(F_VZ), 4'(F_VX), 4'(F_VY), 4'(F_VX), 4'(F_VZ), 4'(F_VY), 4'(F_VX)};
  localparam logic [35:0] STRESS_TARGET = {4'(F_SYZ), 4'(F_SYZ), 4'(F_SXZ), 4'(F_SXZ), 4'(F_SXY), 4'(F_SXY), 4'(F_SZZ), 4'(F_SYY), 4'(F_SXX)};
  // Cross terms of the normal stresses: Dx(vx) for syy and szz, Dy(vy) for
  // sxx and szz, Dz(vz) for sxx and syy. Extra e takes job e / 2.
  localparam logic [23:0] EXTRA_TARGET = {4'(F_SYY), 4'(F_SXX), 4'(F_SZZ), 4'(F_SXX), 4'(F_SZZ), 4'(F_SYY)};
  localparam logic [23:0] EXTRA_SOURCE = {4'(F_VZ), 4'(F_VZ), 4'(F_VY), 4'(F_VY), 4'(F_VX), 4'(F_VX)};
  // Fields updated by stress multipliers 0-2 and 6-8.
  localparam logic [23:0] PRODUCT_TARGET = {4'(F_SYZ), 4'(F_SXZ), 4'(F_SXY), 4'(F_SZZ), 4'(F_SYY), 4'(F_SXX)};

  logic [8:0][5:0] align_velocity;
  logic [8:0][5:0] align_stress;
  logic [5:0][5:0] align_extra;
  logic [2:0][5:0] scale_velocity;
  logic [5:0][5:0] scale_stress;

  always_ff @(posedge clk_run) begin
    for (int j = 0; j < 9; j++) begin
      align_velocity[j] <= align_code(cfg_field_exp, cfg_sum_exp, F_VX + j / 3, int'(VELOCITY_SOURCE[4*j +: 4]));
      align_stress[j] <= align_code(cfg_field_exp, cfg_sum_exp, int'(STRESS_TARGET[4*j +: 4]), int'(STRESS_SOURCE[4*j +: 4]));
    end
    for (int e = 0; e < 6; e++) begin
      align_extra[e] <= align_code(cfg_field_exp, cfg_sum_exp, int'(EXTRA_TARGET[4*e +: 4]), int'(EXTRA_SOURCE[4*e +: 4]));
    end
    for (int m = 0; m < 3; m++) begin
      scale_velocity[m] <= scale_code(cfg_field_exp, cfg_sum_exp, cfg_coef_exp, F_VX + m, K_BUOYANCY);
      scale_stress[m] <= scale_code(cfg_field_exp, cfg_sum_exp, cfg_coef_exp, int'(PRODUCT_TARGET[4*m +: 4]), K_NORMAL);
      scale_stress[m+3] <= scale_code(cfg_field_exp, cfg_sum_exp, cfg_coef_exp, int'(PRODUCT_TARGET[4*(m+3) +: 4]), K_SHEAR);
    end
  end

  // ENTRY
  // Tap differences c - b and d - a, and the coefficients the set uses:
  // b_x, b_y, b_z for velocity, lambda + 2 mu, lambda, mu_xy for stress,
  // then mu_xz and mu_yz for both.
  logic [9*JOB_BITS-1:0] entry_jobs;
  logic [79:0] entry_coef;
  logic [RECORD_BITS-1:0] entry_record;

  for (genvar j = 0; j < 9; j++) begin : g_entry
    logic [19:0] tap_a;
    logic [19:0] tap_b;
    logic [19:0] tap_c;
    logic [19:0] tap_d;

    assign tap_a = in_taps[(4*j+0)*20 +: 20];
    assign tap_b = in_taps[(4*j+1)*20 +: 20];
    assign tap_c = in_taps[(4*j+2)*20 +: 20];
    assign tap_d = in_taps[(4*j+3)*20 +: 20];

    stb_prefix_adder #(.WIDTH(21)) u_near (
      .a({tap_c[19], tap_c}),
      .b(~{tap_b[19], tap_b}),
      .carry_in(1'b1),
      .sum(entry_jobs[j*JOB_BITS +: 21])
    );

    stb_prefix_adder #(.WIDTH(21)) u_far (
      .a({tap_d[19], tap_d}),
      .b(~{tap_a[19], tap_a}),
      .carry_in(1'b1),
      .sum(entry_jobs[j*JOB_BITS+21 +: 21])
    );
  end

  assign entry_coef[47:0] = in_phase ? in_coef[16*C_LAM2MU +: 48] : in_coef[16*C_BX +: 48];
  assign entry_coef[79:48] = in_coef[16*C_MUXZ +: 32];
  assign entry_record = {in_tag, entry_coef, in_old, in_phase};

  // DERIVATIVES
  // Nine operators take the set directly; fewer take jobs from the queue and
  // hand their results to the gather banks.
  logic source_valid;
  logic source_phase;
  logic [9*30-1:0] source_derivatives;
  logic [RECORD_BITS-1:0] source_record;

  if (OPS == 9) begin : g_direct
    logic [9*JOB_BITS-1:0] jobs;
    logic [9*30-1:0] results;
    logic [9*30-1:0] derivatives;
    logic [2:1] valid;
    logic [RECORD_BITS-1:0] record_1;
    logic [RECORD_BITS-1:0] record_2;

    always_ff @(posedge clk_run) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= {valid[1], in_valid};
      end
    end

    always_ff @(posedge clk_run) begin
      jobs <= entry_jobs;
      record_1 <= entry_record;
      derivatives <= results;
      record_2 <= record_1;
    end

    for (genvar j = 0; j < 9; j++) begin : g_operator
      stb_deriv_operator u_operator (
        .near_difference(jobs[j*JOB_BITS +: 21]),
        .far_difference(jobs[j*JOB_BITS+21 +: 21]),
        .derivative(results[j*30 +: 30])
      );
    end

    assign source_valid = valid[2];
    assign source_phase = record_2[0];
    assign source_derivatives = derivatives;
    assign source_record = record_2;
  end else begin : g_queued
    localparam int RECORDS = record_depth(OPS);
    localparam int RECORD_POINTER_BITS = $clog2(RECORDS);

    logic [OPS*JOB_BITS-1:0] jobs;
    logic [3:0] first;
    logic [3:0] count;
    logic phase;
    logic [OPS*30-1:0] results;
    logic complete;

    stb_job_queue #(
      .OPS(OPS),
      .DEPTH(queue_depth(OPS)),
      .JOB_BITS(JOB_BITS)
    ) u_queue (
      .clk(clk),
      .clk_run(clk_run),
      .rst_n(rst_n),
      .run(run),
      .scan_en(scan_en),
      .write(in_valid),
      .write_jobs(entry_jobs),
      .write_phase(in_phase),
      .issue_jobs(jobs),
      .issue_first(first),
      .issue_count(count),
      .issue_phase(phase)
    );

    for (genvar m = 0; m < OPS; m++) begin : g_operator
      stb_deriv_operator u_operator (
        .near_difference(jobs[m*JOB_BITS +: 21]),
        .far_difference(jobs[m*JOB_BITS+21 +: 21]),
        .derivative(results[m*30 +: 30])
      );
    end

    // The lane registers keep the gather's column select off the operator path.
    logic [OPS*30-1:0] lane_results;
    logic [3:0] lane_first;
    logic [3:0] lane_count;
    logic lane_phase;

    always_ff @(posedge clk_run) begin
      if (!rst_n) begin
        lane_first <= '0;
        lane_count <= '0;
      end else begin
        lane_first <= first;
        lane_count <= count;
      end
    end

    always_ff @(posedge clk_run) begin
      lane_results <= results;
      lane_phase <= phase;
    end

    stb_deriv_gather #(.OPS(OPS)) u_gather (
      .clk(clk),
      .clk_run(clk_run),
      .rst_n(rst_n),
      .run(run),
      .scan_en(scan_en),
      .derivatives(lane_results),
      .first(lane_first),
      .count(lane_count),
      .phase(lane_phase),
      .complete(complete),
      .complete_phase(source_phase),
      .gathered(source_derivatives)
    );

    // RECORD FIFO
    // Tag, coefficients and old samples wait here until the set's
    // derivatives are gathered.
    logic [RECORDS-1:0][RECORD_BITS-1:0] records;
    logic [RECORD_POINTER_BITS-1:0] record_write;
    logic [RECORD_POINTER_BITS-1:0] record_read;
    logic [RECORD_POINTER_BITS:0] record_count;

    for (genvar e = 0; e < RECORDS; e++) begin : g_record
      logic clk_record;
      logic [RECORD_BITS-1:0] held;

      stb_clock_gate u_gate (
        .clk(clk),
        .enable(run & in_valid & (record_write == RECORD_POINTER_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk(clk_record)
      );

      always_ff @(posedge clk_record) begin
        held <= entry_record;
      end

      assign records[e] = held;
    end

    always_ff @(posedge clk_run) begin
      if (!rst_n) begin
        record_write <= '0;
        record_read <= '0;
        record_count <= '0;
      end else begin
        if (in_valid) begin
          record_write <= (record_write == RECORD_POINTER_BITS'(RECORDS - 1)) ? '0 : record_write + 1'b1;
        end
        if (complete) begin
          record_read <= (record_read == RECORD_POINTER_BITS'(RECORDS - 1)) ? '0 : record_read + 1'b1;
        end
        record_count <= record_count + (RECORD_POINTER_BITS+1)'(in_valid) - (RECORD_POINTER_BITS+1)'(complete);
      end
    end

`ifndef SYNTHESIS
    // Checks wait for a first reset, since a simulation may start from
    // random register contents.
    logic checked = 1'b0;
    always @(posedge clk_run) if (!rst_n) checked <= 1'b1;
    always_ff @(posedge clk_run) begin
      if (rst_n && checked) begin
        assert (!(in_valid && !complete && (record_count == (RECORD_POINTER_BITS+1)'(RECORDS))))
          else $error("record FIFO overflow");
        assert (!(complete && (record_count == '0)))
          else $error("record FIFO underflow");
      end
    end
`endif

    always_comb begin
      source_record = records[0];
      for (int e = 1; e < RECORDS; e++) begin
        if (record_read == RECORD_POINTER_BITS'(e)) begin
          source_record = records[e];
        end
      end
    end

    assign source_valid = complete;
  end

  // ALIGNMENT
  // Velocity: every job for its own sum. Stress: every job for its first sum
  // or shear sum, and the normal jobs once more for each other normal stress.
  logic [14:0][21:0] align_base;
  logic [14:0] align_round;
  logic [14:0] align_saturated;
  logic align_flag;

  for (genvar j = 0; j < 9; j++) begin : g_align
    stb_align_shift #(.IN_BITS(30)) u_align (
      .value(source_derivatives[j*30 +: 30]),
      .amount(source_phase ? align_stress[j] : align_velocity[j]),
      .base(align_base[j]),
      .round_up(align_round[j]),
      .saturated(align_saturated[j])
    );
  end

  for (genvar e = 0; e < 6; e++) begin : g_extra
    stb_align_shift #(.IN_BITS(30)) u_align (
      .value(source_derivatives[(e/2)*30 +: 30]),
      .amount(align_extra[e]),
      .base(align_base[9+e]),
      .round_up(align_round[9+e]),
      .saturated(align_saturated[9+e])
    );
  end

  assign align_flag = source_phase ? |align_saturated : |align_saturated[8:0];

  logic [7:3] valid;
  logic [7:3] saturated;
  logic [14:0][21:0] aligned_base;
  logic [14:0] aligned_round;
  logic [RECORD_BITS-1:0] record_3;

  always_ff @(posedge clk_run) begin
    aligned_base <= align_base;
    aligned_round <= align_round;
    record_3 <= source_record;
    saturated[3] <= align_flag;
  end

  // SUMS
  // Velocity: jobs 0-2, 3-5 and 6-8 in summers 0, 1 and 2. Stress: normal
  // first sums in summers 0-2, normal second sums in 3-5, shear sums in 6-8.
  logic phase_3;
  logic [8:0][19:0] sum_total;
  logic [8:0] sum_saturated;
  logic sum_flag;

  assign phase_3 = record_3[0];

  stb_update_sum u_sum_0 (
    .term_a(aligned_base[0]),
    .term_b(phase_3 ? 22'b0 : aligned_base[1]),
    .term_c(phase_3 ? 22'b0 : aligned_base[2]),
    .round_a(aligned_round[0]),
    .round_b(~phase_3 & aligned_round[1]),
    .round_c(~phase_3 & aligned_round[2]),
    .total(sum_total[0]),
    .saturated(sum_saturated[0])
  );

  stb_update_sum u_sum_1 (
    .term_a(phase_3 ? aligned_base[1] : aligned_base[3]),
    .term_b(phase_3 ? 22'b0 : aligned_base[4]),
    .term_c(phase_3 ? 22'b0 : aligned_base[5]),
    .round_a(phase_3 ? aligned_round[1] : aligned_round[3]),
    .round_b(~phase_3 & aligned_round[4]),
    .round_c(~phase_3 & aligned_round[5]),
    .total(sum_total[1]),
    .saturated(sum_saturated[1])
  );

  stb_update_sum u_sum_2 (
    .term_a(phase_3 ? aligned_base[2] : aligned_base[6]),
    .term_b(phase_3 ? 22'b0 : aligned_base[7]),
    .term_c(phase_3 ? 22'b0 : aligned_base[8]),
    .round_a(phase_3 ? aligned_round[2] : aligned_round[6]),
    .round_b(~phase_3 & aligned_round[7]),
    .round_c(~phase_3 & aligned_round[8]),
    .total(sum_total[2]),
    .saturated(sum_saturated[2])
  );

  // Stress pairs as indices into the aligned values: sxx2, syy2, szz2, sxy, sxz, syz.
  localparam logic [23:0] PAIR_FIRST = {4'd7, 4'd5, 4'd3, 4'd10, 4'd9, 4'd11};
  localparam logic [23:0] PAIR_SECOND = {4'd8, 4'd6, 4'd4, 4'd12, 4'd14, 4'd13};

  for (genvar p = 0; p < 6; p++) begin : g_pair
    stb_update_sum #(.THIRD_ROUND(1'b0)) u_sum (
      .term_a(aligned_base[PAIR_FIRST[4*p +: 4]]),
      .term_b(aligned_base[PAIR_SECOND[4*p +: 4]]),
      .term_c(22'b0),
      .round_a(aligned_round[PAIR_FIRST[4*p +: 4]]),
      .round_b(aligned_round[PAIR_SECOND[4*p +: 4]]),
      .round_c(1'b0),
      .total(sum_total[3+p]),
      .saturated(sum_saturated[3+p])
    );
  end

  assign sum_flag = phase_3 ? |sum_saturated : |sum_saturated[2:0];

  logic [8:0][19:0] sums;
  logic [RECORD_BITS-1:0] record_4;

  always_ff @(posedge clk_run) begin
    sums <= sum_total;
    record_4 <= record_3;
    saturated[4] <= saturated[3] | sum_flag;
  end

  // PRODUCTS
  // Coefficient slots k0-k4 hold b_x, b_y, b_z or lambda + 2 mu, lambda,
  // mu_xy, then mu_xz, mu_yz. Multipliers 0-2 take b or lambda + 2 mu, 3-5
  // lambda and 6-8 the shear moduli.
  logic phase_4;
  logic [79:0] coef_4;
  logic [8:0][15:0] factor;
  logic [8:0][35:0] product_out;

  assign phase_4 = record_4[0];
  assign coef_4 = record_4[121 +: 80];

  assign factor[0] = coef_4[0 +: 16];
  assign factor[1] = phase_4 ? coef_4[0 +: 16] : coef_4[16 +: 16];
  assign factor[2] = phase_4 ? coef_4[0 +: 16] : coef_4[32 +: 16];
  assign factor[3] = coef_4[16 +: 16];
  assign factor[4] = coef_4[16 +: 16];
  assign factor[5] = coef_4[16 +: 16];
  assign factor[6] = coef_4[32 +: 16];
  assign factor[7] = coef_4[48 +: 16];
  assign factor[8] = coef_4[64 +: 16];

  for (genvar m = 0; m < 9; m++) begin : g_multiplier
    stb_mul_20x16 u_multiplier (
      .clk(clk_run),
      .multiplicand(sums[m]),
      .multiplier(factor[m]),
      .product(product_out[m])
    );
  end

  // The coefficients are no longer needed past this point.
  localparam int LATE_BITS = TAG_BITS + 120 + 1;

  logic [LATE_BITS-1:0] record_5;
  logic [LATE_BITS-1:0] record_6;
  logic [8:0][35:0] products;

  always_ff @(posedge clk_run) begin
    record_5 <= {record_4[RECORD_BITS-1 -: TAG_BITS], record_4[120:0]};
    saturated[5] <= saturated[4];
    products <= product_out;
    record_6 <= record_5;
    saturated[6] <= saturated[5];
  end

  // RESCALE
  logic phase_6;
  logic [8:0][5:0] scale_amount;
  logic [8:0][21:0] scale_base;
  logic [8:0] scale_round;
  logic [8:0] scale_saturated;
  logic scale_flag;

  assign phase_6 = record_6[0];

  for (genvar m = 0; m < 9; m++) begin : g_rescale
    if (m < 3) begin : g_shared
      assign scale_amount[m] = phase_6 ? scale_stress[m] : scale_velocity[m];
    end else begin : g_stress
      assign scale_amount[m] = scale_stress[m - 3];
    end

    stb_align_shift #(.IN_BITS(36)) u_rescale (
      .value(products[m]),
      .amount(scale_amount[m]),
      .base(scale_base[m]),
      .round_up(scale_round[m]),
      .saturated(scale_saturated[m])
    );
  end

  assign scale_flag = phase_6 ? |scale_saturated : |scale_saturated[2:0];

  logic [8:0][21:0] scaled_base;
  logic [8:0] scaled_round;
  logic [LATE_BITS-1:0] record_7;

  always_ff @(posedge clk_run) begin
    scaled_base <= scale_base;
    scaled_round <= scale_round;
    record_7 <= record_6;
    saturated[7] <= saturated[6] | scale_flag;
  end

  // UPDATE
  // Normal stresses add both products; velocity and shear add one.
  logic phase_7;
  logic [5:0][19:0] old_7;
  logic [5:0][19:0] update_total;
  logic [5:0] update_saturated;
  logic update_flag;

  assign phase_7 = record_7[0];
  assign old_7 = record_7[120:1];

  for (genvar i = 0; i < 6; i++) begin : g_update
    logic [21:0] second;
    logic second_round;

    if (i < 3) begin : g_normal
      assign second = phase_7 ? scaled_base[i+3] : 22'b0;
      assign second_round = phase_7 & scaled_round[i+3];
    end else begin : g_single
      assign second = 22'b0;
      assign second_round = 1'b0;
    end

    stb_update_sum #(.THIRD_ROUND(1'b0)) u_update (
      .term_a(i < 3 ? scaled_base[i] : scaled_base[i+3]),
      .term_b(second),
      .term_c({{2{old_7[i][19]}}, old_7[i]}),
      .round_a(i < 3 ? scaled_round[i] : scaled_round[i+3]),
      .round_b(second_round),
      .round_c(1'b0),
      .total(update_total[i]),
      .saturated(update_saturated[i])
    );
  end

  assign update_flag = phase_7 ? |update_saturated : |update_saturated[2:0];

  // OUTPUT
  always_ff @(posedge clk_run) begin
    out_data <= phase_7 ? update_total : {60'b0, update_total[2:0]};
    out_phase <= phase_7;
    out_tag <= record_7[LATE_BITS-1 -: TAG_BITS];
    out_saturated <= saturated[7] | update_flag;
  end

  // VALID
  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[6:3], source_valid};
      out_valid <= valid[7];
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!in_valid || run)
        else $error("job set offered while run is low");
    end
  end
`endif

endmodule
