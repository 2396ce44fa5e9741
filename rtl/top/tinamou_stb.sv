// Staggered-grid elastic stencil engine: four banks, the stream unit and their glue.
module tinamou_stb
  import stb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_phase,

  // STREAM IN
  input  logic [1023:0] s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  // STREAM OUT
  output logic [1023:0] m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  // CONTROL
  input  logic [11:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [28:0]   scan_in,
  output logic [28:0]   scan_out
);

  // CLOCKS
  logic clk_ctl;
  logic ctl_high;

  stb_clock_div u_clock_div (
    .clk       (clk),
    .ctl_phase (ctl_phase),
    .test_mode (test_mode),
    .clk_ctl   (clk_ctl),
    .ctl_high  (ctl_high)
  );

  // RESETS
  logic clk_rst_n;
  logic ctl_rst_n;
  logic part_rst_n;
  logic soft_request;
  logic soft_abort;
  logic resetting;
  logic seq_quiesce;
  logic sts_quiet;

  stb_reset u_reset (
    .clk          (clk),
    .clk_ctl      (clk_ctl),
    .rst_n        (rst_n),
    .ctl_high     (ctl_high),
    .soft_request (soft_request),
    .sts_quiet    (sts_quiet),
    .clk_rst_n    (clk_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .part_rst_n   (part_rst_n),
    .seq_quiesce  (seq_quiesce),
    .resetting    (resetting),
    .soft_abort   (soft_abort)
  );

  // CONTROL BLOCK
  logic                           run_start;
  logic                           run_done;
  logic [DEPTH_BITS-1:0]          cfg_depth;
  logic [DEPTH_BITS-1:0]          cfg_tiles;
  logic [11:0]                    cfg_stagger;
  logic [FIELDS*EXP_BITS-1:0]     cfg_field_exp;
  logic                           cfg_write;
  logic [2:0]                     cfg_address;
  logic [31:0]                    cfg_data;
  logic [BANKS-1:0]               bank_saturated;
  logic                           sts_input_saturated;
  logic                           sts_framing_error;

  stb_ctrl u_ctrl (
    .clk_ctl              (clk_ctl),
    .ctl_rst_n            (ctl_rst_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .ctl_high             (ctl_high),
    .resetting            (resetting),
    .soft_abort           (soft_abort),
    .seq_done             (run_done),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .sts_input_saturated  (sts_input_saturated),
    .sts_update_saturated (|bank_saturated),
    .sts_framing_error    (sts_framing_error),
    .soft_request         (soft_request),
    .seq_start            (run_start),
    .cfg_depth            (cfg_depth),
    .cfg_tiles            (cfg_tiles),
    .cfg_stagger          (cfg_stagger),
    .cfg_field_exp        (cfg_field_exp),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data)
  );

  // SEQUENCER
  logic seq_run;
  logic seq_phase;
  logic seq_issue;
  logic seq_start;
  logic seq_slots_ready;
  logic seq_room;
  logic sts_done;

  stb_seq u_seq (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .start           (run_start),
    .cfg_depth       (cfg_depth),
    .cfg_tiles       (cfg_tiles),
    .seq_slots_ready (seq_slots_ready),
    .seq_room        (seq_room),
    .sts_done        (sts_done),
    .seq_run         (seq_run),
    .seq_phase       (seq_phase),
    .seq_issue       (seq_issue),
    .seq_start       (seq_start),
    .busy            (),
    .done            (run_done)
  );

  // COMMAND STAGE
  // One register per destination, placed near it, so that every bank, the
  // stream unit and the crossbar take the command in the same cycle.
  logic [3:0]            command;
  logic [BANKS-1:0][3:0] bank_command;
  logic [3:0]            stream_command;
  logic [1:0]            xbar_command;

  assign command = {seq_start, seq_issue, seq_phase, seq_run};

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      bank_command <= '0;
      stream_command <= '0;
      xbar_command <= '0;
    end else begin
      bank_command <= {BANKS{command}};
      stream_command <= command;
      xbar_command <= command[1:0];
    end
  end

  // CROSSBAR
  logic [BANKS-1:0][XTAP_OUT_BITS-1:0] xo_data;
  logic [BANKS-1:0][XTAP_IN_BITS-1:0]  xi_data;

  stb_xbar u_xbar (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .scan_en     (scan_en),
    .seq_run     (xbar_command[0]),
    .seq_phase   (xbar_command[1]),
    .cfg_stagger (cfg_stagger[5:0]),
    .xo_data     (xo_data),
    .xi_data     (xi_data)
  );

  // STREAM UNIT
  logic [BANKS-1:0]                      cw_valid;
  logic [BANKS-1:0][CELL_WORD_BITS-1:0]  cw_data;
  logic [BANKS-1:0]                      res_valid;
  logic [BANKS-1:0][RESULT_BITS-1:0]     res_data;

  stb_stream u_stream (
    .clk                 (clk),
    .rst_n               (part_rst_n),
    .hard_rst_n          (clk_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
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

  // BANKS
  stb_bank u_bank0 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0]),
    .seq_run       (bank_command[0][0]),
    .seq_phase     (bank_command[0][1]),
    .seq_issue     (bank_command[0][2]),
    .seq_start     (bank_command[0][3]),
    .cw_valid      (cw_valid[0]),
    .cw_data       (cw_data[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .xo_data       (xo_data[0]),
    .xi_data       (xi_data[0]),
    .cfg_bank      (2'd0),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .sts_saturated (bank_saturated[0])
  );

  stb_bank u_bank1 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6]),
    .seq_run       (bank_command[1][0]),
    .seq_phase     (bank_command[1][1]),
    .seq_issue     (bank_command[1][2]),
    .seq_start     (bank_command[1][3]),
    .cw_valid      (cw_valid[1]),
    .cw_data       (cw_data[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .xo_data       (xo_data[1]),
    .xi_data       (xi_data[1]),
    .cfg_bank      (2'd1),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .sts_saturated (bank_saturated[1])
  );

  stb_bank u_bank2 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12]),
    .seq_run       (bank_command[2][0]),
    .seq_phase     (bank_command[2][1]),
    .seq_issue     (bank_command[2][2]),
    .seq_start     (bank_command[2][3]),
    .cw_valid      (cw_valid[2]),
    .cw_data       (cw_data[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .xo_data       (xo_data[2]),
    .xi_data       (xi_data[2]),
    .cfg_bank      (2'd2),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .sts_saturated (bank_saturated[2])
  );

  stb_bank u_bank3 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18]),
    .seq_run       (bank_command[3][0]),
    .seq_phase     (bank_command[3][1]),
    .seq_issue     (bank_command[3][2]),
    .seq_start     (bank_command[3][3]),
    .cw_valid      (cw_valid[3]),
    .cw_data       (cw_data[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .xo_data       (xo_data[3]),
    .xi_data       (xi_data[3]),
    .cfg_bank      (2'd3),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .sts_saturated (bank_saturated[3])
  );

  // TOP SCAN CHAIN
  // Stitched after placement; the port is tied low until then.
  assign scan_out[28] = 1'b0;

endmodule
