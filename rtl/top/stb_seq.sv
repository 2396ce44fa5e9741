// Tile sequencer: slot command, run hold and issue pattern for one run.
module stb_seq
  import stb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,            // one-cycle pulse, only while idle
  input  logic [DEPTH_BITS-1:0] cfg_depth,
  input  logic [DEPTH_BITS-1:0] cfg_tiles,

  // STREAM UNIT
  input  logic                  seq_slots_ready,  // one pulse per slot of input accepted
  input  logic                  seq_room,
  input  logic                  sts_done,

  // COMMAND
  output logic                  seq_run,
  output logic                  seq_phase,
  output logic                  seq_issue,
  output logic                  seq_start,

  output logic                  busy,
  output logic                  done              // one-cycle pulse as the run ends
);

  localparam int CREDIT_BITS = 4;
  localparam int ISSUE_SPAN = 9;

  // STREAM INPUT REGISTER
  logic slot_credit;
  logic room;
  logic stream_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credit <= 1'b0;
      room <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      slot_credit <= seq_slots_ready;
      room <= seq_room;
      stream_done <= sts_done;
    end
  end

  // RUN CONFIGURATION
  logic [DEPTH_BITS-1:0] last_plane;
  logic [DEPTH_BITS-1:0] last_tile;

  always_ff @(posedge clk) begin
    last_plane <= cfg_depth - 1'b1;
    last_tile <= cfg_tiles - 1'b1;
  end

  // SLOT DECISION
  // run changes only where a slot ends, so a running V cycle is always
  // followed by its S cycle.
  logic                   slot_end;
  logic [3:0]             issue_credit;
  logic [4:0]             issue_sum;
  logic                   issue_next;
  logic                   words_done;
  logic                   need_word;
  logic [CREDIT_BITS-1:0] credits;
  logic                   have_word;
  logic                   go;
  logic                   first;

  assign slot_end = ~seq_run | (seq_phase == PHASE_S);
  assign issue_sum = 5'(issue_credit) + 5'(DERIV_OPS);
  assign issue_next = issue_sum >= 5'(ISSUE_SPAN);
  assign need_word = issue_next & ~words_done;
  assign have_word = (credits != '0) | slot_credit;
  assign go = busy & ~stream_done & room & (~need_word | have_word);

  // COMMAND REGISTER
  // seq_start also shows for one cycle with run low as the run is accepted,
  // which opens the stream unit's input to the run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_run <= 1'b0;
      seq_phase <= PHASE_V;
      seq_issue <= 1'b0;
      seq_start <= 1'b0;
    end else if (slot_end) begin
      seq_run <= go;
      seq_phase <= PHASE_V;
      seq_issue <= go & issue_next;
      seq_start <= start | (go & issue_next & first);
    end else begin
      seq_phase <= PHASE_S;
    end
  end

  // ISSUE PATTERN
  // DERIV_OPS of every nine run slots are issued, spread evenly, and the
  // first slot of a run is always one of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_credit <= '0;
    end else if (start) begin
      issue_credit <= 4'(ISSUE_SPAN - DERIV_OPS);
    end else if (slot_end && go) begin
      issue_credit <= issue_next ? 4'(issue_sum - 5'(ISSUE_SPAN)) : issue_sum[3:0];
    end
  end

  // INPUT CREDITS
  logic take_word;

  assign take_word = slot_end & go & need_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + slot_credit - take_word;
    end
  end

  // INPUT SWEEPS
  // Issued slots carry cell words up to the end of the last input sweep.
  logic [7:0]            slot;
  logic [1:0]            lead_count;
  logic [DEPTH_BITS-1:0] plane;
  logic [DEPTH_BITS-1:0] tile;
  logic                  lead;
  logic                  last_word;

  assign lead = ~lead_count[1];
  assign last_word = &slot & ~lead & (plane == last_plane) & (tile == last_tile);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      lead_count <= '0;
      plane <= '0;
      tile <= '0;
      words_done <= 1'b1;
    end else if (start) begin
      slot <= '0;
      lead_count <= '0;
      plane <= '0;
      tile <= '0;
      words_done <= 1'b0;
    end else if (take_word) begin
      slot <= slot + 8'd1;
      if (last_word) begin
        words_done <= 1'b1;
      end else if (&slot) begin
        if (lead) begin
          lead_count <= lead_count + 2'd1;
        end else if (plane == last_plane) begin
          plane <= '0;
          tile <= tile + 1'b1;
        end else begin
          plane <= plane + 1'b1;
        end
      end
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & stream_done;
      if (start) begin
        busy <= 1'b1;
        first <= 1'b1;
      end else if (stream_done) begin
        busy <= 1'b0;
      end
      if (slot_end && go && issue_next) begin
        first <= 1'b0;
      end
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
      assert (!(start && busy)) else $error("start while busy");
      assert (!(slot_credit && credits == '1)) else $error("input credit overflow");
    end
  end
`endif

endmodule
