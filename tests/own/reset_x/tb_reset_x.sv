// Four-state bench that looks for unknown control outputs of the top after a hard reset.
`timescale 1ns/1ps

module tb_reset_x;

  localparam int RESET_CYCLES = 16;       // minimum rst_n length
  localparam int IDLE_CYCLES  = 300;
  localparam int RUN_LIMIT    = 40000;    // cycles from START to the last output beat
  localparam int AXIL_LIMIT   = 400;
  localparam int SWEEP_BEATS  = 512;
  localparam int TILE_DEPTH   = 4;
  localparam int RUN_BEATS    = (TILE_DEPTH + 2) * SWEEP_BEATS;

  localparam logic [11:0] ADDR_CONTROL    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_TILE_DEPTH = 12'h010;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h014;

  // DESIGN PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ctl_phase = 1'b0;
  logic [1023:0] s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tlast = 1'b0;
  wire           s_axis_tready;
  wire  [1023:0] m_axis_tdata;
  wire           m_axis_tvalid;
  wire           m_axis_tlast;
  logic          m_axis_tready = 1'b0;
  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  wire           s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  wire           s_axil_wready;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  wire  [28:0]   scan_out;

  tinamou_stb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_phase      (ctl_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'b000),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Inputs change on the falling edge of clk. ctl_phase toggles there too,
  // so it is 1 over every second rising edge, the edges of clk_ctl.
  initial forever begin
    #0.355 clk = 1'b1;
    #0.354 clk = 1'b0;
  end
  always @(negedge clk) ctl_phase <= ~ctl_phase;

  // CONTROL OUTPUTS
  // Sampled in the middle of each cycle, where every output has settled.
  wire [72:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast,
                         s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                         s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, scan_out};

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(s_axis_tready))  names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid))  names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast))   names = {names, " m_axis_tlast"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))  names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bresp))   names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_bvalid))  names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rdata))   names = {names, " s_axil_rdata"};
    if ($isunknown(s_axil_rresp))   names = {names, " s_axil_rresp"};
    if ($isunknown(s_axil_rvalid))  names = {names, " s_axil_rvalid"};
    if ($isunknown(scan_out))       names = {names, " scan_out"};
    return names;
  endfunction

  longint cycle = 0;
  bit     checking = 1'b0;
  int     unknown_cycles = 0;
  int     data_unknown_beats = 0;
  longint first_unknown = -1;
  string  first_names = "";
  longint known_from = -1;

  always @(negedge clk) begin
    cycle++;
    checking = cycle >= RESET_CYCLES;
    if ($isunknown(control)) begin
      known_from = -1;
      if (checking) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          first_names = unknown_names();
        end
      end
    end else if (known_from < 0) begin
      known_from = cycle;
    end
    if (checking && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      data_unknown_beats++;
  end

  // SAMPLES AT EACH RISING EDGE
  logic ctl_edge = 1'b0;
  logic seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid;
  logic seen_in_ready, seen_out_valid;
  logic [31:0] seen_rdata;

  always @(posedge clk) begin
    ctl_edge <= ctl_phase;
    seen_awready <= s_axil_awready;
    seen_wready <= s_axil_wready;
    seen_bvalid <= s_axil_bvalid;
    seen_arready <= s_axil_arready;
    seen_rvalid <= s_axil_rvalid;
    seen_rdata <= s_axil_rdata;
    seen_in_ready <= s_axis_tready;
    seen_out_valid <= m_axis_tvalid;
  end

  // REPORT
  logic [31:0] status = 'x;
  bit run_finished = 1'b0;

  task automatic finish_run(input string stopped);
    bit failed;
    $display("FIGURE reset_x known_from_cycle %0d (rst_n low in cycles 1 to %0d)", known_from, RESET_CYCLES);
    $display("FIGURE reset_x checked_cycles %0d", cycle - RESET_CYCLES + 1);
    $display("FIGURE reset_x run beats_in %0d beats_out %0d of %0d, status 0x%08h", beats_in, beats_out,
             RUN_BEATS, status);
    if (unknown_cycles == 0)
      $display("PASS reset_x control outputs known in all %0d cycles from cycle %0d", cycle - RESET_CYCLES + 1,
               RESET_CYCLES);
    else
      $display("FAIL reset_x control outputs unknown in %0d cycles, first in cycle %0d:%s", unknown_cycles,
               first_unknown, first_names);
    if (data_unknown_beats == 0)
      $display("PASS reset_x output data known in every valid beat");
    else
      $display("FAIL reset_x output data unknown in %0d valid beats", data_unknown_beats);
    if (stopped != "")
      $display("FAIL reset_x stopped: %s", stopped);
    else if (run_finished && status[8] === 1'b1)
      $display("PASS reset_x tiny run of %0d planes finished with STATUS.done", TILE_DEPTH);
    else
      $display("FAIL reset_x tiny run of %0d planes did not finish (STATUS 0x%08h)", TILE_DEPTH, status);
    failed = unknown_cycles != 0 || data_unknown_beats != 0 || stopped != "" || !run_finished
             || status[8] !== 1'b1;
    if (failed)
      $fatal(1);
    $finish;
  endtask

  // AXI4-LITE MASTER
  // One transfer at a time, judged at the clk_ctl edges alone.
  task automatic ctl_cycle();
    do @(negedge clk); while (!ctl_edge);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int wait_count = 0;
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    @(negedge clk);
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (1) begin
      ctl_cycle();
      if (s_axil_awvalid && seen_awready === 1'b1) begin
        address_taken = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && seen_wready === 1'b1) begin
        data_taken = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (address_taken && data_taken && seen_bvalid === 1'b1)
        break;
      if (++wait_count > AXIL_LIMIT) begin
        finish_run($sformatf("write to 0x%03h not answered", addr));
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int wait_count = 0;
    @(negedge clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (1) begin
      ctl_cycle();
      if (seen_arready === 1'b1)
        s_axil_arvalid = 1'b0;
      if (!s_axil_arvalid && seen_rvalid === 1'b1)
        break;
      if (++wait_count > AXIL_LIMIT) begin
        finish_run($sformatf("read of 0x%03h not answered", addr));
      end
    end
    data = seen_rdata;
    s_axil_rready = 1'b0;
  endtask

  // STREAMS
  // Zero input beats with tlast at the end of each sweep, output always taken.
  int beats_in = 0;
  int beats_out = 0;
  bit streaming = 1'b0;

  always @(negedge clk) begin
    if (streaming) begin
      if (s_axis_tvalid && seen_in_ready === 1'b1)
        beats_in++;
      s_axis_tvalid = beats_in < RUN_BEATS;
      s_axis_tlast = beats_in % SWEEP_BEATS == SWEEP_BEATS - 1;
      if (seen_out_valid === 1'b1 && m_axis_tready)
        beats_out++;
    end
  end

  // SEQUENCE
  initial begin
    longint start_cycle;

    // hard reset at its minimum length
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // one tiny run
    reg_write(ADDR_TILE_DEPTH, TILE_DEPTH);
    reg_write(ADDR_TILE_COUNT, 1);
    reg_write(ADDR_CONTROL, 32'h1);
    start_cycle = cycle;
    m_axis_tready = 1'b1;
    streaming = 1'b1;
    while (cycle - start_cycle < RUN_LIMIT) begin
      @(negedge clk);
      if (beats_out >= RUN_BEATS) begin
        run_finished = 1'b1;
        break;
      end
    end
    streaming = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);
    reg_read(ADDR_STATUS, status);
    repeat (8) @(negedge clk);

    finish_run("");
  end

endmodule
