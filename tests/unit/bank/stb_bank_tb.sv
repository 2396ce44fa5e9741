// Unit bench of four banks and the crossbar: plane store rules, set contents and result order.
module stb_bank_tb;

  import stb_pkg::*;

  // SETTINGS
  int depth = 4;
  int tiles = 2;
  int runs = 2;
  int hold_percent = 10;
  int seed = 1;
  int drain_slots = 64;
  bit passthrough = 0;       // the arithmetic unit is a stand-in that returns the old values
  int config_trials = 20;
  logic [11:0] stagger;
  logic [FIELDS*EXP_BITS-1:0] field_exp = '0;
  logic [FIELDS*EXP_BITS-1:0] sum_exp = '0;
  logic [COEF_KINDS*EXP_BITS-1:0] coef_exp = '0;

  localparam int SET_BITS = 720;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // SEQUENCER AND STREAM STAND-IN
  logic seq_run = 1'b0;
  logic seq_phase = PHASE_V;
  logic seq_issue = 1'b0;
  logic seq_start = 1'b0;
  logic [BANKS-1:0] cw_valid = '0;
  logic [BANKS-1:0][CELL_WORD_BITS-1:0] cw_data = '0;
  logic [BANKS-1:0] res_valid;
  logic [BANKS-1:0][RESULT_BITS-1:0] res_data;
  logic [BANKS-1:0][XTAP_OUT_BITS-1:0] xo_data;
  logic [BANKS-1:0][XTAP_IN_BITS-1:0] xi_data;
  logic [BANKS-1:0] saturated;
  logic cfg_write = 1'b0;
  logic [2:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    stb_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (3'd0),
      .scan_out      (),
      .seq_run       (seq_run),
      .seq_phase     (seq_phase),
      .seq_issue     (seq_issue),
      .seq_start     (seq_start),
      .cw_valid      (cw_valid[b]),
      .cw_data       (cw_data[b]),
      .res_valid     (res_valid[b]),
      .res_data      (res_data[b]),
      .xo_data       (xo_data[b]),
      .xi_data       (xi_data[b]),
      .cfg_bank      (2'(b)),
      .cfg_write     (cfg_write),
      .cfg_address   (cfg_address),
      .cfg_data      (cfg_data),
      .sts_saturated (saturated[b])
    );
  end

  stb_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .cfg_stagger (stagger[5:0]),
    .xo_data     (xo_data),
    .xi_data     (xi_data)
  );

  // FIELD VALUES
  // Every sample is a hash of field, plane and column, so a misplaced tap shows.
  function automatic logic [19:0] value(int field, int plane, int x, int y);
    int unsigned h;
    h = 32'(plane * 131 + x * 37 + y * 1009 + field * 7919 + 12345) * 32'd2654435761;
    return 20'(h >> 12);
  endfunction

  // Fields 0-5 stress (cell word order), 6-8 velocity, 9-16 coefficients
  function automatic logic [CELL_WORD_BITS-1:0] cell_word_of(int sweep, int x, int y);
    logic [CELL_WORD_BITS-1:0] word;
    for (int f = 0; f < 6; f++) begin
      word[20*f +: 20] = value(f, sweep + 2, x, y);
    end
    for (int f = 0; f < 3; f++) begin
      word[120 + 20*f +: 20] = value(6 + f, sweep, x, y);
    end
    for (int c = 0; c < 8; c++) begin
      word[180 + 16*c +: 16] = 16'(value(9 + c, sweep, x, y));
    end
    return word;
  endfunction

  // Sample as a tap sees it: zero outside the tile, the plane range or the run
  function automatic logic [19:0] tap_value(int field, int plane, int x, int y, int centre);
    if (x < 0 || x > 31 || y < 0 || y > 31) return '0;
    if (plane < 0 || plane >= depth * tiles) return '0;
    if (plane / depth != centre / depth || centre < 0) return '0;
    return value(field, plane, x, y);
  endfunction

  function automatic logic [79:0] derivative(int field, int axis, logic backward, int plane, int x, int y, int centre);
    logic [79:0] taps;
    for (int k = 0; k < 4; k++) begin
      int offset;
      offset = k - (backward ? 2 : 1);
      taps[20*k +: 20] = tap_value(field, plane + ((axis == 2) ? offset : 0),
                                   x + ((axis == 0) ? offset : 0), y + ((axis == 1) ? offset : 0), centre);
    end
    return taps;
  endfunction

  // Velocity update set of plane p at (x, y)
  function automatic logic [SET_BITS-1:0] velocity_set(int p, int x, int y);
    logic [SET_BITS-1:0] taps;
    taps[0 +: 80] = derivative(0, 0, stagger[0], p, x, y, p);
    taps[80 +: 80] = derivative(3, 1, stagger[6], p, x, y, p);
    taps[160 +: 80] = derivative(4, 2, 1'b1, p, x, y, p);
    taps[240 +: 80] = derivative(3, 0, stagger[1], p, x, y, p);
    taps[320 +: 80] = derivative(1, 1, stagger[7], p, x, y, p);
    taps[400 +: 80] = derivative(5, 2, 1'b1, p, x, y, p);
    taps[480 +: 80] = derivative(4, 0, stagger[2], p, x, y, p);
    taps[560 +: 80] = derivative(5, 1, stagger[8], p, x, y, p);
    taps[640 +: 80] = derivative(2, 2, 1'b0, p, x, y, p);
    return taps;
  endfunction

  // Stress update set of plane q at (x, y); the stand-in unit returns old values,
  // so the new velocity equals the input velocity
  function automatic logic [SET_BITS-1:0] stress_set(int q, int x, int y);
    logic [SET_BITS-1:0] taps;
    taps[0 +: 80] = derivative(6, 0, stagger[3], q, x, y, q);
    taps[80 +: 80] = derivative(7, 1, stagger[10], q, x, y, q);
    taps[160 +: 80] = derivative(8, 2, 1'b1, q, x, y, q);
    taps[240 +: 80] = derivative(6, 1, stagger[9], q, x, y, q);
    taps[320 +: 80] = derivative(7, 0, stagger[4], q, x, y, q);
    taps[400 +: 80] = derivative(6, 2, 1'b0, q, x, y, q);
    taps[480 +: 80] = derivative(8, 0, stagger[5], q, x, y, q);
    taps[560 +: 80] = derivative(7, 2, 1'b0, q, x, y, q);
    taps[640 +: 80] = derivative(8, 1, stagger[11], q, x, y, q);
    return taps;
  endfunction

  // DRIVER
  int slot_time = 0;
  int errors = 0;

  task automatic drive_slot(input logic issue, input logic first, input int slot, input logic have_input);
    int sweep;
    int row;
    int group;
    // Inputs change on the falling edge, clear of the edge that takes them
    seq_run <= 1'b1;
    seq_issue <= issue;
    seq_start <= first;
    seq_phase <= PHASE_V;
    @(negedge clk);
    seq_phase <= PHASE_S;
    @(negedge clk);
    seq_run <= 1'b0;
    seq_issue <= 1'b0;
    seq_start <= 1'b0;
    if (issue) begin
      sweep = slot / 256 - 2;
      row = (slot % 256) / 8;
      group = slot % 8;
      for (int b = 0; b < BANKS; b++) begin
        cw_valid[b] <= have_input;
        cw_data[b] <= have_input ? cell_word_of(sweep, 4 * group + b, row) : {CELL_WORD_BITS{1'b1}};
      end
    end
  endtask

  task automatic run_once();
    int planes;
    int slots;
    int slot;
    logic first;
    planes = depth * tiles;
    slots = 256 * (planes + 4) + drain_slots;
    slot = 0;
    first = 1'b1;
    while (slot < slots) begin
      if ($urandom_range(99) < hold_percent) begin
        @(negedge clk);
        @(negedge clk);
      end else begin
        logic issue;
        issue = ((slot_time % 9) < DERIV_OPS);
        slot_time++;
        drive_slot(issue, first && issue, slot, (slot < 256 * (planes + 2)) ? 1'b1 : 1'b0);
        if (issue) begin
          first = 1'b0;
          slot++;
        end
      end
    end
    for (int cycle = 0; cycle < 64; cycle++) begin
      drive_slot(1'b0, 1'b0, 0, 1'b0);
    end
  endtask

  // CONFIGURATION PORT
  function automatic logic [31:0] config_word(int index);
    case (index)
      0: return {stagger, 10'(tiles), 10'(depth)};
      1: return field_exp[31:0];
      2: return field_exp[63:32];
      3: return 32'(field_exp[71:64]);
      4: return sum_exp[31:0];
      5: return sum_exp[63:32];
      6: return 32'(sum_exp[71:64]);
      default: return 32'(coef_exp);
    endcase
  endfunction

  // Bits that the word leaves unused are set, to show that they are ignored
  function automatic logic [31:0] padded_word(int index);
    case (index)
      3, 6: return config_word(index) | 32'hFFFF_FF00;
      7: return config_word(index) | 32'hFF00_0000;
      default: return config_word(index);
    endcase
  endfunction

  // The eight words on consecutive cycles, as the control block sends them
  task automatic write_config();
    for (int index = 0; index < 8; index++) begin
      cfg_write <= 1'b1;
      cfg_address <= 3'(index);
      cfg_data <= padded_word(index);
      @(negedge clk);
    end
    cfg_write <= 1'b0;
    cfg_address <= 3'($urandom);
    cfg_data <= $urandom;
    repeat (2) @(negedge clk);
  endtask

  // Words in a random order with gaps, and bus values with the strobe low
  task automatic write_config_scattered();
    int order [8];
    for (int index = 0; index < 8; index++) order[index] = index;
    order.shuffle();
    foreach (order[i]) begin
      repeat ($urandom_range(0, 2)) begin
        cfg_write <= 1'b0;
        cfg_address <= 3'($urandom);
        cfg_data <= $urandom;
        @(negedge clk);
      end
      cfg_write <= 1'b1;
      cfg_address <= 3'(order[i]);
      cfg_data <= padded_word(order[i]);
      @(negedge clk);
    end
    cfg_write <= 1'b0;
    cfg_address <= 3'($urandom);
    cfg_data <= $urandom;
    repeat (2) @(negedge clk);
  endtask

  // Configuration registers of each bank, in word order
  localparam int CONFIG_BITS = 32 + 2 * FIELDS * EXP_BITS + COEF_KINDS * EXP_BITS;
  logic [BANKS-1:0][CONFIG_BITS-1:0] held_config;

  for (genvar b = 0; b < BANKS; b++) begin : g_held
    assign held_config[b] = {g_bank[b].u_bank.coef_exp, g_bank[b].u_bank.sum_exp, g_bank[b].u_bank.field_exp,
                             g_bank[b].u_bank.stagger, g_bank[b].u_bank.tiles, g_bank[b].u_bank.depth};
  end

  task automatic check_config(string label);
    logic [CONFIG_BITS-1:0] expected;
    expected = {coef_exp, sum_exp, field_exp, stagger, 10'(tiles), 10'(depth)};
    for (int b = 0; b < BANKS; b++) begin
      if (held_config[b] !== expected) begin
        $display("%s: bank %0d holds %h, expected %h", label, b, held_config[b], expected);
        errors++;
      end
    end
  endtask

  // Reset values, then random contents through both kinds of write
  task automatic test_config_port();
    int run_depth;
    int run_tiles;
    logic [11:0] run_stagger;
    run_depth = depth;
    run_tiles = tiles;
    run_stagger = stagger;
    depth = int'(RESET_DEPTH);
    tiles = int'(RESET_TILES);
    stagger = RESET_STAGGER;
    check_config("reset");
    for (int trial = 0; trial < config_trials; trial++) begin
      depth = $urandom_range(0, 1023);
      tiles = $urandom_range(0, 1023);
      stagger = 12'($urandom);
      field_exp = {$urandom, $urandom, $urandom};
      sum_exp = {$urandom, $urandom, $urandom};
      coef_exp = 24'($urandom);
      if (trial % 2 == 0) begin
        write_config();
      end else begin
        write_config_scattered();
      end
      check_config($sformatf("trial %0d", trial));
    end
    depth = run_depth;
    tiles = run_tiles;
    stagger = run_stagger;
    field_exp = '0;
    sum_exp = '0;
    coef_exp = '0;
  endtask

  // RESULT CHECK
  // A result is taken in a cycle that follows a run cycle, as the stream unit does.
  logic run_seen;
  int pairs [BANKS];
  int half [BANKS];
  logic [59:0] velocity_half [BANKS];

  always_ff @(posedge clk) begin
    run_seen <= seq_run;
  end

  function automatic void check_pair(int b, int index, logic [59:0] velocity, logic [119:0] stress);
    int sweep;
    int row;
    int group;
    int x;
    logic [59:0] velocity_expected;
    logic [119:0] stress_expected;
    sweep = index / 256;
    row = (index % 256) / 8;
    group = index % 8;
    x = 4 * group + b;
    velocity_expected = '0;
    stress_expected = '0;
    if (sweep < depth * tiles) begin
      for (int f = 0; f < 3; f++) velocity_expected[20*f +: 20] = value(6 + f, sweep, x, row);
    end
    if (sweep >= 2) begin
      for (int f = 0; f < 6; f++) stress_expected[20*f +: 20] = value(f, sweep - 2, x, row);
    end
    if (!passthrough) begin
      // Only the halves that must be zero are known without a model
      if (sweep < depth * tiles) velocity_expected = velocity;
      if (sweep >= 2) stress_expected = stress;
    end
    if (velocity !== velocity_expected || stress !== stress_expected) begin
      if (errors < 20) $display("pair %0d bank %0d (sweep %0d, x %0d, y %0d): got %h %h expected %h %h",
                                index, b, sweep, x, row, velocity, stress, velocity_expected, stress_expected);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && run_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        if (res_valid[b]) begin
          if (half[b] == 0) begin
            velocity_half[b] = res_data[b][59:0];
            if (res_data[b][119:60] != '0) errors++;
            half[b] = 1;
          end else begin
            check_pair(b, pairs[b], velocity_half[b], res_data[b]);
            pairs[b]++;
            half[b] = 0;
          end
        end
      end
    end
  end

  // SET CHECK
  // Kept sets come in raster order from output sweep 0, one of each kind per position.
  int velocity_sets [BANKS];
  int stress_sets [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && g_bank[b].u_bank.present && g_bank[b].u_bank.present_tag[0]) begin
        int index;
        int sweep;
        int row;
        int x;
        logic [SET_BITS-1:0] expected;
        logic [119:0] old_expected;
        if (g_bank[b].u_bank.phase == PHASE_V) begin
          index = velocity_sets[b];
          velocity_sets[b]++;
        end else begin
          index = stress_sets[b];
          stress_sets[b]++;
        end
        sweep = index / 256;
        row = (index % 256) / 8;
        x = 4 * (index % 8) + b;
        old_expected = '0;
        if (g_bank[b].u_bank.phase == PHASE_V) begin
          expected = velocity_set(sweep, x, row);
          if (sweep < depth * tiles) begin
            for (int f = 0; f < 3; f++) old_expected[20*f +: 20] = value(6 + f, sweep, x, row);
          end
        end else begin
          expected = stress_set(sweep - 2, x, row);
          if (sweep >= 2) begin
            for (int f = 0; f < 6; f++) old_expected[20*f +: 20] = value(f, sweep - 2, x, row);
          end
        end
        // The stress set holds new velocities, which are known only with the stand-in
        if (!passthrough && g_bank[b].u_bank.phase == PHASE_S) begin
          expected = g_bank[b].u_bank.set_taps;
        end
        if (g_bank[b].u_bank.set_taps !== expected || g_bank[b].u_bank.set_old !== old_expected) begin
          if (errors < 20) begin
            $display("%s set %0d bank %0d (sweep %0d, x %0d, y %0d) differs", 
                     (g_bank[b].u_bank.phase == PHASE_V) ? "velocity" : "stress", index, b, sweep, x, row);
            for (int j = 0; j < 9; j++) begin
              if (g_bank[b].u_bank.set_taps[80*j +: 80] !== expected[80*j +: 80])
                $display("  job %0d got %h expected %h", j, g_bank[b].u_bank.set_taps[80*j +: 80], expected[80*j +: 80]);
            end
            if (g_bank[b].u_bank.set_old !== old_expected)
              $display("  old got %h expected %h", g_bank[b].u_bank.set_old, old_expected);
          end
          errors++;
        end
      end
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("depth=%d", depth));
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("config_trials=%d", config_trials));
    passthrough = $test$plusargs("passthrough");
    void'($urandom(seed));
    stagger = 12'($urandom);
    $display("depth %0d tiles %0d runs %0d hold %0d%% stagger %h ops %0d", depth, tiles, runs, hold_percent, stagger, DERIV_OPS);
    for (int b = 0; b < BANKS; b++) begin
      pairs[b] = 0;
      half[b] = 0;
    end
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    test_config_port();
    for (int r = 0; r < runs; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        pairs[b] = 0;
        velocity_sets[b] = 0;
        stress_sets[b] = 0;
      end
      // every run after the first takes a new stagger
      if (r > 0) begin
        stagger = 12'($urandom);
        $display("run %0d stagger %h", r, stagger);
      end
      write_config();
      check_config($sformatf("run %0d", r));
      run_once();
      for (int b = 0; b < BANKS; b++) begin
        if (pairs[b] != 256 * (depth * tiles + 2) || half[b] != 0) begin
          $display("run %0d bank %0d: %0d pairs, expected %0d", r, b, pairs[b], 256 * (depth * tiles + 2));
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("PASS %0d pairs per bank and run", 256 * (depth * tiles + 2));
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
