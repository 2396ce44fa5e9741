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

  // PACKET STATE
  // Kept through a soft reset, so that the open output sweep is closed by
  // the abort beat after it.
  logic handshake;
  logic output_open;
  logic output_synced;
  logic abort_pending;

  assign handshake = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!hard_rst_n) begin
      output_open <= 1'b0;
    end else if (handshake) begin
      output_open <= ~m_axis_tlast;
    end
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
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_plane (last_plane),
    .last_tile  (last_tile),
    .advance    (beat_valid),
    .item       (),
    .at_start   (),
    .lead       (),
    .tail       (),
    .sweep_end  (sweep_end),
    .run_end    (run_end)
  );

  assign incoming = {run_end, sweep_end, beat_data};

  // STORE
  logic [ENTRY_BITS-1:0]        write_entry;
  logic [ENTRY_BITS-1:0]        read_entry;
  logic [COUNT_BITS-1:0]        stored;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entries;
  logic free;
  logic offer;
  logic load_stored;
  logic load_direct;
  logic load_abort;
  logic store_write;
  logic [COUNT_BITS-1:0] stored_kept;
  logic [COUNT_BITS-1:0] stored_taken;

  assign free = ~m_axis_tvalid | m_axis_tready;
  assign offer = free & ~quiesce & ~abort_pending;
  assign load_stored = offer & (stored != '0);
  assign load_direct = offer & (stored == '0) & beat_valid;
  assign load_abort = ~m_axis_tvalid & ~quiesce & abort_pending;
  assign store_write = beat_valid & ~load_direct;

  // Both counts are ready before m_axis_tready picks one.
  assign stored_kept = stored + COUNT_BITS'(beat_valid);
  assign stored_taken = stored_kept - 1'b1;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_entry <= (write_entry == LAST_ENTRY) ? '0 : write_entry + 1'b1;
      end
      if (load_stored) begin
        read_entry <= (read_entry == LAST_ENTRY) ? '0 : read_entry + 1'b1;
      end
      stored <= (load_stored | load_direct) ? stored_taken : stored_kept;
    end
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
  // Reset clears the data, which the abort beat then carries as zeros.
  logic                   load_beat;
  logic [ENTRY_WIDTH-1:0] next_beat;
  logic [BEAT_BITS-1:0]   data;
  logic                   abort;
  logic                   final_beat;
  logic                   data_clk;

  assign load_beat = load_stored | load_direct;
  assign next_beat = (stored != '0) ? head : incoming;

  stb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= next_beat[BEAT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_beat || load_abort) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      abort <= 1'b0;
      final_beat <= 1'b0;
    end else if (load_beat) begin
      m_axis_tlast <= next_beat[BEAT_BITS];
      abort <= 1'b0;
      final_beat <= next_beat[BEAT_BITS+1];
    end else if (load_abort) begin
      m_axis_tlast <= 1'b1;
      abort <= 1'b1;
      final_beat <= 1'b0;
    end
  end

  // Reserved bits come from one register rather than tie cells, so that every
  // partition output has a clocked source and a timing arc in the abstract.
  logic reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else if (load_beat || load_abort) begin
      reserved <= 1'b0;
    end
  end

  assign m_axis_tdata = {abort, {(1023 - BEAT_BITS){reserved}}, data};

  // ROOM
  // The flag promises space for every beat that the results pipeline can
  // still deliver before run falls. The beat leaving in this cycle is not
  // counted off, which keeps tready out of the path.
  logic [COUNT_BITS-1:0]         held_next;

  assign held_next = stored + COUNT_BITS'(m_axis_tvalid) + COUNT_BITS'(beat_valid) + COUNT_BITS'(load_abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      run_done <= 1'b0;
    end else begin
      room <= held_next <= ROOM_LIMIT;
      run_done <= handshake & final_beat;
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!store_write || stored < FULL || load_stored) else $error("output store overrun");
    end
  end
`endif

endmodule
