// Bank partition: plane store, tap windows and update arithmetic for every fourth column.
module stb_bank
  import stb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0] scan_in,                           // scan is stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0] scan_out,
  input  logic seq_run,
  input  logic seq_phase,
  input  logic seq_issue,
  input  logic seq_start,
  input  logic cw_valid,
  input  logic [CELL_WORD_BITS-1:0] cw_data,
  output logic res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [XTAP_OUT_BITS-1:0] xo_data,
  input  logic [XTAP_IN_BITS-1:0] xi_data,
  input  logic [1:0] cfg_bank,                          // index of this bank, tied per instance
  input  logic cfg_write,
  input  logic [2:0] cfg_address,                       // word of the run configuration
  input  logic [31:0] cfg_data,
  output logic sts_saturated
);

  // PIPELINE OFFSETS
  // Offsets count issued slots from seq_start to the slot in which a stage
  // works on raster position 0. The stress update trails the velocity update
  // by STRESS_LEAD - 1 slots, enough for the new velocity to come back.
  localparam int MATH_LATENCY = (DERIV_OPS == 9) ? 8 : 46 - 4 * DERIV_OPS;   // run cycles from a set to its result, at most
  localparam int RESULT_SLOTS = (MATH_LATENCY + 2) / 2;
  localparam int LEAD = 1;
  localparam int UPDATE = LEAD + 16;
  localparam int ASSEMBLY = UPDATE + 1;
  localparam int STRESS_LEAD = ASSEMBLY + 1 + RESULT_SLOTS;
  localparam int STRESS_UPDATE = STRESS_LEAD + 16;
  localparam int STRESS_ASSEMBLY = STRESS_UPDATE + 1;
  localparam int OLD_STRESS_DELAY = STRESS_LEAD - 1;
  localparam int TAP_ENTRIES = (DERIV_OPS == 9) ? 1 : 3;
  localparam int TAP_DELAY = 15;
  localparam int ROW_DELAY = 32;
  localparam int PLANE_DELAY = 16;
  localparam int CELL_DELAY = 17;
  localparam int RESULT_ENTRIES = RESULT_SLOTS + 1;

  // Samples in a stress word and in a velocity word
  localparam int SXX = 0;
  localparam int SYY = 1;
  localparam int SZZ = 2;
  localparam int SXY = 3;
  localparam int SXZ = 4;
  localparam int SYZ = 5;
  localparam int VX = 0;
  localparam int VY = 1;
  localparam int VZ = 2;

  // Stage indices of the row, plane and x delay lines
  localparam int ROW_MINUS_2 = 31;
  localparam int ROW_MINUS_1 = 23;
  localparam int ROW_CENTRE = 15;
  localparam int ROW_PLUS_1 = 7;
  localparam int GROUP_NEXT = 12;
  localparam int GROUP_CENTRE = 13;
  localparam int GROUP_PREVIOUS = 14;

  assign scan_out = '0;

  // HELPERS
  function automatic logic [4:0] rotate5(input logic [4:0] ring, input int steps);
    rotate5 = ring;
    for (int step = 0; step < steps; step++) begin
      rotate5 = {rotate5[3:0], rotate5[4]};
    end
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] sample(input logic [119:0] word, input int index);
    sample = word[SAMPLE_BITS*index +: SAMPLE_BITS];
  endfunction

  // Four taps from the samples at offsets -2 to +2, zero where ok is low
  function automatic logic [4*SAMPLE_BITS-1:0] order_taps(
    input logic [4:0][SAMPLE_BITS-1:0] samples,
    input logic [4:0] ok,
    input logic backward
  );
    logic [4:0][SAMPLE_BITS-1:0] kept;
    for (int offset = 0; offset < 5; offset++) begin
      kept[offset] = ok[offset] ? samples[offset] : '0;
    end
    order_taps = backward ? {kept[3], kept[2], kept[1], kept[0]} : {kept[4], kept[3], kept[2], kept[1]};
  endfunction

  // Four x taps from the three imported samples and the own column
  function automatic logic [4*SAMPLE_BITS-1:0] x_taps(
    input logic [2:0][SAMPLE_BITS-1:0] imported,
    input logic [SAMPLE_BITS-1:0] own,
    input logic backward
  );
    x_taps = backward ? {imported[2], own, imported[1], imported[0]} : {imported[2], imported[1], own, imported[0]};
  endfunction

  // RESET REGISTER
  // The partition reset lands on a flop, which then drives every register
  // and clock gate of the bank with a full cycle to spread.
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // COMMAND INPUT REGISTER
  logic run;
  logic phase;
  logic issue;
  logic start;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      run <= 1'b0;
      phase <= PHASE_V;
      issue <= 1'b0;
      start <= 1'b0;
    end else begin
      run <= seq_run;
      phase <= seq_phase;
      issue <= seq_issue;
      start <= seq_start;
    end
  end

  logic issued_v;
  logic issued_s;

  assign issued_v = run & issue & (phase == PHASE_V);
  assign issued_s = run & issue & (phase == PHASE_S);

  // CLOCK GATES
  // run_clk ticks in every run cycle, slot_clk in both cycles of an issued
  // slot, v_clk and s_clk in one of them.
  logic run_clk;
  logic slot_clk;
  logic v_clk;
  logic s_clk;

  stb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  stb_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      ((run & issue) | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  stb_clock_gate u_v_gate (
    .clk         (clk),
    .enable      (issued_v | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (v_clk)
  );

  stb_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (issued_s | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  // CONFIGURATION INPUT REGISTER
  logic config_write;
  logic [2:0] config_address;
  logic [31:0] config_data;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_address;
    config_data <= cfg_data;
  end

  // CONFIGURATION REGISTERS
  logic [1:0] bank;
  logic [DEPTH_BITS-1:0] depth;
  logic [DEPTH_BITS-1:0] tiles;
  logic [11:0] stagger;
  logic [FIELDS*EXP_BITS-1:0] field_exp;
  logic [FIELDS*EXP_BITS-1:0] sum_exp;
  logic [COEF_KINDS*EXP_BITS-1:0] coef_exp;
  logic [DEPTH_BITS-1:0] last_plane;
  logic [DEPTH_BITS-1:0] second_last_plane;
  logic [DEPTH_BITS:0] tile_after_run;

  always_ff @(posedge clk) begin
    bank <= cfg_bank;
  end

  // Word writes
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      depth <= RESET_DEPTH;
      tiles <= RESET_TILES;
      stagger <= RESET_STAGGER;
      field_exp <= '0;
      sum_exp <= '0;
      coef_exp <= '0;
    end else if (config_write) begin
      case (config_address)
        3'd0: {stagger, tiles, depth} <= config_data;
        3'd1: field_exp[31:0] <= config_data;
        3'd2: field_exp[63:32] <= config_data;
        3'd3: field_exp[71:64] <= config_data[7:0];
        3'd4: sum_exp[31:0] <= config_data;
        3'd5: sum_exp[63:32] <= config_data;
        3'd6: sum_exp[71:64] <= config_data[7:0];
        default: coef_exp <= config_data[23:0];
      endcase
    end
  end

  // Derived from the registered copies, to keep the port paths short
  always_ff @(posedge clk) begin
    last_plane <= depth - 1'b1;
    second_last_plane <= depth - DEPTH_BITS'(2);
    tile_after_run <= {1'b0, tiles} + 1'b1;
  end

  // Group of each imported x tap, per tap set (stress, velocity), field and tap
  logic [1:0][2:0][2:0] tap_from_previous;
  logic [1:0][2:0][2:0] tap_from_next;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int field = 0; field < 3; field++) begin
        for (int tap = 0; tap < 3; tap++) begin
          int offset;
          int column;
          if (stagger[3*set + field]) begin
            offset = (tap == 0) ? -2 : ((tap == 1) ? -1 : 1);
          end else begin
            offset = (tap == 0) ? -1 : ((tap == 1) ? 1 : 2);
          end
          column = int'(bank) + offset;
          tap_from_previous[set][field][tap] = (column < 0);
          tap_from_next[set][field][tap] = (column > 3);
        end
      end
    end
  end

  // CELL WORD REGISTER
  logic cell_valid;
  logic [CELL_WORD_BITS-1:0] cell_data;
  logic [CELL_WORD_BITS-1:0] cell_word;
  logic [119:0] cell_stress;
  logic [59:0] cell_velocity;
  logic [127:0] cell_coef;

  always_ff @(posedge s_clk) begin
    if (!bank_rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cw_valid;
    end
  end

  always_ff @(posedge s_clk) begin
    cell_data <= cw_data;
  end

  // A missing cell word reads as zeros during the drain
  assign cell_word = cell_valid ? cell_data : '0;
  assign cell_stress = cell_word[119:0];
  assign cell_velocity = cell_word[179:120];
  assign cell_coef = cell_word[307:180];

  // POSITIONS
  logic lead_valid;
  logic [2:0] lead_group;
  logic [4:0] lead_row;
  logic [DEPTH_BITS:0] lead_tile;
  logic [4:0] lead_ring5;
  logic [2:0] lead_ring3;

  logic update_valid;
  logic [2:0] update_group;
  logic [DEPTH_BITS:0] update_tile;
  logic [4:0] update_row;
  logic [4:0] update_ring5;

  logic assembly_valid;
  logic [2:0] assembly_group;
  logic [4:0] assembly_row;
  logic [DEPTH_BITS-1:0] assembly_plane;
  logic [DEPTH_BITS:0] assembly_tile;

  logic stress_lead_valid;
  logic [2:0] stress_lead_group;
  logic [4:0] stress_lead_row;
  logic [DEPTH_BITS-1:0] stress_lead_plane;
  logic [DEPTH_BITS:0] stress_lead_tile;
  logic [4:0] stress_lead_ring5;

  logic stress_update_valid;
  logic [2:0] stress_update_group;
  logic [DEPTH_BITS:0] stress_update_tile;
  logic [4:0] stress_update_row;
  logic [4:0] stress_update_ring5;
  logic [2:0] stress_update_ring3;

  logic stress_assembly_valid;
  logic [2:0] stress_assembly_group;
  logic [4:0] stress_assembly_row;
  logic [DEPTH_BITS-1:0] stress_assembly_plane;
  logic [DEPTH_BITS:0] stress_assembly_tile;

  stb_bank_position #(.OFFSET(LEAD), .PLANE_SHIFT(0)) u_lead (
    .clk (s_clk), .rst_n (bank_rst_n), .start (start), .depth (depth), .last_plane (last_plane),
    .valid (lead_valid), .group (lead_group), .row (lead_row), .plane (),
    .tile (lead_tile), .ring5 (lead_ring5), .ring3 (lead_ring3)
  );

  stb_bank_position #(.OFFSET(UPDATE), .PLANE_SHIFT(0)) u_update (
    .clk (s_clk), .rst_n (bank_rst_n), .start (start), .depth (depth), .last_plane (last_plane),
    .valid (update_valid), .group (update_group), .row (update_row), .plane (),
    .tile (update_tile), .ring5 (update_ring5), .ring3 ()
  );

  stb_bank_position #(.OFFSET(ASSEMBLY), .PLANE_SHIFT(0)) u_assembly (
    .clk (s_clk), .rst_n (bank_rst_n), .start (start), .depth (depth), .last_plane (last_plane),
    .valid (assembly_valid), .group (assembly_group), .row (assembly_row), .plane (assembly_plane),
    .tile (assembly_tile), .ring5 (), .ring3 ()
  );

  stb_bank_position #(.OFFSET(STRESS_LEAD), .PLANE_SHIFT(-2)) u_stress_lead (
    .clk (s_clk), .rst_n (bank_rst_n), .start (start), .depth (depth), .last_plane (last_plane),
    .valid (stress_lead_valid), .group (stress_lead_group), .row (stress_lead_row),
    .plane (stress_lead_plane), .tile (stress_lead_tile), .ring5 (stress_lead_ring5),
    .ring3 ()
  );

  stb_bank_position #(.OFFSET(STRESS_UPDATE), .PLANE_SHIFT(-2)) u_stress_update (
    .clk (s_clk), .rst_n (bank_rst_n), .start (start), .depth (depth), .last_plane (last_plane),
    .valid (stress_update_valid), .group (stress_update_group), .row (stress_update_row),
    .plane (), .tile (stress_update_tile), .ring5 (stress_update_ring5),
    .ring3 (stress_update_ring3)
  );

  stb_bank_position #(.OFFSET(STRESS_ASSEMBLY), .PLANE_SHIFT(-2)) u_stress_assembly (
    .clk (s_clk), .rst_n (bank_rst_n), .start (start), .depth (depth), .last_plane (last_plane),
    .valid (stress_assembly_valid), .group (stress_assembly_group), .row (stress_assembly_row),
    .plane (stress_assembly_plane), .tile (stress_assembly_tile), .ring5 (),
    .ring3 ()
  );

  // Plane ranges: a plane is in the run when its tile is 0 to T - 1
  logic lead_in_run;
  logic stress_lead_in_run;
  logic stress_lead_keep;
  logic assembly_in_run;
  logic assembly_keep;
  logic stress_assembly_in_run;
  logic stress_assembly_keep;

  assign lead_in_run = (lead_tile != '0) && (lead_tile <= {1'b0, tiles});
  assign stress_lead_in_run = (stress_lead_tile != '0) && (stress_lead_tile <= {1'b0, tiles});


  // The assembly flags drive every tap mask, so they are registered one slot
  // ahead from the update positions, which lead the assembly by one slot.
  always_ff @(posedge s_clk) begin
    assembly_in_run <= (update_tile != '0) && (update_tile <= {1'b0, tiles});
    stress_assembly_in_run <= (stress_update_tile != '0) && (stress_update_tile <= {1'b0, tiles});
  end

  // Kept positions are those of output sweeps 0 to T * D + 1
  assign assembly_keep = assembly_valid
    && (assembly_in_run || ((assembly_tile == tile_after_run) && (assembly_plane <= DEPTH_BITS'(1))));
  assign stress_lead_keep = stress_lead_valid
    && (stress_lead_in_run || ((stress_lead_tile == '0) && (stress_lead_plane >= second_last_plane)));
  assign stress_assembly_keep = stress_assembly_valid
    && (stress_assembly_in_run || ((stress_assembly_tile == '0) && (stress_assembly_plane >= second_last_plane)));

  // STRESS RING
  // Read data of a stress macro comes out in V cycles, so its reads are
  // requested in S cycles and its writes in V cycles.
  logic [4:0] stress_read_lead;
  logic [4:0] stress_read_update;
  logic [4:0] stress_write;
  logic [4:0][127:0] stress_words;

  assign stress_write = (issued_v && lead_valid) ? rotate5(lead_ring5, 2) : '0;
  assign stress_read_lead = (issued_s && lead_valid) ? (lead_ring5 | rotate5(lead_ring5, 1)) : '0;
  assign stress_read_update = (issued_s && update_valid) ? (rotate5(update_ring5, 4) | rotate5(update_ring5, 3)) : '0;

  stb_bank_ring #(.PLANES(5), .WIDTH(128)) u_stress_ring (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .run            (run),
    .read_lead      (stress_read_lead),
    .read_update    (stress_read_update),
    .write          (stress_write),
    .lead_address   ({lead_row, lead_group}),
    .update_address ({update_row, update_group}),
    .write_address  ({lead_row, lead_group}),
    .write_data     ({8'd0, cell_stress}),
    .read_data      (stress_words)
  );

  // Which macro holds each plane of the reads just made
  logic [4:0] stress_centre_select;
  logic [4:0] stress_next_select;
  logic [4:0] stress_previous_select;
  logic [4:0] stress_oldest_select;
  logic stress_export_ok;

  always_ff @(posedge s_clk) begin
    if (!bank_rst_n) begin
      stress_centre_select <= '0;
      stress_next_select <= '0;
      stress_previous_select <= '0;
      stress_oldest_select <= '0;
      stress_export_ok <= 1'b0;
    end else begin
      stress_centre_select <= lead_valid ? lead_ring5 : '0;
      stress_next_select <= lead_valid ? rotate5(lead_ring5, 1) : '0;
      stress_previous_select <= update_valid ? rotate5(update_ring5, 4) : '0;
      stress_oldest_select <= update_valid ? rotate5(update_ring5, 3) : '0;
      stress_export_ok <= lead_valid && lead_in_run;
    end
  end

  logic [119:0] stress_centre;
  logic [119:0] stress_next;
  logic [119:0] stress_previous;
  logic [119:0] stress_oldest;

  always_comb begin
    stress_centre = '0;
    stress_next = '0;
    stress_previous = '0;
    stress_oldest = '0;
    for (int macro = 0; macro < 5; macro++) begin
      stress_centre = stress_centre | ({120{stress_centre_select[macro]}} & stress_words[macro][119:0]);
      stress_next = stress_next | ({120{stress_next_select[macro]}} & stress_words[macro][119:0]);
      stress_previous = stress_previous | ({120{stress_previous_select[macro]}} & stress_words[macro][119:0]);
      stress_oldest = stress_oldest | ({120{stress_oldest_select[macro]}} & stress_words[macro][119:0]);
    end
  end

  // VELOCITY RING
  // Read data of a velocity macro comes out in S cycles, so its reads are
  // requested in V cycles and its writes in S cycles.
  logic [4:0] velocity_read_lead;
  logic [4:0] velocity_read_update;
  logic [4:0] velocity_write;
  logic [4:0][63:0] velocity_words;
  logic [59:0] queued_velocity;
  logic [59:0] new_velocity;
  logic velocity_pop;

  // The new velocity leaves its queue in the V cycle and is written from a
  // register in the S cycle, which keeps the queue's read mux off the macros.
  assign velocity_pop = issued_v && stress_lead_keep;
  assign velocity_write = (issued_s && stress_lead_keep) ? rotate5(stress_lead_ring5, 2) : '0;

  always_ff @(posedge v_clk) begin
    new_velocity <= velocity_pop ? queued_velocity : 60'd0;
  end

  assign velocity_read_lead = (issued_v && stress_lead_valid) ? (stress_lead_ring5 | rotate5(stress_lead_ring5, 1)) : '0;
  assign velocity_read_update = (issued_v && stress_update_valid)
    ? (rotate5(stress_update_ring5, 4) | rotate5(stress_update_ring5, 3)) : '0;

  stb_bank_ring #(.PLANES(5), .WIDTH(64)) u_velocity_ring (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .run            (run),
    .read_lead      (velocity_read_lead),
    .read_update    (velocity_read_update),
    .write          (velocity_write),
    .lead_address   ({stress_lead_row, stress_lead_group}),
    .update_address ({stress_update_row, stress_update_group}),
    .write_address  ({stress_lead_row, stress_lead_group}),
    .write_data     ({4'd0, new_velocity}),
    .read_data      (velocity_words)
  );

  logic [4:0] velocity_centre_select;
  logic [4:0] velocity_next_select;
  logic [4:0] velocity_previous_select;
  logic [4:0] velocity_oldest_select;
  logic velocity_export_ok;

  always_ff @(posedge v_clk) begin
    if (!bank_rst_n) begin
      velocity_centre_select <= '0;
      velocity_next_select <= '0;
      velocity_previous_select <= '0;
      velocity_oldest_select <= '0;
      velocity_export_ok <= 1'b0;
    end else begin
      velocity_centre_select <= stress_lead_valid ? stress_lead_ring5 : '0;
      velocity_next_select <= stress_lead_valid ? rotate5(stress_lead_ring5, 1) : '0;
      velocity_previous_select <= stress_update_valid ? rotate5(stress_update_ring5, 4) : '0;
      velocity_oldest_select <= stress_update_valid ? rotate5(stress_update_ring5, 3) : '0;
      velocity_export_ok <= stress_lead_valid && stress_lead_in_run;
    end
  end

  logic [59:0] velocity_centre;
  logic [59:0] velocity_next;
  logic [59:0] velocity_previous;
  logic [59:0] velocity_oldest;

  always_comb begin
    velocity_centre = '0;
    velocity_next = '0;
    velocity_previous = '0;
    velocity_oldest = '0;
    for (int macro = 0; macro < 5; macro++) begin
      velocity_centre = velocity_centre | ({60{velocity_centre_select[macro]}} & velocity_words[macro][59:0]);
      velocity_next = velocity_next | ({60{velocity_next_select[macro]}} & velocity_words[macro][59:0]);
      velocity_previous = velocity_previous | ({60{velocity_previous_select[macro]}} & velocity_words[macro][59:0]);
      velocity_oldest = velocity_oldest | ({60{velocity_oldest_select[macro]}} & velocity_words[macro][59:0]);
    end
  end

  // COEFFICIENT RING
  // Written in V cycles as the cell word arrives, read in S cycles for the
  // stress update of the same plane two sweeps later.
  logic [2:0] coef_write;
  logic [2:0] coef_read;
  logic [2:0][127:0] coef_words;
  logic [2:0] coef_select;
  logic [127:0] coef_selected;

  assign coef_write = (issued_v && lead_valid) ? lead_ring3 : '0;
  assign coef_read = (issued_s && stress_update_valid) ? stress_update_ring3 : '0;

  stb_bank_ring #(.PLANES(3), .WIDTH(128)) u_coef_ring (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .run            (run),
    .read_lead      (coef_read),
    .read_update    (3'd0),
    .write          (coef_write),
    .lead_address   ({stress_update_row, stress_update_group}),
    .update_address ({stress_update_row, stress_update_group}),
    .write_address  ({lead_row, lead_group}),
    .write_data     (cell_coef),
    .read_data      (coef_words)
  );

  always_ff @(posedge s_clk) begin
    if (!bank_rst_n) begin
      coef_select <= '0;
    end else begin
      coef_select <= stress_update_valid ? stress_update_ring3 : '0;
    end
  end

  always_comb begin
    coef_selected = '0;
    for (int macro = 0; macro < 3; macro++) begin
      coef_selected = coef_selected | ({128{coef_select[macro]}} & coef_words[macro]);
    end
  end

  // E1 EXPORT REGISTER
  // Stress of the leading column leaves in S cycles and velocity in V cycles.
  logic [59:0] export_stress;
  logic [59:0] export_velocity;
  logic prior_issued_v;
  logic prior_issued_s;
  logic export_holds_stress;
  logic export_holds_velocity;

  assign export_stress = {sample(stress_centre, SXZ), sample(stress_centre, SXY), sample(stress_centre, SXX)}
    & {60{stress_export_ok}};
  assign export_velocity = velocity_centre & {60{velocity_export_ok}};

  always_ff @(posedge run_clk) begin
    if (!bank_rst_n) begin
      xo_data <= '0;
      prior_issued_v <= 1'b0;
      prior_issued_s <= 1'b0;
      export_holds_stress <= 1'b0;
      export_holds_velocity <= 1'b0;
    end else begin
      xo_data <= (phase == PHASE_V) ? export_stress : export_velocity;
      prior_issued_v <= issued_v;
      prior_issued_s <= issued_s;
      export_holds_stress <= prior_issued_s && (phase == PHASE_V);
      export_holds_velocity <= prior_issued_v && (phase == PHASE_S);
    end
  end

  // E4 IMPORT REGISTER
  logic [XTAP_IN_BITS-1:0] import_taps;

  always_ff @(posedge run_clk) begin
    if (!bank_rst_n) begin
      import_taps <= '0;
    end else begin
      import_taps <= xi_data;
    end
  end

  // E5 TAP STORES
  // Taps reach E5 three slots after their read, counted in run slots, so a
  // slot that was issued then decides the capture. The stores give one entry
  // to the issued slot three issued slots later. Everything restarts with
  // seq_start, and taps that arrive after the last issued slot of a run are
  // dropped, because no slot will take them.
  logic restart;
  logic [2:0] issue_history;
  logic [1:0] taps_primed;
  logic tap_pop;
  logic stress_tap_due;
  logic velocity_tap_due;
  logic stress_taps_full;
  logic velocity_taps_full;
  logic [XTAP_IN_BITS-1:0] stress_taps_head;
  logic [XTAP_IN_BITS-1:0] velocity_taps_head;

  assign restart = issued_s && start;

  always_ff @(posedge run_clk) begin
    if (!bank_rst_n) begin
      issue_history <= '0;
    end else if (restart) begin
      issue_history <= 3'b001;
    end else if (phase == PHASE_S) begin
      issue_history <= {issue_history[1:0], issue};
    end
  end

  always_ff @(posedge s_clk) begin
    if (!bank_rst_n) begin
      taps_primed <= '0;
    end else if (start) begin
      taps_primed <= 2'd1;
    end else if (taps_primed != 2'd3) begin
      taps_primed <= taps_primed + 1'b1;
    end
  end

  assign tap_pop = issued_s && (taps_primed == 2'd3) && !start;
  assign stress_tap_due = run && (phase == PHASE_V) && issue_history[2];
  assign velocity_tap_due = run && (phase == PHASE_S) && issue_history[1];

  stb_bank_fifo #(.WIDTH(XTAP_IN_BITS), .DEPTH(TAP_ENTRIES)) u_stress_taps (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .clear     (restart),
    .push      (stress_tap_due && !(stress_taps_full && !tap_pop)),
    .push_data (import_taps),
    .pop       (tap_pop),
    .head      (stress_taps_head),
    .empty     (),
    .full      (stress_taps_full)
  );

  stb_bank_fifo #(.WIDTH(XTAP_IN_BITS), .DEPTH(TAP_ENTRIES)) u_velocity_taps (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .clear     (restart),
    .push      (velocity_tap_due && !(velocity_taps_full && !tap_pop)),
    .push_data (import_taps),
    .pop       (tap_pop),
    .head      (velocity_taps_head),
    .empty     (),
    .full      (velocity_taps_full)
  );

  // STRESS DELAY LINES
  logic [ROW_DELAY-1:0][59:0] stress_rows;
  logic [PLANE_DELAY-1:0][119:0] stress_planes;
  logic [CELL_DELAY-1:0][127:0] cells;
  logic [OLD_STRESS_DELAY-1:0][119:0] old_stress;
  logic [TAP_DELAY-1:0][XTAP_IN_BITS-1:0] stress_x;

  stb_bank_delay #(.WIDTH(60), .DEPTH(ROW_DELAY)) u_stress_rows (
    .clk     (s_clk),
    .in_data ({sample(stress_centre, SYZ), sample(stress_centre, SYY), sample(stress_centre, SXY)}),
    .stages  (stress_rows)
  );

  stb_bank_delay #(.WIDTH(120), .DEPTH(PLANE_DELAY)) u_stress_planes (
    .clk     (s_clk),
    .in_data ({sample(stress_next, SZZ), sample(stress_next, SYZ), sample(stress_next, SXZ),
               sample(stress_centre, SZZ), sample(stress_centre, SXZ), sample(stress_centre, SXX)}),
    .stages  (stress_planes)
  );

  stb_bank_delay #(.WIDTH(128), .DEPTH(CELL_DELAY)) u_cells (
    .clk     (s_clk),
    .in_data ({cell_coef[47:0], cell_velocity, sample(cell_stress, SZZ)}),
    .stages  (cells)
  );

  stb_bank_delay #(.WIDTH(120), .DEPTH(OLD_STRESS_DELAY)) u_old_stress (
    .clk     (s_clk),
    .in_data (stress_oldest),
    .stages  (old_stress)
  );

  stb_bank_delay #(.WIDTH(XTAP_IN_BITS), .DEPTH(TAP_DELAY)) u_stress_x (
    .clk     (s_clk),
    .in_data (stress_taps_head),
    .stages  (stress_x)
  );

  // VELOCITY DELAY LINES
  logic [ROW_DELAY-1:0][59:0] velocity_rows;
  logic [PLANE_DELAY-1:0][59:0] velocity_planes;
  logic [CELL_DELAY-1:0][59:0] new_velocities;
  logic [TAP_DELAY-1:0][XTAP_IN_BITS-1:0] velocity_x;

  stb_bank_delay #(.WIDTH(60), .DEPTH(ROW_DELAY)) u_velocity_rows (
    .clk     (v_clk),
    .in_data (velocity_centre),
    .stages  (velocity_rows)
  );

  stb_bank_delay #(.WIDTH(60), .DEPTH(PLANE_DELAY)) u_velocity_planes (
    .clk     (v_clk),
    .in_data (velocity_next),
    .stages  (velocity_planes)
  );

  stb_bank_delay #(.WIDTH(60), .DEPTH(CELL_DELAY)) u_new_velocities (
    .clk     (s_clk),
    .in_data (new_velocity),
    .stages  (new_velocities)
  );

  stb_bank_delay #(.WIDTH(XTAP_IN_BITS), .DEPTH(TAP_DELAY)) u_velocity_x (
    .clk     (s_clk),
    .in_data (velocity_taps_head),
    .stages  (velocity_x)
  );

  // VELOCITY UPDATE SET
  // Assembled in the S cycle, for the velocity update of the assembly position.
  logic [4:0] row_ok;
  logic [4:0] plane_ok;
  logic previous_group_ok;
  logic next_group_ok;
  logic [719:0] v_set_taps;
  logic [119:0] v_set_old;
  logic [127:0] v_set_coef;

  assign row_ok = {assembly_row <= 5'd29, assembly_row <= 5'd30, 1'b1, assembly_row >= 5'd1, assembly_row >= 5'd2};
  assign plane_ok = {(assembly_plane != last_plane) && (assembly_plane != second_last_plane),
                     assembly_plane != last_plane, 1'b1,
                     assembly_plane != '0,
                     (assembly_plane != '0) && (assembly_plane != DEPTH_BITS'(1))};
  assign previous_group_ok = (assembly_group != 3'd0);
  assign next_group_ok = (assembly_group != 3'd7);

  always_comb begin
    logic [2:0][2:0][SAMPLE_BITS-1:0] imported;
    logic [2:0][4:0][SAMPLE_BITS-1:0] rows;
    logic [2:0][SAMPLE_BITS-1:0] own;
    logic [4:0][SAMPLE_BITS-1:0] planes;
    logic [719:0] taps;

    for (int field = 0; field < 3; field++) begin
      for (int tap = 0; tap < 3; tap++) begin
        if (tap_from_next[0][field][tap]) begin
          imported[field][tap] = next_group_ok ? stress_x[GROUP_NEXT][SAMPLE_BITS*(3*field + tap) +: SAMPLE_BITS] : '0;
        end else if (tap_from_previous[0][field][tap]) begin
          imported[field][tap] = previous_group_ok ? stress_x[GROUP_PREVIOUS][SAMPLE_BITS*(3*field + tap) +: SAMPLE_BITS] : '0;
        end else begin
          imported[field][tap] = stress_x[GROUP_CENTRE][SAMPLE_BITS*(3*field + tap) +: SAMPLE_BITS];
        end
      end
      rows[field][0] = stress_rows[ROW_MINUS_2][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][1] = stress_rows[ROW_MINUS_1][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][2] = stress_rows[ROW_CENTRE][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][3] = stress_rows[ROW_PLUS_1][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][4] = sample(stress_centre, (field == 0) ? SXY : ((field == 1) ? SYY : SYZ));
    end

    // Own column: sxx and sxz from the plane line, sxy from the row line
    own[0] = sample(stress_planes[PLANE_DELAY-1], 0);
    own[1] = rows[0][2];
    own[2] = sample(stress_planes[PLANE_DELAY-1], 1);

    taps[0 +: 80] = x_taps(imported[0], own[0], stagger[0]);
    taps[80 +: 80] = order_taps(rows[0], row_ok, stagger[6]);
    planes = {20'd0, sample(stress_planes[PLANE_DELAY-1], 3), own[2],
              sample(stress_previous, SXZ), sample(stress_oldest, SXZ)};
    taps[160 +: 80] = order_taps(planes, plane_ok, 1'b1);
    taps[240 +: 80] = x_taps(imported[1], own[1], stagger[1]);
    taps[320 +: 80] = order_taps(rows[1], row_ok, stagger[7]);
    planes = {20'd0, sample(stress_planes[PLANE_DELAY-1], 4), rows[2][2],
              sample(stress_previous, SYZ), sample(stress_oldest, SYZ)};
    taps[400 +: 80] = order_taps(planes, plane_ok, 1'b1);
    taps[480 +: 80] = x_taps(imported[2], own[2], stagger[2]);
    taps[560 +: 80] = order_taps(rows[2], row_ok, stagger[8]);
    planes = {cells[CELL_DELAY-1][19:0], sample(stress_planes[PLANE_DELAY-1], 5),
              sample(stress_planes[PLANE_DELAY-1], 2), sample(stress_previous, SZZ), 20'd0};
    taps[640 +: 80] = order_taps(planes, plane_ok, 1'b0);

    v_set_taps = taps & {720{assembly_in_run}};
  end

  assign v_set_old = {60'd0, cells[CELL_DELAY-1][79:20]};
  assign v_set_coef = {80'd0, cells[CELL_DELAY-1][127:80]};

  // STRESS UPDATE SET
  // Assembled in the V cycle, for the stress update of the stress assembly position.
  logic [4:0] stress_row_ok;
  logic [4:0] stress_plane_ok;
  logic stress_previous_group_ok;
  logic stress_next_group_ok;
  logic [719:0] s_set_taps;
  logic [119:0] s_set_old;
  logic [127:0] s_set_coef;

  assign stress_row_ok = {stress_assembly_row <= 5'd29, stress_assembly_row <= 5'd30, 1'b1,
                          stress_assembly_row >= 5'd1, stress_assembly_row >= 5'd2};
  assign stress_plane_ok = {(stress_assembly_plane != last_plane) && (stress_assembly_plane != second_last_plane),
                            stress_assembly_plane != last_plane, 1'b1,
                            stress_assembly_plane != '0,
                            (stress_assembly_plane != '0) && (stress_assembly_plane != DEPTH_BITS'(1))};
  assign stress_previous_group_ok = (stress_assembly_group != 3'd0);
  assign stress_next_group_ok = (stress_assembly_group != 3'd7);

  always_comb begin
    logic [2:0][2:0][SAMPLE_BITS-1:0] imported;
    logic [2:0][4:0][SAMPLE_BITS-1:0] rows;
    logic [4:0][SAMPLE_BITS-1:0] planes;
    logic [719:0] taps;

    for (int field = 0; field < 3; field++) begin
      for (int tap = 0; tap < 3; tap++) begin
        if (tap_from_next[1][field][tap]) begin
          imported[field][tap] = stress_next_group_ok ? velocity_x[GROUP_NEXT][SAMPLE_BITS*(3*field + tap) +: SAMPLE_BITS] : '0;
        end else if (tap_from_previous[1][field][tap]) begin
          imported[field][tap] = stress_previous_group_ok ? velocity_x[GROUP_PREVIOUS][SAMPLE_BITS*(3*field + tap) +: SAMPLE_BITS] : '0;
        end else begin
          imported[field][tap] = velocity_x[GROUP_CENTRE][SAMPLE_BITS*(3*field + tap) +: SAMPLE_BITS];
        end
      end
      rows[field][0] = velocity_rows[ROW_MINUS_2][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][1] = velocity_rows[ROW_MINUS_1][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][2] = velocity_rows[ROW_CENTRE][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][3] = velocity_rows[ROW_PLUS_1][SAMPLE_BITS*field +: SAMPLE_BITS];
      rows[field][4] = velocity_centre[SAMPLE_BITS*field +: SAMPLE_BITS];
    end

    taps[0 +: 80] = x_taps(imported[VX], rows[VX][2], stagger[3]);
    taps[80 +: 80] = order_taps(rows[VY], stress_row_ok, stagger[10]);
    planes = {20'd0, velocity_planes[PLANE_DELAY-1][40 +: 20], rows[VZ][2],
              velocity_previous[40 +: 20], velocity_oldest[40 +: 20]};
    taps[160 +: 80] = order_taps(planes, stress_plane_ok, 1'b1);
    taps[240 +: 80] = order_taps(rows[VX], stress_row_ok, stagger[9]);
    taps[320 +: 80] = x_taps(imported[VY], rows[VY][2], stagger[4]);
    planes = {new_velocities[CELL_DELAY-1][0 +: 20], velocity_planes[PLANE_DELAY-1][0 +: 20], rows[VX][2],
              velocity_previous[0 +: 20], 20'd0};
    taps[400 +: 80] = order_taps(planes, stress_plane_ok, 1'b0);
    taps[480 +: 80] = x_taps(imported[VZ], rows[VZ][2], stagger[5]);
    planes = {new_velocities[CELL_DELAY-1][20 +: 20], velocity_planes[PLANE_DELAY-1][20 +: 20], rows[VY][2],
              velocity_previous[20 +: 20], 20'd0};
    taps[560 +: 80] = order_taps(planes, stress_plane_ok, 1'b0);
    taps[640 +: 80] = order_taps(rows[VZ], stress_row_ok, stagger[11]);

    s_set_taps = taps & {720{stress_assembly_in_run}};
  end

  // Planes before the run were never written, so their words are masked
  assign s_set_old = old_stress[OLD_STRESS_DELAY-1] & {120{stress_assembly_in_run}};
  assign s_set_coef = {coef_selected[127:48] & {80{stress_assembly_in_run}}, 48'd0};

  // SET REGISTER
  // Loaded in every issued cycle with the set for the next one: the
  // velocity update set at the end of S, the stress update set at the end of V.
  logic [719:0] set_taps;
  logic [119:0] set_old;
  logic [127:0] set_coef;

  always_ff @(posedge slot_clk) begin
    if (phase == PHASE_S) begin
      set_taps <= v_set_taps;
      set_old <= v_set_old;
      set_coef <= v_set_coef;
    end else begin
      set_taps <= s_set_taps;
      set_old <= s_set_old;
      set_coef <= s_set_coef;
    end
  end

  // Velocity set flags travel one slot behind the assembly position
  logic present_v_keep;
  logic present_v_real;

  always_ff @(posedge s_clk) begin
    if (!bank_rst_n) begin
      present_v_keep <= 1'b0;
      present_v_real <= 1'b0;
    end else begin
      present_v_keep <= assembly_keep;
      present_v_real <= assembly_valid && assembly_in_run;
    end
  end

  // Both sets of a slot are presented while either is kept, so that results
  // keep alternating; the tag tells the result path which to drop.
  logic present;
  logic [1:0] present_tag;

  assign present = run && issue && (present_v_keep || stress_assembly_keep);
  assign present_tag = (phase == PHASE_V)
    ? {present_v_real, present_v_keep}
    : {stress_assembly_valid && stress_assembly_in_run, stress_assembly_keep};

  // ARITHMETIC UNIT
  logic out_valid;
  logic out_phase;
  logic [119:0] out_data;
  logic [1:0] out_tag;
  logic out_saturated;

  stb_math #(.OPS(DERIV_OPS), .TAG_BITS(2)) u_math (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .run           (run),
    .scan_en       (scan_en),
    .in_valid      (present),
    .in_phase      (phase),
    .in_taps       (set_taps),
    .in_old        (set_old),
    .in_coef       (set_coef),
    .in_tag        (present_tag),
    .cfg_field_exp (field_exp),
    .cfg_sum_exp   (sum_exp),
    .cfg_coef_exp  (coef_exp),
    .out_valid     (out_valid),
    .out_phase     (out_phase),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_saturated (out_saturated)
  );

  // NEW VELOCITY QUEUE
  // A kept velocity result waits here until the stress side takes it at its
  // leading position, writes it to its ring macro and starts its z taps.
  logic velocity_result;
  logic stress_result;

  assign velocity_result = run && out_valid && (out_phase == PHASE_V) && out_tag[0];
  assign stress_result = run && out_valid && (out_phase == PHASE_S) && out_tag[0];

  logic velocity_queue_empty;

  stb_bank_fifo #(.WIDTH(60), .DEPTH(RESULT_ENTRIES)) u_velocity_queue (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (velocity_result),
    .push_data (out_data[59:0] & {60{out_tag[1]}}),
    .pop       (velocity_pop),
    .head      (queued_velocity),
    .empty     (velocity_queue_empty),
    .full      ()
  );

  // PAIR QUEUE
  // The velocity of a cell waits here for the stress result of the same cell.
  logic pair_push;
  logic pair_empty;
  logic [59:0] pair_velocity;

  assign pair_push = issued_s && stress_assembly_keep;

  stb_bank_fifo #(.WIDTH(60), .DEPTH(RESULT_ENTRIES)) u_pair_queue (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (pair_push),
    .push_data (new_velocities[CELL_DELAY-1]),
    .pop       (stress_result),
    .head      (pair_velocity),
    .empty     (pair_empty),
    .full      ()
  );

  // RESULT REGISTER
  logic stress_pending;
  logic [119:0] stress_held;

  always_ff @(posedge run_clk) begin
    if (!bank_rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      stress_pending <= 1'b0;
      stress_held <= '0;
    end else if (stress_result) begin
      res_valid <= 1'b1;
      res_data <= {60'd0, pair_velocity};
      stress_pending <= 1'b1;
      stress_held <= out_data & {120{out_tag[1]}};
    end else if (stress_pending) begin
      res_valid <= 1'b1;
      res_data <= stress_held;
      stress_pending <= 1'b0;
    end else begin
      res_valid <= 1'b0;
    end
  end

  // SATURATION STATUS
  always_ff @(posedge run_clk) begin
    if (!bank_rst_n) begin
      sts_saturated <= 1'b0;
    end else if (out_valid && out_tag[0] && out_tag[1] && out_saturated) begin
      sts_saturated <= 1'b1;
    end
  end

  // CHECKS
  // The x-tap path as the bank sees it: E1 holds stress in S cycles and
  // velocity in V cycles, and E5 takes a tap four run cycles after E1 took it.
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!bank_rst_n) checked <= 1'b1;

  stress_export_phase : assert property (
    @(posedge run_clk) disable iff (!bank_rst_n || !checked)
    !export_holds_stress || (phase == PHASE_S)
  );

  velocity_export_phase : assert property (
    @(posedge run_clk) disable iff (!bank_rst_n || !checked)
    !export_holds_velocity || (phase == PHASE_V)
  );

  stress_tap_timing : assert property (
    @(posedge run_clk) disable iff (!bank_rst_n || !checked)
    !stress_tap_due || $past(export_holds_stress, 3)
  );

  velocity_tap_timing : assert property (
    @(posedge run_clk) disable iff (!bank_rst_n || !checked)
    !velocity_tap_due || $past(export_holds_velocity, 3)
  );

  issue_per_slot : assert property (
    @(posedge run_clk) disable iff (!bank_rst_n || !checked)
    !($past(bank_rst_n) && (phase == PHASE_S)) || (issue == $past(issue))
  );

  velocity_in_time : assert property (
    @(posedge clk) disable iff (!bank_rst_n || !checked)
    !velocity_pop || !velocity_queue_empty
  );

  pair_in_time : assert property (
    @(posedge clk) disable iff (!bank_rst_n || !checked)
    !stress_result || (!pair_empty && !stress_pending)
  );

  // In the first issued slot of a run no state of the run before acts:
  // the rings and queues see no request, no set is presented and no tap
  // is exported.
  first_slot_quiet : assert property (
    @(posedge clk) disable iff (!bank_rst_n || !checked)
    !(run && issue && start) || !(|{stress_read_lead, stress_read_update, stress_write, velocity_read_lead,
      velocity_read_update, velocity_write, coef_read, coef_write, velocity_pop, pair_push, present,
      stress_export_ok, velocity_export_ok})
  );

  // The run configuration is written only between runs
  config_between_runs : assert property (
    @(posedge clk) disable iff (!bank_rst_n || !checked)
    !($past(bank_rst_n) && $changed({depth, tiles, stagger, field_exp, sum_exp, coef_exp})) || (!run && !$past(run))
  );
`endif

endmodule
