// Stream-unit testbench: sequencer, command stage, stream unit and an echo bank, with random handshakes.
module tb_stream;
  import stb_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // RUNS
  localparam int RUNS = 3;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 8192;

  logic [1024:0]           beats_in [MAX_BEATS];
  logic [1024:0]           beats_out [MAX_BEATS];
  logic [4*308-1:0]        words [MAX_WORDS];
  logic [96:0]             runs [RUNS];
  int run_beats [RUNS];
  int run_first_beat [RUNS];
  int run_first_word [RUNS];
  string folder;

  initial begin
    if (!$value$plusargs("runs=%s", folder)) folder = ".";
    $readmemh({folder, "/in.hex"}, beats_in);
    $readmemh({folder, "/out.hex"}, beats_out);
    $readmemh({folder, "/cw.hex"}, words);
    $readmemh({folder, "/runs.hex"}, runs);
    for (int run = 0; run < RUNS; run++) begin
      run_beats[run] = 512 * (int'(runs[run][95:84]) * int'(runs[run][83:72]) + 2);
      run_first_beat[run] = run == 0 ? 0 : run_first_beat[run - 1] + run_beats[run - 1];
      run_first_word[run] = run_first_beat[run] / 2;
    end
  end

  // RESETS
  logic hard_rst_n = 1'b0;
  logic soft_hold = 1'b0;
  logic part_rst_n;
  logic seq_quiesce = 1'b0;

  assign part_rst_n = hard_rst_n & ~soft_hold;

  // CONFIGURATION
  logic [DEPTH_BITS-1:0]      cfg_depth = 10'd4;
  logic [DEPTH_BITS-1:0]      cfg_tiles = 10'd1;
  logic [FIELDS*EXP_BITS-1:0] cfg_field_exp = '0;
  logic                       start = 1'b0;

  // SEQUENCER AND COMMAND STAGE
  logic seq_run, seq_phase, seq_issue, seq_start;
  logic seq_slots_ready, seq_room, sts_done;
  logic busy, done;
  logic [3:0] stream_command;
  logic [3:0] bank_command;

  stb_seq u_seq (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .start           (start),
    .cfg_depth       (cfg_depth),
    .cfg_tiles       (cfg_tiles),
    .seq_slots_ready (seq_slots_ready),
    .seq_room        (seq_room),
    .sts_done        (sts_done),
    .seq_run         (seq_run),
    .seq_phase       (seq_phase),
    .seq_issue       (seq_issue),
    .seq_start       (seq_start),
    .busy            (busy),
    .done            (done)
  );

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      stream_command <= '0;
      bank_command <= '0;
    end else begin
      stream_command <= {seq_start, seq_issue, seq_phase, seq_run};
      bank_command <= {seq_start, seq_issue, seq_phase, seq_run};
    end
  end

  // DEVICE
  logic [1023:0] s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tlast = 1'b0;
  logic          s_axis_tready;
  logic [1023:0] m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic          m_axis_tready = 1'b0;
  logic [3:0]            cw_valid;
  logic [3:0][307:0]     cw_data;
  logic [3:0]            res_valid = '0;
  logic [3:0][119:0]     res_data = '0;
  logic sts_quiet, sts_input_saturated, sts_framing_error;
  logic [2:0] scan_out;

  stb_stream u_dut (
    .clk                 (clk),
    .rst_n               (part_rst_n),
    .hard_rst_n          (hard_rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (3'b000),
    .scan_out            (scan_out),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready),
    .cw0_valid           (cw_valid[0]),
    .cw0_data            (cw_data[0]),
    .cw1_valid           (cw_valid[1]),
    .cw1_data            (cw_data[1]),
    .cw2_valid           (cw_valid[2]),
    .cw2_data            (cw_data[2]),
    .cw3_valid           (cw_valid[3]),
    .cw3_data            (cw_data[3]),
    .res0_valid          (res_valid[0]),
    .res0_data           (res_data[0]),
    .res1_valid          (res_valid[1]),
    .res1_data           (res_data[1]),
    .res2_valid          (res_valid[2]),
    .res2_data           (res_data[2]),
    .res3_valid          (res_valid[3]),
    .res3_data           (res_data[3]),
    .seq_run             (stream_command[0]),
    .seq_phase           (stream_command[1]),
    .seq_issue           (stream_command[2]),
    .seq_start           (stream_command[3]),
    .seq_slots_ready     (seq_slots_ready),
    .seq_room            (seq_room),
    .seq_quiesce         (seq_quiesce),
    .sts_quiet           (sts_quiet),
    .sts_done            (sts_done),
    .cfg_field_exp       (cfg_field_exp),
    .cfg_depth           (cfg_depth),
    .cfg_tiles           (cfg_tiles),
    .sts_input_saturated (sts_input_saturated),
    .sts_framing_error   (sts_framing_error)
  );

  int errors = 0;

  // ECHO BANK
  // The four banks in lockstep. The cell word of an issued slot is taken two
  // run cycles after the V cycle, queued for ECHO_DELAY issued slots, and
  // returned as a velocity result and a stress result.
  int ECHO_DELAY = 600;
  logic bank_run, bank_phase, bank_issue, bank_start;
  logic issued_v;
  logic [4*308:0] echo_queue [$];
  logic [4*120:0] echo_results [$];
  int word_index;
  int current_run;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      bank_run <= 1'b0;
      bank_phase <= 1'b0;
      bank_issue <= 1'b0;
      bank_start <= 1'b0;
      issued_v <= 1'b0;
      res_valid <= '0;
      echo_queue = {};
      echo_results = {};
    end else begin
      {bank_start, bank_issue, bank_phase, bank_run} <= bank_command;
      if (bank_run) begin
        issued_v <= bank_phase == PHASE_V && bank_issue;
        if (bank_start && bank_phase == PHASE_V) begin
          word_index = run_first_word[current_run];
        end
        if (issued_v) begin
          if (cw_valid != '0 && cw_valid != '1) begin
            errors++;
            $error("cell-word valid bits differ");
          end
          if (cw_valid[0]) begin
            if (cw_data !== words[word_index]) begin
              errors++;
              if (errors < 10) $error("cell word %0d differs: %h", word_index, cw_data ^ words[word_index]);
            end
            word_index++;
          end
          echo_queue.push_back({cw_valid[0], cw_data});
          if (echo_queue.size() > ECHO_DELAY) begin
            logic [4*308:0] entry;
            logic [4*120-1:0] velocity, stress;
            entry = echo_queue.pop_front();
            if (entry[4*308]) begin
              for (int bank = 0; bank < 4; bank++) begin
                velocity[120*bank +: 120] = {60'd0, entry[308*bank + 120 +: 60]};
                stress[120*bank +: 120] = entry[308*bank +: 120];
              end
              echo_results.push_back({1'b1, velocity});
              echo_results.push_back({1'b1, stress});
            end
          end
        end
        if (echo_results.size() > 0) begin
          logic [4*120:0] result;
          result = echo_results.pop_front();
          res_valid <= '1;
          res_data <= result[4*120-1:0];
        end else begin
          res_valid <= '0;
        end
      end
    end
  end

  // INPUT HOST
  int input_gap_percent = 30;
  int input_next;
  int input_end;
  logic input_hold = 1'b0;       // no new beat is offered

  int input_jump_from = -1;     // the host goes on at input_jump_to after this beat
  int input_jump_to;
  bit ready_before = 1'b0;
  bit run_input_open = 1'b0;     // from START to the run's last input beat
  bit drop_window = 1'b0;        // a sweep is dropped after a soft reset

  always @(posedge clk) begin
    if (!hard_rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (!run_input_open && !drop_window) begin
        errors++;
        $error("input beat %0d taken outside a run and outside a drop", input_next);
      end
      if (drop_window && s_axis_tlast) drop_window = 1'b0;
      if (run_input_open && input_next == run_first_beat[current_run] + run_beats[current_run] - 1) begin
        run_input_open = 1'b0;
      end
      input_next++;
      if (input_next == input_jump_from) begin
        input_next = input_jump_to;
        input_jump_from = -1;
      end
      s_axis_tvalid <= 1'b0;
    end
    if (drop_window && !run_input_open && s_axis_tready && ready_before) begin
      errors++;
      $error("s_axis_tready high in consecutive cycles while a sweep is dropped between runs");
    end
    ready_before = s_axis_tready;
    if (hard_rst_n && (!s_axis_tvalid || s_axis_tready) && !input_hold && input_next < input_end
        && $urandom_range(99) >= input_gap_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beats_in[input_next][1023:0];
      s_axis_tlast <= beats_in[input_next][1024];
    end
  end

  // OUTPUT HOST
  typedef enum {READY_RANDOM, READY_TOGGLE, READY_HOLD, READY_UNKNOWN} ready_mode_t;
  ready_mode_t ready_mode = READY_RANDOM;
  int output_stall_percent = 30;
  int output_next;
  int output_in_sweep = 0;
  int expect_abort = 0;
  int first_output_cycle, last_output_cycle, cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_abort) begin
        if (m_axis_tdata !== {1'b1, 1023'd0} || m_axis_tlast !== 1'b1) begin
          errors++;
          $error("abort beat expected, got %h", m_axis_tdata);
        end
        expect_abort = 0;
      end else begin
        if (m_axis_tdata !== beats_out[output_next][1023:0] || m_axis_tlast !== beats_out[output_next][1024]) begin
          errors++;
          if (errors < 10) $error("output beat %0d differs", output_next);
        end
        if (output_next == run_first_beat[current_run]) first_output_cycle = cycle;
        last_output_cycle = cycle;
        output_next++;
        output_in_sweep = (output_in_sweep + 1) % 512;
      end
    end
    case (ready_mode)
      READY_TOGGLE:  m_axis_tready <= ~m_axis_tready;
      READY_HOLD:    m_axis_tready <= 1'b0;
      READY_UNKNOWN: m_axis_tready <= 1'bx;
      default:       m_axis_tready <= $urandom_range(99) >= output_stall_percent;
    endcase
  end

  // STREAM RULES
  // The handshake outputs must be 0, not unknown, in reset and until the
  // second edge after it, since the unit registers its reset once.
  bit            reset_seen = 1'b0;      // the unit's own reset register has been loaded
  int            reset_edges = 0;
  int            released_edges = 0;
  bit            held = 1'b0;
  logic [1023:0] held_data;
  logic          held_last;
  int            reset_edge_handshakes = 0;

  always @(posedge clk) begin
    if (reset_seen && released_edges < 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      errors++;
      $error("a stream port is ready or valid (%b %b) in reset or in the cycle after it", s_axis_tready, m_axis_tvalid);
    end
    if (reset_seen && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast))) begin
      errors++;
      if (errors < 10) $error("a stream control output is unknown");
    end

    // an output beat not taken stays on offer unchanged
    if (held && part_rst_n && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
      errors++;
      if (errors < 10) $error("output beat withdrawn or changed before it was taken");
    end
    held = part_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    // input beats only inside a run or a drop, and every other cycle in a
    // drop between runs
    if (!part_rst_n && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) reset_edge_handshakes++;

    if (!part_rst_n) begin
      reset_edges++;
      released_edges = 0;
    end else begin
      released_edges++;
    end
    reset_seen = reset_edges >= 2;
  end

  // THROUGHPUT
  int input_stall_cycles = 0;
  always @(posedge clk) begin
    if (busy && s_axis_tvalid && !s_axis_tready) input_stall_cycles++;
  end



  // SEQUENCE
  task automatic configure(int run);
    cfg_depth = runs[run][95:84];
    cfg_tiles = runs[run][83:72];
    cfg_field_exp = runs[run][71:0];
    current_run = run;
  endtask

  task automatic pulse_start();
    @(posedge clk);
    start <= 1'b1;
    run_input_open = 1'b1;
    @(posedge clk);
    start <= 1'b0;
  endtask

  task automatic run_to_end(int run);
    configure(run);
    pulse_start();
    wait (done);
    @(posedge clk);
    if (output_next != run_first_beat[run] + run_beats[run]) begin
      errors++;
      $error("run %0d ended after %0d beats", run, output_next - run_first_beat[run]);
    end
    if (sts_input_saturated !== runs[run][96]) begin
      errors++;
      $error("run %0d: input_saturated %0b", run, sts_input_saturated);
    end
    $display("run %0d: %0d beats out in %0d cycles, %0d input stall cycles", run,
             run_beats[run], last_output_cycle - first_output_cycle + 1, input_stall_cycles);
  endtask

  // With offer_new set, the host starts a new input sweep while the engine
  // quiesces, and that whole sweep must then be dropped.
  task automatic soft_reset(bit offer_new, bit then_next = 1'b0);
    logic offered;
    int sweep_open;
    input_hold = 1'b1;
    @(posedge clk);
    seq_quiesce <= 1'b1;
    repeat (4) @(posedge clk);
    if (offer_new) begin
      input_end = input_next + 1;
      input_hold = 1'b0;
      wait (s_axis_tvalid);
      @(posedge clk);
      input_hold = 1'b1;
    end
    wait (sts_quiet);
    $display("soft reset: quiet at cycle %0d after %0d beats in and %0d out", cycle,
             input_next - run_first_beat[current_run], output_next - run_first_beat[current_run]);
    @(posedge clk);
    soft_hold <= 1'b1;
    repeat (16) @(posedge clk);
    soft_hold <= 1'b0;
    seq_quiesce <= 1'b0;
    run_input_open = 1'b0;
    expect_abort = output_in_sweep != 0;
    output_in_sweep = 0;
    // the host finishes the sweep that it had started or offered
    offered = s_axis_tvalid;
    sweep_open = (input_next % 512) != 0 || offered;
    if (sweep_open) begin
      input_end = (input_next / 512 + 1) * 512;
      drop_window = 1'b1;
    end
    input_hold = 1'b0;
    if (!then_next) wait (input_next == input_end);
  endtask

  // A hard reset whose first edge carries an input handshake while an
  // output beat waits in the output register. The host resets its side too.
  task automatic hard_reset_in_traffic(ready_mode_t ready_in_reset);
    int tries = 0;
    input_gap_percent = 0;
    ready_mode = READY_HOLD;
    while (!(m_axis_tvalid && !m_axis_tready && s_axis_tvalid && s_axis_tready)) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) begin
        errors++;
        $error("bench fault: no input handshake beside a held output beat");
        break;
      end
    end
    reset_edge_handshakes = 0;
    input_hold = 1'b1;
    hard_rst_n = 1'b0;
    ready_mode = ready_in_reset;
    repeat (16) @(posedge clk);
    if (reset_edge_handshakes != 1) begin
      errors++;
      $error("bench fault: %0d input handshakes on the edges of the hard reset", reset_edge_handshakes);
    end
    @(negedge clk);
    hard_rst_n = 1'b1;
    ready_mode = READY_RANDOM;
    run_input_open = 1'b0;
    drop_window = 1'b0;
    expect_abort = 0;
    output_in_sweep = 0;
    input_jump_from = -1;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int reset_after;
    if ($value$plusargs("echo_delay=%d", ECHO_DELAY)) ;
    repeat (20) @(posedge clk);
    hard_rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // two runs back to back, the second at full rate
    input_next = 0;
    input_end = run_first_beat[2];
    output_next = 0;
    run_to_end(0);
    input_gap_percent = 0;
    output_stall_percent = 0;
    input_stall_cycles = 0;
    run_to_end(1);
    if (last_output_cycle - first_output_cycle + 1 > run_beats[1] * 9 / DERIV_OPS + 8) begin
      errors++;
      $error("full-rate run took %0d cycles for %0d beats", last_output_cycle - first_output_cycle + 1, run_beats[1]);
    end

    // a soft reset in the middle of the third run, then the run again
    input_gap_percent = 20;
    output_stall_percent = 40;
    input_end = run_first_beat[2] + run_beats[2];
    configure(2);
    pulse_start();
    reset_after = run_first_beat[2] + 700 + $urandom_range(300);
    wait (output_next >= reset_after);
    soft_reset(1'b0);
    if (sts_input_saturated !== 1'b0 || busy !== 1'b0) begin
      errors++;
      $error("state kept through the soft reset");
    end
    wait (!expect_abort);
    input_next = run_first_beat[2];
    input_end = run_first_beat[2] + run_beats[2];
    output_next = run_first_beat[2];
    run_to_end(2);

    // a soft reset at the end of an input sweep, with the first beat of the
    // next sweep on offer, then the first run again
    input_gap_percent = 10;
    output_stall_percent = 10;
    input_next = 0;
    output_next = 0;
    input_end = 2048;
    configure(0);
    pulse_start();
    wait (input_next == 2048);
    soft_reset(1'b1);
    if (input_next != 2560) begin
      errors++;
      $error("the host finished at beat %0d", input_next);
    end
    wait (!expect_abort);
    input_next = 0;
    output_next = 0;
    input_end = run_beats[0];
    run_to_end(0);

    // the drop after a soft reset ends with tlast while the host already
    // offers the first beat of the next run behind it, and the first beat of
    // run 1 follows the last of that run at full rate
    input_gap_percent = 0;
    output_stall_percent = 10;
    input_next = 0;
    output_next = 0;
    input_end = run_beats[0];
    configure(0);
    pulse_start();
    wait (input_next == 1300);
    soft_reset(1'b0, 1'b1);
    input_jump_from = input_end;
    input_jump_to = 0;
    input_end = run_first_beat[2];
    wait (input_jump_from == -1);
    repeat (60) @(posedge clk);
    if (input_next != 0 || !s_axis_tvalid) begin
      errors++;
      $error("the first beat of the next run was taken before its START");
    end
    wait (!expect_abort);
    output_next = 0;
    run_to_end(0);

    // m_axis_tready low for 3000 cycles with a full store, then toggling
    // in every cycle to the end of the run
    input_next = run_first_beat[1];
    output_next = run_first_beat[1];
    input_end = run_first_beat[1] + run_beats[1];
    fork
      run_to_end(1);
      begin
        wait (output_next >= run_first_beat[1] + 1000);
        ready_mode = READY_HOLD;
        repeat (3000) @(posedge clk);
        if (output_next >= run_first_beat[1] + 1010 || m_axis_tvalid !== 1'b1) begin
          errors++;
          $error("long output stall: %0d beats taken, tvalid %b", output_next - run_first_beat[1], m_axis_tvalid);
        end
        ready_mode = READY_TOGGLE;
      end
    join
    ready_mode = READY_RANDOM;

    // a hard reset in mid-traffic, then the run again
    input_next = run_first_beat[2];
    output_next = run_first_beat[2];
    input_end = run_first_beat[2] + run_beats[2];
    configure(2);
    pulse_start();
    wait (output_next >= run_first_beat[2] + 300);
    hard_reset_in_traffic(READY_HOLD);
    if (sts_input_saturated !== 1'b0 || sts_framing_error !== 1'b0 || busy !== 1'b0) begin
      errors++;
      $error("state kept through the hard reset");
    end
    input_gap_percent = 20;
    input_next = run_first_beat[2];
    output_next = run_first_beat[2];
    input_hold = 1'b0;
    run_to_end(2);

    // framing: tlast on the third beat of a sweep
    if (sts_framing_error !== 1'b0) begin
      errors++;
      $error("framing error without cause");
    end
    beats_in[2][1024] = 1'b1;
    input_next = 0;
    input_end = 3;
    configure(0);
    pulse_start();
    repeat (40) @(posedge clk);
    if (sts_framing_error !== 1'b1) begin
      errors++;
      $error("misplaced tlast not reported");
    end

    // m_axis_tready unknown through a hard reset, which AXI4-Stream allows,
    // then a run
    hard_rst_n = 1'b0;
    ready_mode = READY_UNKNOWN;
    repeat (16) @(posedge clk);
    @(negedge clk);
    hard_rst_n = 1'b1;
    ready_mode = READY_RANDOM;
    run_input_open = 1'b0;
    beats_in[2][1024] = 1'b0;
    repeat (50) @(posedge clk);
    if (errors == 0) begin
      input_gap_percent = 20;
      input_next = 0;
      output_next = 0;
      input_end = run_beats[0];
      run_to_end(0);
    end

    if (errors == 0) begin
      $display("PASS stream");
    end else begin
      $error("FAIL stream: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #8000000;
    $error("FAIL stream: timeout");
    $finish;
  end

endmodule
