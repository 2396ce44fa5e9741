// Output store and stream: beats, sweep ends, the abort beat and the room flag.
module stb_stream_output
  import stb_pkg::*;
#(
  parameter int ENTRIES = 7       // store entries besides the output register
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,   // for tvalid alone
  input  logic                  hard_rst_n,
  input  logic                  scan_en,

  input  logic                  quiesce,
  input  logic [DEPTH_BITS-1:0] last_plane,
  input  logic [DEPTH_BITS-1:0] last_tile,

  input  logic                  beat_valid,
  input  logic [2*FIELDS*32-1:0] beat_data,

  output logic [1023:0]         m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  output logic                  room,
  output logic                  run_done
);

  localparam int BEAT_BITS = 2 * FIELDS * 32;
  localparam int ENTRY_WIDTH = BEAT_BITS + 2;       // data, tlast and the end of the run
  localparam int CAPACITY = ENTRIES + 1;

  // Run cycles that can still deliver a beat after room falls: the flag
  // register, the sequencer input and output registers, the command stage,
  // the command input register, and one cycle to reach a slot boundary.
  localparam int LATENCY = 6;

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] ROOM_LIMIT = COUNT_BITS'(CAPACITY - LATENCY);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(ENTRIES);

  // m_axis_tready selects between two next states of every register that
  // the handshake moves, both computed from registers, and this mux is the
  // last gate before the flop, resets included. Arrays indexed by a ready
  // value hold the two states: [0] for tready low, [1] for tready high.
  // They are kept wires, because synthesis otherwise folds the select back
  // into the logic that computes them (seven cells deep in one trial). The
  // select is a conditional rather than an index, so that an unknown tready
  // in a four-state simulation gives a known state where both agree.

  // PACKET STATE
  // Kept through a soft reset, so that the open output sweep is closed by
  // the abort beat after it.
  logic       output_open;
  logic       output_synced;
  logic       abort_pending;
  (* keep *)
  logic [1:0] output_open_next;

  for (genvar ready = 0; ready < 2; ready++) begin : g_open
    assign output_open_next[ready] = hard_rst_n & ((m_axis_tvalid && ready == 1) ? ~m_axis_tlast : output_open);
  end

  always_ff @(posedge clk) begin
    output_open <= m_axis_tready ? output_open_next[1] : output_open_next[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_synced <= 1'b0;
    end else if (!output_open) begin
      output_synced <= 1'b1;
    end
  end

  assign abort_pending = output_open & ~output_synced;

  // BEAT POSITION
  // Beats are counted as they leave the results pipeline, in order, so the
  // sweep and run ends travel with them and tready stays out of the count.
  logic                   sweep_end;
  logic                   run_end;
  logic [ENTRY_WIDTH-1:0] incoming;

  stb_sweep_count #(
    .ITEM_BITS (9)
  ) u_position (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .last_plane   (last_plane),
    .last_tile    (last_tile),
    .advance      (beat_valid),
    .item         (),
    .at_start     (),
    .lead         (),
    .tail         (),
    .sweep_end    (sweep_end),
    .run_end      (run_end),
    .next_run_end ()
  );

  assign incoming = {run_end, sweep_end, beat_data};

  // LOADS
  logic [COUNT_BITS-1:0] stored;
  logic [1:0]            offer;
  logic [1:0]            load_stored;
  logic [1:0]            load_direct;
  logic [1:0]            load_beat;
  logic [1:0]            store_write;
  logic                  load_abort;

  for (genvar ready = 0; ready < 2; ready++) begin : g_load
    assign offer[ready] = (~m_axis_tvalid || ready == 1) & ~quiesce & ~abort_pending;
    assign load_stored[ready] = offer[ready] & (stored != '0);
    assign load_direct[ready] = offer[ready] & (stored == '0) & beat_valid;
    assign load_beat[ready] = load_stored[ready] | load_direct[ready];
    assign store_write[ready] = beat_valid & ~load_direct[ready];
  end

  assign load_abort = ~m_axis_tvalid & ~quiesce & abort_pending;

  // STORE
  logic [ENTRY_BITS-1:0]               write_entry;
  logic [ENTRY_BITS-1:0]               read_entry;
  logic [ENTRY_BITS-1:0]               write_entry_step;
  logic [ENTRY_BITS-1:0]               read_entry_step;
  logic [COUNT_BITS-1:0]               stored_kept;
  logic [COUNT_BITS-1:0]               stored_taken;
  (* keep *)
  logic [1:0][ENTRY_BITS-1:0]          write_entry_next;
  (* keep *)
  logic [1:0][ENTRY_BITS-1:0]          read_entry_next;
  (* keep *)
  logic [1:0][COUNT_BITS-1:0]          stored_next;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entries;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    // An entry also takes a beat that goes straight on to the output
    // register, which keeps m_axis_tready off the gate enable.
    stb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_valid && write_entry == ENTRY_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] content;

    always_ff @(posedge entry_clk) begin
      content <= incoming;
    end

    assign entries[entry] = content;
  end

  assign write_entry_step = (write_entry == LAST_ENTRY) ? '0 : write_entry + 1'b1;
  assign read_entry_step = (read_entry == LAST_ENTRY) ? '0 : read_entry + 1'b1;
  assign stored_kept = stored + COUNT_BITS'(beat_valid);
  assign stored_taken = stored_kept - 1'b1;

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      if (!rst_n) begin
        write_entry_next[ready] = '0;
        read_entry_next[ready] = '0;
        stored_next[ready] = '0;
      end else begin
        write_entry_next[ready] = store_write[ready] ? write_entry_step : write_entry;
        read_entry_next[ready] = load_stored[ready] ? read_entry_step : read_entry;
        stored_next[ready] = load_beat[ready] ? stored_taken : stored_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= m_axis_tready ? write_entry_next[1] : write_entry_next[0];
    read_entry <= m_axis_tready ? read_entry_next[1] : read_entry_next[0];
    stored <= m_axis_tready ? stored_next[1] : stored_next[0];
  end

  // The store may hold a number of entries other than a power of two.
  logic [ENTRY_WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_entry == ENTRY_BITS'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // OUTPUT REGISTER
  // Reset clears the data, which the abort beat then carries as zeros. The
  // data register has no clock gate: m_axis_tready picks its load enable,
  // which selects between the new beat and the held one in front of each
  // flop. A gate's enable is timed at the gate's own clock pin, which the
  // tree puts about 250 ps ahead of the unit's mean, and the enable from
  // m_axis_tready missed setup there by 10.8 ps.
  logic [ENTRY_WIDTH-1:0] next_beat;
  logic [BEAT_BITS-1:0]   data;
  logic                   abort;
  logic                   final_beat;
  (* keep *)
  logic [1:0]             data_enable;
  (* keep *)
  logic [1:0]             valid_next;
  (* keep *)
  logic [1:0][2:0]        flags_next;   // tlast, abort, end of the run

  assign next_beat = (stored != '0) ? head : incoming;

  for (genvar ready = 0; ready < 2; ready++) begin : g_output
    assign data_enable[ready] = load_beat[ready] | ~rst_n;
    assign valid_next[ready] = port_rst_n & (load_beat[ready] | load_abort | (m_axis_tvalid && ready == 0));
  end

  always_ff @(posedge clk) begin
    if (m_axis_tready ? data_enable[1] : data_enable[0]) begin
      data <= rst_n ? next_beat[BEAT_BITS-1:0] : '0;
    end
  end

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      if (!rst_n) begin
        flags_next[ready] = 3'b000;
      end else if (load_beat[ready]) begin
        flags_next[ready] = {next_beat[BEAT_BITS], 1'b0, next_beat[BEAT_BITS+1]};
      end else if (load_abort) begin
        flags_next[ready] = 3'b110;
      end else begin
        flags_next[ready] = {m_axis_tlast, abort, final_beat};
      end
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= m_axis_tready ? valid_next[1] : valid_next[0];
    {m_axis_tlast, abort, final_beat} <= m_axis_tready ? flags_next[1] : flags_next[0];
  end

  // Reserved bits come from registers rather than tie cells, so that every
  // partition output has a clocked source and a timing arc in the abstract.
  // Each register serves 32 neighbouring bits: one register for all 447 bits
  // reached its ports through a buffer tree 46.6 ps late in flat timing.
  localparam int RESERVED_BITS = 1023 - BEAT_BITS;
  localparam int RESERVED_GROUP = 32;
  localparam int RESERVED_COPIES = (RESERVED_BITS + RESERVED_GROUP - 1) / RESERVED_GROUP;

  logic [RESERVED_COPIES-1:0] reserved;
  logic [RESERVED_BITS-1:0]   reserved_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end
  end

  for (genvar bit_index = 0; bit_index < RESERVED_BITS; bit_index++) begin : g_reserved
    assign reserved_bits[bit_index] = reserved[bit_index / RESERVED_GROUP];
  end

  assign m_axis_tdata = {abort, reserved_bits, data};

  // ROOM
  // The flag promises space for every beat that the results pipeline can
  // still deliver before run falls. The beat leaving in this cycle is not
  // counted off, which keeps tready out of the path.
  logic [COUNT_BITS-1:0] held_next;
  (* keep *)
  logic [1:0]            run_done_next;

  assign held_next = stored + COUNT_BITS'(m_axis_tvalid) + COUNT_BITS'(beat_valid) + COUNT_BITS'(load_abort);

  for (genvar ready = 0; ready < 2; ready++) begin : g_done
    assign run_done_next[ready] = rst_n & m_axis_tvalid & final_beat & (ready == 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= held_next <= ROOM_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    run_done <= m_axis_tready ? run_done_next[1] : run_done_next[0];
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(m_axis_tready ? store_write[1] : store_write[0]) || stored < FULL || (m_axis_tready ? load_stored[1] : load_stored[0]))
        else $error("output store overrun");
    end
  end
`endif

endmodule
