// Stream unit: FP32 streams to and from the cell words and results of the four banks.
module stb_stream
  import stb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hard_rst_n,

  // TEST
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // STREAMS
  input  logic [1023:0]             s_axis_tdata,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tlast,
  output logic                      s_axis_tready,
  output logic [1023:0]             m_axis_tdata,
  output logic                      m_axis_tvalid,
  output logic                      m_axis_tlast,
  input  logic                      m_axis_tready,

  // BANKS
  output logic                      cw0_valid,
  output logic [CELL_WORD_BITS-1:0] cw0_data,
  output logic                      cw1_valid,
  output logic [CELL_WORD_BITS-1:0] cw1_data,
  output logic                      cw2_valid,
  output logic [CELL_WORD_BITS-1:0] cw2_data,
  output logic                      cw3_valid,
  output logic [CELL_WORD_BITS-1:0] cw3_data,
  input  logic                      res0_valid,
  input  logic [RESULT_BITS-1:0]    res0_data,
  input  logic                      res1_valid,
  input  logic [RESULT_BITS-1:0]    res1_data,
  input  logic                      res2_valid,
  input  logic [RESULT_BITS-1:0]    res2_data,
  input  logic                      res3_valid,
  input  logic [RESULT_BITS-1:0]    res3_data,

  // SEQUENCER
  input  logic                      seq_run,
  input  logic                      seq_phase,
  input  logic                      seq_issue,
  input  logic                      seq_start,
  output logic                      seq_slots_ready,
  output logic                      seq_room,
  input  logic                      seq_quiesce,
  output logic                      sts_quiet,
  output logic                      sts_done,

  // CONFIGURATION AND STATUS
  input  logic [FIELDS*EXP_BITS-1:0] cfg_field_exp,
  input  logic [DEPTH_BITS-1:0]     cfg_depth,
  input  logic [DEPTH_BITS-1:0]     cfg_tiles,
  output logic                      sts_input_saturated,
  output logic                      sts_framing_error
);

  // SCAN
  // The chains are stitched in the layout, which replaces these ties.
  assign scan_out = '0;

  // LOCAL RESET
  // rst_n is registered here so that its tree has a whole cycle. The two
  // handshake registers also take the port, so that they fall in the first
  // cycle of a reset and rise with everything behind them.
  logic reset_q;
  logic local_rst_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign local_rst_n = reset_q;
  assign port_rst_n = rst_n & reset_q;

  // COMMAND INPUT REGISTER
  logic run;
  logic phase;
  logic issue;
  logic start;
  logic quiesce;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      run <= 1'b0;
      phase <= PHASE_V;
      issue <= 1'b0;
      start <= 1'b0;
      quiesce <= 1'b0;
    end else begin
      run <= seq_run;
      phase <= seq_phase;
      issue <= seq_issue;
      start <= seq_start;
      quiesce <= seq_quiesce;
    end
  end

  // CONFIGURATION
  // Static during a run, so these registers load in every cycle.
  logic [FIELDS-1:0][EXP_BITS-1:0] field_exp;
  logic [DEPTH_BITS-1:0]           depth;
  logic [DEPTH_BITS-1:0]           tiles;
  logic [FIELDS-1:0][4:0]          shift_base;
  logic [FIELDS-1:0][8:0]          fp32_base;
  logic [FIELDS-1:0][9:0]          zero_exponent;
  logic [DEPTH_BITS-1:0]           last_plane;
  logic [DEPTH_BITS-1:0]           last_tile;

  always_ff @(posedge clk) begin
    field_exp <= cfg_field_exp;
    depth <= cfg_depth;
    tiles <= cfg_tiles;
    for (int field = 0; field < FIELDS; field++) begin
      shift_base[field] <= 5'(10'sd150 + 10'($signed(field_exp[field])));
      fp32_base[field] <= 9'(10'sd146 + 10'($signed(field_exp[field])));
      zero_exponent[field] <= 10'sd125 + 10'($signed(field_exp[field]));
    end
    last_plane <= depth - 1'b1;
    last_tile <= tiles - 1'b1;
  end

  // INPUT
  logic [BANKS-1:0][CELL_WORD_BITS-1:0] head_words;
  logic [1:0]                           head_velocity_saturated;
  logic [1:0]                           head_stress_saturated;
  logic                                 pop;

  stb_stream_input u_input (
    .clk                     (clk),
    .rst_n                   (local_rst_n),
    .port_rst_n              (port_rst_n),
    .hard_rst_n              (hard_rst_n),
    .scan_en                 (scan_en),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tready           (s_axis_tready),
    .quiesce                 (quiesce),
    .opening                 (start & ~run),
    .last_plane              (last_plane),
    .last_tile               (last_tile),
    .shift_base              (shift_base),
    .limit_exponent          (fp32_base),
    .zero_exponent           (zero_exponent),
    .pop                     (pop),
    .head_words              (head_words),
    .head_velocity_saturated (head_velocity_saturated),
    .head_stress_saturated   (head_stress_saturated),
    .slot_credit             (seq_slots_ready),
    .framing_error           (sts_framing_error)
  );

  // CELL WORDS
  logic [BANKS-1:0]                     cw_valid;
  logic [BANKS-1:0][CELL_WORD_BITS-1:0] cw_data;

  stb_stream_dealer u_dealer (
    .clk                     (clk),
    .rst_n                   (local_rst_n),
    .scan_en                 (scan_en),
    .run                     (run),
    .phase                   (phase),
    .issue                   (issue),
    .start                   (start),
    .last_plane              (last_plane),
    .last_tile               (last_tile),
    .head_words              (head_words),
    .head_velocity_saturated (head_velocity_saturated),
    .head_stress_saturated   (head_stress_saturated),
    .pop                     (pop),
    .cw_valid                (cw_valid),
    .cw_data                 (cw_data),
    .input_saturated         (sts_input_saturated)
  );

  assign {cw3_valid, cw2_valid, cw1_valid, cw0_valid} = cw_valid;
  assign cw0_data = cw_data[0];
  assign cw1_data = cw_data[1];
  assign cw2_data = cw_data[2];
  assign cw3_data = cw_data[3];

  // RESULTS
  logic                         beat_valid;
  logic [2*FIELDS*32-1:0]       beat_data;

  stb_stream_results u_results (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .fp32_base  (fp32_base),
    .res_valid  ({res3_valid, res2_valid, res1_valid, res0_valid}),
    .res_data   ({res3_data, res2_data, res1_data, res0_data}),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  // OUTPUT
  stb_stream_output u_output (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .port_rst_n    (port_rst_n),
    .hard_rst_n    (hard_rst_n),
    .scan_en       (scan_en),
    .quiesce       (quiesce),
    .last_plane    (last_plane),
    .last_tile     (last_tile),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .room          (seq_room),
    .run_done      (sts_done)
  );

  // QUIET
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sts_quiet <= 1'b0;
    end else begin
      sts_quiet <= quiesce & ~m_axis_tvalid & ~s_axis_tready;
    end
  end

endmodule
