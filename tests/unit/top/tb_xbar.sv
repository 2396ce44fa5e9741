// Unit bench of the x-tap crossbar: every stagger setting, with run holds.
`timescale 1ps / 1ps

module tb_xbar;
  import stb_pkg::*;

  localparam int HALF = 355;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic seq_run = 1'b0;
  logic seq_phase = PHASE_V;
  logic [5:0] stagger = '0;
  logic [BANKS-1:0][XTAP_OUT_BITS-1:0] xo_data = '0;
  logic [BANKS-1:0][XTAP_IN_BITS-1:0]  xi_data;

  always #HALF clk = ~clk;

  stb_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .cfg_stagger (stagger),
    .xo_data     (xo_data),
    .xi_data     (xi_data)
  );

  // REFERENCE
  // Source bank of tap t for receiving bank b, as an offset table.
  function automatic int source_bank(int b, int t, logic backward);
    int forward_offset[3] = '{-1, 1, 2};
    int backward_offset[3] = '{-2, -1, 1};
    return (b + 4 + (backward ? backward_offset[t] : forward_offset[t])) % 4;
  endfunction

  logic run_seen;
  logic phase_seen;
  logic [BANKS-1:0][XTAP_OUT_BITS-1:0] e2_model;
  logic [BANKS-1:0][XTAP_IN_BITS-1:0]  e3_model;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      phase_seen <= PHASE_V;
      e2_model <= '0;
      e3_model <= '0;
    end else begin
      run_seen <= seq_run;
      phase_seen <= seq_phase;
      if (run_seen) begin
        e2_model <= xo_data;
        for (int b = 0; b < 4; b++) begin
          for (int j = 0; j < 3; j++) begin
            for (int t = 0; t < 3; t++) begin
              logic backward;
              // stress (sxx, sxy, sxz) sits in E2 during V cycles
              backward = (phase_seen == PHASE_V) ? stagger[j] : stagger[3 + j];
              e3_model[b][60 * j + 20 * t +: 20] <= e2_model[source_bank(b, t, backward)][20 * j +: 20];
            end
          end
        end
      end
    end
  end

  int errors = 0;
  int compared = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      if (xi_data !== e3_model) begin
        errors++;
        if (errors < 10) $error("xi_data differs from the model at %0t", $time);
      end
    end
  end

  // STIMULUS
  // The command changes at slot boundaries, as the top's command stage gives it.
  task automatic slot(logic run);
    for (int cycle = 0; cycle < 2; cycle++) begin
      @(posedge clk);
      #50;
      seq_run = run;
      if (run) seq_phase = (cycle == 0) ? PHASE_V : PHASE_S;
      for (int b = 0; b < 4; b++) begin
        xo_data[b] = {$urandom, $urandom};
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #50;
    rst_n = 1'b1;
    for (int setting = 0; setting < 64; setting++) begin
      repeat (2) slot(1'b0);
      stagger = 6'(setting);
      repeat (30) slot(($urandom % 4) != 0);
    end
    // reset in mid-run clears both stages
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    @(posedge clk);
    #50;
    rst_n = 1'b1;
    if (xi_data !== '0) begin
      $error("reset did not clear xi_data");
      errors++;
    end
    repeat (20) slot(1'b1);
    if (errors == 0 && compared > 3000) begin
      $display("PASS tb_xbar (%0d cycles compared)", compared);
    end else begin
      $display("FAIL tb_xbar: %0d errors, %0d cycles compared", errors, compared);
      $fatal(1);
    end
    $finish;
  end

endmodule
