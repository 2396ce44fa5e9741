// Input stream: handshake, packet state, FP32 conversion and the slot buffer.
module stb_stream_input
  import stb_pkg::*;
#(
  parameter int SLOTS = 4         // slot entries in the buffer, two beats each
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,             // for tready alone
  input  logic           hard_rst_n,
  input  logic           scan_en,

  input  logic [1023:0]  s_axis_tdata,
  input  logic           s_axis_tvalid,
  input  logic           s_axis_tlast,
  output logic           s_axis_tready,

  input  logic           quiesce,
  input  logic           opening,                // a run was started
  input  logic [DEPTH_BITS-1:0] last_plane,
  input  logic [DEPTH_BITS-1:0] last_tile,
  input  logic [FIELDS-1:0][4:0] shift_base,     // 150 plus each field exponent, modulo 32
  input  logic [FIELDS-1:0][8:0] limit_exponent, // 146 plus each field exponent
  input  logic [FIELDS-1:0][9:0] zero_exponent,  // 125 plus each field exponent

  input  logic           pop,                    // the dealer takes the head slot
  output logic [BANKS-1:0][CELL_WORD_BITS-1:0] head_words,
  output logic [1:0]     head_velocity_saturated, // per beat of the head slot
  output logic [1:0]     head_stress_saturated,

  output logic           slot_credit,            // a whole slot was accepted
  output logic           framing_error
);

  localparam int CELL_BITS = 416;
  localparam int BEATS = 2 * SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(BEATS + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(BEATS);
  localparam int BEAT_WORD_BITS = 2 * CELL_WORD_BITS + 2;

  // BOUNDARY REGISTER
  // The input register captures s_axis_tdata and tlast in every cycle in
  // which s_axis_tready is high, and tvalid and tready land beside it, so no
  // stream input reaches logic before a flop. The handshake is judged one
  // cycle later from these copies.
  logic                      boundary_valid;
  logic                      boundary_ready;
  logic                      input_tlast;
  logic [1:0][CELL_BITS-1:0] input_cells;
  logic                      input_clk;

  stb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (s_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_cells <= s_axis_tdata[2*CELL_BITS-1:0];
    input_tlast <= s_axis_tlast;
  end

  // No reset on either copy: a beat taken at the edge on which rst_n falls
  // must still reach the packet state, and tready is low from that edge on.
  always_ff @(posedge clk) begin
    boundary_valid <= s_axis_tvalid;
    boundary_ready <= s_axis_tready;
  end

  // PACKET STATE
  // Kept through a soft reset: an input sweep is open when a beat of it was
  // accepted without tlast, or when a beat sits on offer while quiescing and
  // the run is open for input. A beat on offer while no run is open belongs
  // to the next run, so it is left on the stream and not dropped.
  logic accept;
  logic input_open;
  logic input_synced;
  logic dropping;
  logic take;
  logic run_open;

  assign accept = boundary_valid & boundary_ready;

  always_ff @(posedge clk) begin
    if (!hard_rst_n) begin
      input_open <= 1'b0;
    end else if (accept) begin
      input_open <= ~input_tlast;
    end else if (quiesce & boundary_valid & run_open) begin
      input_open <= 1'b1;
    end
  end

  // After a reset the rest of an open sweep is accepted and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_synced <= 1'b0;
    end else if (!input_open) begin
      input_synced <= 1'b1;
    end
  end

  assign dropping = input_open & ~input_synced;
  assign take = accept & ~dropping;

  // RUN WINDOW
  // Beats of a run are taken only once the run has started, so that they
  // are converted with its own field exponents.
  logic       run_open_next;
  logic [8:0] beat;
  logic       sweep_end;
  logic       run_end;
  logic       next_run_end;

  stb_sweep_count #(
    .ITEM_BITS (9)
  ) u_position (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .last_plane   (last_plane),
    .last_tile    (last_tile),
    .advance      (take),
    .item         (beat),
    .at_start     (),
    .lead         (),
    .tail         (),
    .sweep_end    (sweep_end),
    .run_end      (run_end),
    .next_run_end (next_run_end)
  );

  assign run_open_next = run_open ? ~(take & run_end) : opening;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else begin
      run_open <= run_open_next;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (take && input_tlast != sweep_end) begin
      framing_error <= 1'b1;
    end
  end

  // CONVERSION
  // The converters hold their own three stage registers, clocked with the
  // coefficient delay below.
  logic [2:0]                            stage_clk;
  logic [2:0]                            stage_valid;
  logic [1:0][COEFS*COEF_BITS-1:0]       first_coefs;
  logic [1:0][COEFS*COEF_BITS-1:0]       second_coefs;
  logic [1:0][COEFS*COEF_BITS-1:0]       word_coefs;
  logic                                  first_odd;
  logic                                  second_odd;
  logic                                  word_odd;
  logic [1:0][FIELDS-1:0][SAMPLE_BITS-1:0] samples;
  logic [1:0][FIELDS-1:0]                saturated;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    stb_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage == 0 ? take : stage_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  for (genvar position = 0; position < 2; position++) begin : g_position
    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      stb_fp32_to_sample u_convert (
        .first_clk      (stage_clk[0]),
        .second_clk     (stage_clk[1]),
        .third_clk      (stage_clk[2]),
        .value          (input_cells[position][32*field +: 32]),
        .shift_base     (shift_base[field]),
        .limit_exponent (limit_exponent[field]),
        .zero_exponent  (zero_exponent[field]),
        .sample         (samples[position][field]),
        .saturated      (saturated[position][field])
      );
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int position = 0; position < 2; position++) begin
      first_coefs[position] <= input_cells[position][CELL_BITS-1:FIELDS*32];
    end
    first_odd <= beat[0];
  end

  always_ff @(posedge stage_clk[1]) begin
    second_coefs <= first_coefs;
    second_odd <= first_odd;
  end

  always_ff @(posedge stage_clk[2]) begin
    word_coefs <= second_coefs;
    word_odd <= second_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], take};
    end
  end

  logic word_valid;

  assign word_valid = stage_valid[2];

  // CELL WORDS
  // Stress first, then velocity, then the coefficients as they came.
  logic [BEAT_WORD_BITS-1:0] beat_word;

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (field < F_SXX) begin
          beat_word[position*CELL_WORD_BITS + 120 + 20*field +: 20] = samples[position][field];
        end else begin
          beat_word[position*CELL_WORD_BITS + 20*(field - F_SXX) +: 20] = samples[position][field];
        end
      end
      beat_word[position*CELL_WORD_BITS + 180 +: COEFS*COEF_BITS] = word_coefs[position];
    end
    beat_word[2*CELL_WORD_BITS] = |saturated[0][F_SXX-1:0] | |saturated[1][F_SXX-1:0];
    beat_word[2*CELL_WORD_BITS+1] = |saturated[0][FIELDS-1:F_SXX] | |saturated[1][FIELDS-1:F_SXX];
  end

  // SLOT BUFFER
  // Beat 2i fills the even half of an entry (banks 0 and 1) and beat 2i + 1
  // the odd half (banks 2 and 3).
  logic [SLOT_BITS-1:0]                write_slot;
  logic [SLOT_BITS-1:0]                read_slot;
  logic [SLOTS-1:0][1:0][BEAT_WORD_BITS-1:0] entries;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic entry_clk;

      stb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (word_valid && word_odd == 1'(half) && write_slot == SLOT_BITS'(slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [BEAT_WORD_BITS-1:0] content;

      always_ff @(posedge entry_clk) begin
        content <= beat_word;
      end

      assign entries[slot][half] = content;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (word_valid && word_odd) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      head_words[2*half +: 2] = entries[read_slot][half][2*CELL_WORD_BITS-1:0];
      head_velocity_saturated[half] = entries[read_slot][half][2*CELL_WORD_BITS];
      head_stress_saturated[half] = entries[read_slot][half][2*CELL_WORD_BITS+1];
    end
  end

  // READY
  // Every accepted beat holds a place in the buffer from the handshake on.
  // tready is latched on an edge whose own beat is judged only one cycle
  // later. That beat is counted as if taken, and tready stays low wherever
  // it could be the last beat of the run or end the drop of a sweep between
  // runs.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_kept;
  logic [COUNT_BITS-1:0] reserved_next;
  logic                  space;
  logic                  end_ahead;
  logic                  dropping_next;

  assign reserved_kept = reserved - (pop ? COUNT_BITS'(2) : '0);
  assign reserved_next = reserved_kept + COUNT_BITS'(take);
  assign space = reserved_next + COUNT_BITS'(s_axis_tready) < FULL;
  assign end_ahead = s_axis_tready & (take ? next_run_end : run_end);
  assign dropping_next = dropping & ~(accept & input_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~quiesce & ((dropping_next & ~s_axis_tready) | (run_open_next & space & ~end_ahead));
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credit <= 1'b0;
    end else begin
      slot_credit <= take & beat[0];
    end
  end

  // ASSERTIONS
  // A slot must be written in full before the dealer takes it.
  logic [SLOT_BITS:0] filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled + (SLOT_BITS + 1)'(word_valid & word_odd) - (SLOT_BITS + 1)'(pop);
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!pop || filled != '0) else $error("slot taken before it was written");
      assert (!pop || reserved >= COUNT_BITS'(2)) else $error("slot taken from an empty input buffer");
      assert (reserved <= FULL) else $error("input buffer overrun");
      assert (!take || run_open) else $error("input beat taken outside the run window");
    end
  end
`endif

endmodule
