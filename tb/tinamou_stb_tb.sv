`timescale 1ns/1ps

module tinamou_stb_tb;

  // SIZES
  localparam int MAX_BEATS    = 20480;
  localparam int MAX_WRITES   = 64;
  localparam int MAX_SWEEPS   = MAX_BEATS / 512;
  localparam int SWEEP_BEATS  = 512;
  localparam int SWEEP_CELLS  = 1024;
  localparam int RESET_CYCLES = 16;       // minimum rst_n length
  localparam int MAX_ERRORS   = 20;
  localparam int STALL_LIMIT  = 3000;     // cycles without a stream transfer before a run is called hung
  localparam int AXIL_LIMIT   = 200;      // clk_ctl cycles for one AXI4-Lite transfer

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_BUILD      = 12'h004;
  localparam logic [11:0] ADDR_CONTROL    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_TILE_DEPTH = 12'h010;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_STAGGER    = 12'h018;
  localparam logic [11:0] ADDR_FIELD_EXP  = 12'h020;
  localparam logic [11:0] ADDR_SUM_EXP    = 12'h060;
  localparam logic [11:0] ADDR_COEF_EXP   = 12'h0A0;
  localparam logic [11:0] ADDR_CYCLES     = 12'h0C0;
  localparam logic [11:0] ADDR_BEATS_IN   = 12'h0C4;
  localparam logic [11:0] ADDR_BEATS_OUT  = 12'h0C8;

  localparam logic [31:0] ID_VALUE      = 32'h5354_4231;
  localparam logic [31:0] CTRL_START    = 32'h1;
  localparam logic [31:0] CTRL_SOFT     = 32'h2;

  localparam int ST_BUSY            = 0;
  localparam int ST_RESETTING       = 1;
  localparam int ST_DONE            = 8;
  localparam int ST_ABORTED         = 9;
  localparam int ST_START_IGNORED   = 10;
  localparam int ST_CONFIG_ERROR    = 11;
  localparam int ST_INPUT_SATURATED = 12;
  localparam int ST_FRAMING         = 14;
  localparam logic [31:0] STICKY_BITS     = 32'h0000_7F00;
  localparam logic [31:0] SATURATION_BITS = 32'h0000_3000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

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
  logic [2:0]    s_axil_awprot = '0;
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
  logic [2:0]    s_axil_arprot = '0;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [28:0]   scan_in = '0;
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
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Every bench input changes on the falling edge of clk, so no input moves
  // on an edge that the design samples. ctl_phase is 1 over each rising edge
  // of clk that is also a rising edge of the host's AXI4-Lite clock.
  real period_ns = 0.709;
  real high_ns;
  real low_ns;

  task automatic run_clock();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  always @(negedge clk) ctl_phase <= ~ctl_phase;

  // SAMPLES AT EACH RISING EDGE
  logic          smp_rst_n = 1'b0;
  logic          smp_ctl_edge = 1'b0;
  logic          smp_in_valid = 1'b0;
  logic          smp_in_ready = 1'b0;
  logic          smp_out_valid = 1'b0;
  logic          smp_out_ready = 1'b0;
  logic          smp_out_last = 1'b0;
  logic [1023:0] smp_out_data = '0;
  logic          smp_awvalid = 1'b0;
  logic          smp_awready = 1'b0;
  logic          smp_wvalid = 1'b0;
  logic          smp_wready = 1'b0;
  logic          smp_bvalid = 1'b0;
  logic          smp_bready = 1'b0;
  logic [1:0]    smp_bresp = '0;
  logic          smp_arvalid = 1'b0;
  logic          smp_arready = 1'b0;
  logic          smp_rvalid = 1'b0;
  logic          smp_rready = 1'b0;
  logic [31:0]   smp_rdata = '0;
  logic [1:0]    smp_rresp = '0;

  always @(posedge clk) begin
    smp_rst_n     <= rst_n;
    smp_ctl_edge  <= ctl_phase;
    smp_in_valid  <= s_axis_tvalid;
    smp_in_ready  <= s_axis_tready;
    smp_out_valid <= m_axis_tvalid;
    smp_out_ready <= m_axis_tready;
    smp_out_last  <= m_axis_tlast;
    smp_out_data  <= m_axis_tdata;
    smp_awvalid   <= s_axil_awvalid;
    smp_awready   <= s_axil_awready;
    smp_wvalid    <= s_axil_wvalid;
    smp_wready    <= s_axil_wready;
    smp_bvalid    <= s_axil_bvalid;
    smp_bready    <= s_axil_bready;
    smp_bresp     <= s_axil_bresp;
    smp_arvalid   <= s_axil_arvalid;
    smp_arready   <= s_axil_arready;
    smp_rvalid    <= s_axil_rvalid;
    smp_rready    <= s_axil_rready;
    smp_rdata     <= s_axil_rdata;
    smp_rresp     <= s_axil_rresp;
  end

  // RUN STATE
  string  test_name = "smoke";
  string  case_root = "tests/cases";
  int     seed = 1;
  longint cycle = 0;
  int     errors = 0;
  int     cases_passed = 0;
  longint total_in = 0;
  longint total_out = 0;
  event   never;

  // REPORTING
  task automatic finish_bench();
    $display("SUMMARY test=%s seed=%0d cases=%0d beats_in=%0d beats_out=%0d cycles=%0d errors=%0d",
             test_name, seed, cases_passed, total_in, total_out, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
    @(never);
  endtask

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR too many errors, stopping");
      finish_bench();
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    finish_bench();
  endtask

  // RANDOM NUMBERS
  // Own generator, so a seed gives the same traffic in every simulator and
  // at gate level, where $urandom is reseeded.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [191:0] random192();
    return {random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // CASE DATA
  logic [31:0]  case_meta [0:2];
  logic [43:0]  case_writes [0:MAX_WRITES-1];
  logic [835:0] case_in [0:MAX_BEATS-1];
  logic [579:0] case_out [0:MAX_BEATS-1];
  logic [31:0]  case_status [0:0];
  string        case_name = "";
  int           case_write_count;
  int           case_in_count;
  int           case_out_count;

  task automatic load_case(input string name);
    string path;
    path = {case_root, "/", name, "/"};
    case_meta[0] = 'x;
    $readmemh({path, "meta.hex"}, case_meta);
    if ($isunknown(case_meta[0]) || $isunknown(case_meta[1]) || $isunknown(case_meta[2]))
      fatal($sformatf("case %s: meta.hex missing or short under %s", name, path));
    case_write_count = int'(case_meta[0]);
    case_in_count = int'(case_meta[1]);
    case_out_count = int'(case_meta[2]);
    if (case_write_count > MAX_WRITES || case_in_count > MAX_BEATS || case_out_count > MAX_BEATS)
      fatal($sformatf("case %s is larger than the bench arrays", name));
    $readmemh({path, "regs.hex"}, case_writes, 0, case_write_count - 1);
    $readmemh({path, "in.hex"}, case_in, 0, case_in_count - 1);
    $readmemh({path, "out.hex"}, case_out, 0, case_out_count - 1);
    $readmemh({path, "status.hex"}, case_status);
    if ($isunknown(case_in[case_in_count - 1]) || $isunknown(case_out[case_out_count - 1]) ||
        $isunknown(case_status[0]) || $isunknown(case_writes[case_write_count - 1]))
      fatal($sformatf("case %s: a data file is missing or short", name));
    case_name = name;
    $display("CASE %s: %0d register writes, %0d input beats, %0d output beats, status 0x%08h",
             name, case_write_count, case_in_count, case_out_count, case_status[0]);
  endtask

  // RESET TRACKING
  bit     reset_seen = 1'b0;      // a reset has acted, so outputs are judged
  int     low_edges = 0;          // rising edges in a row with rst_n low
  int     high_edges = 0;         // rising edges since rst_n rose
  int     ctl_edges_low = 0;      // AXI4-Lite edges with rst_n low
  int     ctl_edges_high = 0;     // AXI4-Lite edges after the clk domain left reset
  int     reset_quiet_edge = 0;   // edge of the current reset from which both stream handshakes are low
  longint ctl_edge_count = 0;

  // INPUT STREAM STATE
  bit     in_active = 1'b0;       // offer beats of the loaded case
  int     in_next = 0;            // case beat on offer or next to offer
  int     in_limit = 0;           // no beat at or past this index is offered
  int     in_gap_percent = 0;
  longint in_taken = 0;           // beats accepted since the last START
  int     in_flip_tlast = -1;     // beat sent with its tlast inverted
  logic   in_last_tlast = 1'b1;   // tlast of the beat taken last
  int     in_stall_run = 0;       // rising edges in a row with a beat offered and not taken
  int     in_stall_longest = 0;
  int     in_pause_beat = -1;     // case beat offered only after a pause
  int     in_pause_left = 0;
  bit     in_closed = 1'b0;       // no run is open for input, so s_axis_tready must stay low
  bit     in_half_rate = 1'b0;    // offer beats in two cycles of every four
  int     in_patch_beat = -1;     // case beat sent with one field made infinite
  int     in_patch_bit = 0;
  bit     beats_generated = 1'b0; // beats come from the bench, not from a case
  int     generated_planes = 0;

  // OUTPUT STREAM STATE
  typedef enum int {READY_ALWAYS, READY_HOLD, READY_RANDOM} ready_mode_t;
  ready_mode_t out_ready_mode = READY_ALWAYS;
  int     out_stall_percent = 0;
  int     out_stall_burst = 0;
  bit     out_compare = 1'b1;     // check beats against the case, else count them
  int     out_next = 0;
  int     out_expected = 0;       // beats expected from the current run
  bit     out_closed = 1'b0;      // no case beat may be offered
  bit     out_sweep_open = 1'b0;  // a beat without tlast was taken last
  longint out_taken = 0;
  longint out_last_cycle = 0;
  longint sweep_first_cycle [0:MAX_SWEEPS-1];
  longint sweep_last_cycle [0:MAX_SWEEPS-1];
  int     mismatch_reports = 0;

  // SOFT RESET STATE
  bit     soft_active = 1'b0;     // a soft reset was written and is not judged yet
  longint soft_arm_cycle = 0;     // after this, an idle output closes the run
  bit     abort_seen = 1'b0;

  // The partitions hold their saturation flags until they are reset, and
  // STATUS takes only a rising flag, so a case reports a flag only if no
  // case since the last reset has raised it.
  logic [31:0] flags_high = '0;

  // PREVIOUS SAMPLES
  logic          prev_rst_n = 1'b0;
  logic          prev_out_valid = 1'b0;
  logic          prev_out_ready = 1'b0;
  logic          prev_out_last = 1'b0;
  logic [1023:0] prev_out_data = '0;
  logic [40:0]   prev_axil_out = '0;
  logic [40:0]   ctl_prev_axil_out = '0;
  logic          ctl_prev_bvalid = 1'b0;
  logic          ctl_prev_bready = 1'b0;
  logic          ctl_prev_rvalid = 1'b0;
  logic          ctl_prev_rready = 1'b0;
  bit            ctl_prev_judged = 1'b0;

  function automatic logic [40:0] axil_outputs();
    return {smp_awready, smp_wready, smp_bvalid, smp_bresp, smp_arready, smp_rvalid, smp_rdata, smp_rresp};
  endfunction

  // AXI4-LITE MASTER STATE
  typedef enum int {CHANNEL_IDLE, CHANNEL_LAUNCH, CHANNEL_ADDRESS, CHANNEL_RESPONSE} channel_state_t;
  typedef enum int {ORDER_TOGETHER, ORDER_ADDRESS_FIRST, ORDER_DATA_FIRST} write_order_t;

  channel_state_t write_state = CHANNEL_IDLE;
  write_order_t   write_order = ORDER_TOGETHER;
  logic [11:0]    write_addr;
  logic [31:0]    write_data;
  logic [3:0]     write_strb;
  bit             write_addr_taken;
  bit             write_data_taken;
  int             write_bready_delay = 0;
  int             write_wait = 0;
  bit             write_done = 1'b1;
  logic [1:0]     write_resp;
  longint         write_accept_edge = 0;   // AXI4-Lite edge that took the later of AW and W
  longint         write_accept_cycle = 0;
  bit             write_answered;

  channel_state_t read_state = CHANNEL_IDLE;
  logic [11:0]    read_addr;
  int             read_rready_delay = 0;
  int             read_wait = 0;
  bit             read_done = 1'b1;
  logic [31:0]    read_data;
  logic [1:0]     read_resp;
  longint         read_accept_edge = 0;
  bit             read_answered;
  bit             ctl_judged_now = 1'b0;

  // PER-CYCLE CHECKS
  task automatic observe();
    logic [40:0] axil_now;
    bit stream_reset_window;
    bit stream_judged;
    bit prev_stream_judged;
    bit ctl_reset_window;
    bit ctl_judged;

    if (smp_rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      ctl_edges_high = 0;
      if (smp_ctl_edge) ctl_edges_low++;
      if (low_edges == 1)
        reset_quiet_edge = 0;
      if (reset_quiet_edge == 0 && smp_in_ready === 1'b0 && smp_out_valid === 1'b0)
        reset_quiet_edge = low_edges;
    end else begin
      high_edges++;
      ctl_edges_low = 0;
      if (smp_ctl_edge && high_edges > 2) ctl_edges_high++;
    end
    if (low_edges >= 4) reset_seen = 1'b1;
    if (smp_rst_n === 1'b1 && high_edges == 1) low_edges = 0;

    // streams in and after reset
    stream_reset_window = reset_seen &&
      ((smp_rst_n !== 1'b1 && low_edges >= 2) || (smp_rst_n === 1'b1 && high_edges <= 2));
    stream_judged = reset_seen && smp_rst_n === 1'b1 && high_edges > 2;
    prev_stream_judged = reset_seen && prev_rst_n === 1'b1 && high_edges > 3;
    if (stream_reset_window) begin
      if (smp_in_ready !== 1'b0)
        error($sformatf("s_axis_tready is %b in reset (rst_n %b, edge %0d)", smp_in_ready, smp_rst_n,
                        smp_rst_n === 1'b1 ? high_edges : low_edges));
      if (smp_out_valid !== 1'b0)
        error($sformatf("m_axis_tvalid is %b in reset (rst_n %b, edge %0d)", smp_out_valid, smp_rst_n,
                        smp_rst_n === 1'b1 ? high_edges : low_edges));
    end
    if (stream_judged) begin
      if ($isunknown(smp_in_ready) || $isunknown(smp_out_valid))
        error($sformatf("stream handshake unknown: s_axis_tready %b, m_axis_tvalid %b", smp_in_ready, smp_out_valid));
      if (smp_out_valid === 1'b1 && $isunknown({smp_out_last, smp_out_data}))
        error("m_axis beat on offer with unknown bits");
    end

    // input is taken only between an accepted START and the last beat of the run
    if (stream_judged && in_closed && smp_in_ready !== 1'b0)
      error($sformatf("s_axis_tready is %b while no run is open for input (input beats taken %0d)",
                      smp_in_ready, in_taken));

    if (smp_in_valid === 1'b1 && smp_in_ready !== 1'b1) begin
      in_stall_run++;
      if (in_stall_run > in_stall_longest)
        in_stall_longest = in_stall_run;
    end else begin
      in_stall_run = 0;
    end

    // output beats stay on offer until taken
    if (stream_judged && prev_stream_judged && prev_out_valid === 1'b1 && prev_out_ready !== 1'b1) begin
      if (smp_out_valid !== 1'b1)
        error("m_axis_tvalid fell without a handshake");
      else if (smp_out_data !== prev_out_data || smp_out_last !== prev_out_last)
        error("m_axis beat changed while on offer");
    end

    // after a soft reset has quietened the output, only the abort beat may follow
    if (soft_active && cycle >= soft_arm_cycle && smp_out_valid === 1'b0 && !out_closed)
      out_closed = 1'b1;
    if (stream_judged && out_closed && smp_out_valid === 1'b1 && smp_out_data[1023] !== 1'b1 &&
        !(prev_out_valid === 1'b1 && prev_out_ready !== 1'b1))
      error($sformatf("output beat offered while no run was producing output (run beats taken %0d)", out_next));

    // AXI4-Lite against the host's clock
    axil_now = axil_outputs();
    if (smp_ctl_edge) begin
      ctl_edge_count++;
      ctl_reset_window = reset_seen &&
        ((smp_rst_n !== 1'b1 && ctl_edges_low >= 2) || (smp_rst_n === 1'b1 && ctl_edges_high <= 2));
      ctl_judged = reset_seen && smp_rst_n === 1'b1 && ctl_edges_high > 2;
      ctl_judged_now = ctl_judged;
      if (ctl_reset_window && {smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid} !== 5'b0)
        error($sformatf("AXI4-Lite awready %b wready %b arready %b bvalid %b rvalid %b in reset",
                        smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid));
      if (ctl_judged) begin
        if ($isunknown({smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid}))
          error("AXI4-Lite handshake output unknown");
        if (ctl_edges_high > 3 && axil_now !== prev_axil_out)
          error("AXI4-Lite outputs changed on a clk edge that is not an edge of the host's AXI4-Lite clock");
        if (ctl_prev_judged && ctl_prev_bvalid === 1'b1 && ctl_prev_bready !== 1'b1 &&
            (smp_bvalid !== 1'b1 || smp_bresp !== ctl_prev_axil_out[37:36]))
          error("write response withdrawn or changed before bready");
        if (ctl_prev_judged && ctl_prev_rvalid === 1'b1 && ctl_prev_rready !== 1'b1 &&
            (smp_rvalid !== 1'b1 || {smp_rdata, smp_rresp} !== ctl_prev_axil_out[33:0]))
          error("read data withdrawn or changed before rready");
      end
      ctl_prev_judged = ctl_judged;
      ctl_prev_bvalid = smp_bvalid;
      ctl_prev_bready = smp_bready;
      ctl_prev_rvalid = smp_rvalid;
      ctl_prev_rready = smp_rready;
      ctl_prev_axil_out = axil_now;
    end

    prev_rst_n = smp_rst_n;
    prev_out_valid = smp_out_valid;
    prev_out_ready = smp_out_ready;
    prev_out_last = smp_out_last;
    prev_out_data = smp_out_data;
    prev_axil_out = axil_now;
  endtask

  // OUTPUT BEATS
  function automatic string field_name(input int field);
    case (field)
      0: return "vx";
      1: return "vy";
      2: return "vz";
      3: return "sxx";
      4: return "syy";
      5: return "szz";
      6: return "sxy";
      7: return "sxz";
      default: return "syz";
    endcase
  endfunction

  task automatic report_mismatch(input int index, input logic [1023:0] data, input logic last);
    logic [579:0] expected;
    logic [31:0]  got_field;
    logic [31:0]  expected_field;
    int sweep;
    int beat;
    int slot;
    int column;
    int plane;
    int shown;

    expected = output_beat(index);
    sweep = index / SWEEP_BEATS;
    beat = index % SWEEP_BEATS;
    slot = beat / 2;
    error($sformatf("case %s output beat %0d (sweep %0d, beat %0d of the sweep, row %0d) differs from the model",
                    case_name, index, sweep, beat, slot / 8));
    mismatch_reports++;
    if (mismatch_reports > 8)
      return;
    if (last !== expected[576])
      $display("  tlast %b, expected %b", last, expected[576]);
    if (data[1023:576] !== '0)
      $display("  bits 1023:576 not zero: %h", data[1023:576]);
    shown = 0;
    for (int half = 0; half < 2; half++) begin
      column = 4 * (slot % 8) + 2 * (beat % 2) + half;
      for (int field = 0; field < 9; field++) begin
        got_field = data[288 * half + 32 * field +: 32];
        expected_field = expected[288 * half + 32 * field +: 32];
        plane = field < 3 ? sweep : sweep - 2;
        if (got_field !== expected_field && shown < 6) begin
          $display("  x %0d y %0d %s of plane %0d: got %08h expected %08h",
                   column, slot / 8, field_name(field), plane, got_field, expected_field);
          shown++;
        end
      end
    end
  endtask

  // GENERATED BEATS
  // Every field and coefficient is zero, but the first sxx of both cells is
  // infinite in beats 0 and 511 of the last two input sweeps, whose stress
  // the run ignores. Every output beat is then zero.
  function automatic logic [835:0] input_beat(input int index);
    logic [835:0] beat;
    int position;
    if (!beats_generated)
      return case_in[index];
    beat = '0;
    position = index % SWEEP_BEATS;
    beat[832] = position == SWEEP_BEATS - 1;
    if (index / SWEEP_BEATS - 2 >= generated_planes - 2 && (position == 0 || position == SWEEP_BEATS - 1)) begin
      beat[32 * 3 +: 32] = 32'h7F80_0000;
      beat[416 + 32 * 3 +: 32] = 32'h7F80_0000;
    end
    return beat;
  endfunction

  function automatic logic [579:0] output_beat(input int index);
    logic [579:0] beat;
    if (!beats_generated)
      return case_out[index];
    beat = '0;
    beat[576] = index % SWEEP_BEATS == SWEEP_BEATS - 1;
    return beat;
  endfunction

  task automatic out_beat(input logic [1023:0] data, input logic last);
    logic [579:0] expected;
    int sweep;

    if (data[1023] === 1'b1) begin
      if (data[1022:0] !== '0 || last !== 1'b1)
        error($sformatf("abort beat malformed: tlast %b, other bits %s zero", last,
                        data[1022:0] === '0 ? "" : "not"));
      if (!soft_active)
        error("abort beat without a soft reset");
      else if (abort_seen)
        error("second abort beat after one soft reset");
      else if (!out_sweep_open)
        error("abort beat although no output sweep was open");
      abort_seen = 1'b1;
      out_sweep_open = 1'b0;
      out_closed = 1'b1;
      return;
    end

    out_taken++;
    total_out++;
    out_last_cycle = cycle;
    out_sweep_open = !last;
    if (!out_compare)
      return;
    if (out_next >= out_expected) begin
      error($sformatf("output beat beyond the %0d that the run gives", out_expected));
      return;
    end
    expected = output_beat(out_next);
    if (data[575:0] !== expected[575:0] || last !== expected[576] || data[1023:576] !== '0)
      report_mismatch(out_next, data, last);
    sweep = out_next / SWEEP_BEATS;
    if (out_next % SWEEP_BEATS == 0 && sweep < MAX_SWEEPS)
      sweep_first_cycle[sweep] = cycle;
    if (out_next % SWEEP_BEATS == SWEEP_BEATS - 1 && sweep < MAX_SWEEPS)
      sweep_last_cycle[sweep] = cycle;
    out_next++;
  endtask

  // STREAM DRIVERS
  task automatic in_offer();
    if (in_active && in_next == in_pause_beat && in_pause_left > 0) begin
      in_pause_left--;
      return;
    end
    if (!in_active || in_next >= in_limit || (in_half_rate && cycle % 4 >= 2) ||
        (in_gap_percent > 0 && random_below(100) < in_gap_percent)) begin
      s_axis_tlast = random32() % 2 == 1;
      return;
    end
    s_axis_tdata = {random192(), input_beat(in_next)[831:0]};
    if (in_next == in_patch_beat)
      s_axis_tdata[in_patch_bit +: 32] = 32'h7F80_0000;
    s_axis_tlast = input_beat(in_next)[832] ^ (in_next == in_flip_tlast);
    s_axis_tvalid = 1'b1;
  endtask

  task automatic in_step();
    if (smp_in_valid === 1'b1 && smp_in_ready === 1'b1 && smp_rst_n === 1'b1) begin
      in_next++;
      in_taken++;
      total_in++;
      in_last_tlast = s_axis_tlast;
      s_axis_tvalid = 1'b0;
      if (in_taken == case_in_count && in_limit == case_in_count && !soft_active)
        in_closed = 1'b1;
    end
    if (rst_n !== 1'b1) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    if (!s_axis_tvalid)
      in_offer();
  endtask

  task automatic out_step();
    if (smp_out_valid === 1'b1 && smp_out_ready === 1'b1 && smp_rst_n === 1'b1 && reset_seen)
      out_beat(smp_out_data, smp_out_last);
    if (rst_n !== 1'b1) begin
      m_axis_tready = low_edges >= 1;
      return;
    end
    case (out_ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_HOLD:   m_axis_tready = 1'b0;
      default: begin
        if (out_stall_burst > 0) begin
          out_stall_burst--;
          m_axis_tready = 1'b0;
        end else if (random_below(1000) < 4) begin
          out_stall_burst = 20 + random_below(60);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = random_below(100) >= out_stall_percent;
        end
      end
    endcase
  endtask

  // AXI4-LITE MASTER

  task automatic write_launch();
    s_axil_awaddr = write_addr;
    s_axil_awprot = random32() % 8;
    s_axil_wdata = write_data;
    s_axil_wstrb = write_strb;
    s_axil_awvalid = write_order != ORDER_DATA_FIRST;
    s_axil_wvalid = write_order != ORDER_ADDRESS_FIRST;
    s_axil_bready = write_bready_delay == 0;
    write_state = CHANNEL_ADDRESS;
    write_wait = 0;
  endtask

  task automatic read_launch();
    s_axil_araddr = read_addr;
    s_axil_arprot = random32() % 8;
    s_axil_arvalid = 1'b1;
    s_axil_rready = read_rready_delay == 0;
    read_state = CHANNEL_ADDRESS;
    read_wait = 0;
  endtask

  // Latencies count AXI4-Lite edges from the one that took the request to
  // the one that samples the response, one more than the edge at which the
  // design loads it. A START or SOFT_RESET is answered only after the clk
  // domain has seen it.
  task automatic check_write_latency(input longint latency);
    longint expected;
    expected = write_addr == ADDR_CONTROL && write_strb[0] && write_data[1:0] != 2'b00 ? 5 : 2;
    if (ctl_judged_now && latency != expected)
      error($sformatf("write of 0x%08h to 0x%03h answered %0d AXI4-Lite edges after it was taken, expected %0d",
                      write_data, write_addr, latency, expected));
  endtask

  task automatic axi_step();
    if (rst_n !== 1'b1)
      return;

    case (write_state)
      CHANNEL_LAUNCH: write_launch();
      CHANNEL_ADDRESS: begin
        if (smp_bvalid === 1'b1 && ctl_judged_now)
          error($sformatf("write response to 0x%03h before its address and data were taken", write_addr));
        if (smp_awvalid === 1'b1 && smp_awready === 1'b1) begin
          write_addr_taken = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (smp_wvalid === 1'b1 && smp_wready === 1'b1) begin
          write_data_taken = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (write_addr_taken && write_data_taken) begin
          write_state = CHANNEL_RESPONSE;
          write_answered = 1'b0;
          write_accept_edge = ctl_edge_count;
          write_accept_cycle = cycle;
          write_wait = 0;
        end else begin
          if (write_order == ORDER_ADDRESS_FIRST && write_addr_taken)
            s_axil_wvalid = 1'b1;
          if (write_order == ORDER_DATA_FIRST && write_data_taken)
            s_axil_awvalid = 1'b1;
          write_wait++;
          if (write_wait > AXIL_LIMIT)
            fatal($sformatf("AXI4-Lite write to 0x%03h not taken (awready %b, wready %b)",
                            write_addr, smp_awready, smp_wready));
        end
      end
      CHANNEL_RESPONSE: begin
        if (smp_bvalid === 1'b1 && !write_answered) begin
          write_answered = 1'b1;
          check_write_latency(ctl_edge_count - write_accept_edge);
        end
        if (smp_bvalid === 1'b1 && smp_bready === 1'b1) begin
          write_resp = smp_bresp;
          write_done = 1'b1;
          s_axil_bready = 1'b0;
          write_state = CHANNEL_IDLE;
        end else begin
          if (write_bready_delay > 0)
            write_bready_delay--;
          if (write_bready_delay == 0)
            s_axil_bready = 1'b1;
          write_wait++;
          if (write_wait > AXIL_LIMIT)
            fatal($sformatf("AXI4-Lite write to 0x%03h got no response", write_addr));
        end
      end
      default: begin
        if (smp_bvalid === 1'b1 && ctl_judged_now)
          error("write response with no write outstanding");
      end
    endcase

    case (read_state)
      CHANNEL_LAUNCH: read_launch();
      CHANNEL_ADDRESS: begin
        if (smp_rvalid === 1'b1 && ctl_judged_now)
          error($sformatf("read data from 0x%03h before its address was taken", read_addr));
        if (smp_arvalid === 1'b1 && smp_arready === 1'b1) begin
          s_axil_arvalid = 1'b0;
          read_state = CHANNEL_RESPONSE;
          read_answered = 1'b0;
          read_accept_edge = ctl_edge_count;
          read_wait = 0;
        end else begin
          read_wait++;
          if (read_wait > AXIL_LIMIT)
            fatal($sformatf("AXI4-Lite read of 0x%03h not taken (arready %b)", read_addr, smp_arready));
        end
      end
      CHANNEL_RESPONSE: begin
        if (smp_rvalid === 1'b1 && !read_answered) begin
          read_answered = 1'b1;
          if (ctl_judged_now && ctl_edge_count - read_accept_edge != 2)
            error($sformatf("read of 0x%03h answered %0d AXI4-Lite edges after AR was taken, expected 2",
                            read_addr, ctl_edge_count - read_accept_edge));
        end
        if (smp_rvalid === 1'b1 && smp_rready === 1'b1) begin
          read_data = smp_rdata;
          read_resp = smp_rresp;
          read_done = 1'b1;
          s_axil_rready = 1'b0;
          read_state = CHANNEL_IDLE;
        end else begin
          if (read_rready_delay > 0)
            read_rready_delay--;
          if (read_rready_delay == 0)
            s_axil_rready = 1'b1;
          read_wait++;
          if (read_wait > AXIL_LIMIT)
            fatal($sformatf("AXI4-Lite read of 0x%03h got no data", read_addr));
        end
      end
      default: begin
        if (smp_rvalid === 1'b1 && ctl_judged_now)
          error("read data with no read outstanding");
      end
    endcase
  endtask

  // ONE CLOCK CYCLE
  // The checks and drivers run in one process, and the test sequence waits
  // for its event. Verilator inlines tasks, and with this work inside tick()
  // every call site got its own copy (about 100 MB of C++).
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    observe();
    in_step();
    out_step();
    if (smp_ctl_edge)
      axi_step();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // A launch made right after the edge of the host's clock drives at once.
  task automatic write_start(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input write_order_t order, input int bready_delay);
    if (write_state != CHANNEL_IDLE)
      fatal("bench fault: write started while another is outstanding");
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_bready_delay = bready_delay;
    write_addr_taken = 1'b0;
    write_data_taken = 1'b0;
    write_done = 1'b0;
    write_state = CHANNEL_LAUNCH;
    if (smp_ctl_edge && rst_n === 1'b1)
      write_launch();
  endtask

  task automatic read_start(input logic [11:0] addr, input int rready_delay);
    if (read_state != CHANNEL_IDLE)
      fatal("bench fault: read started while another is outstanding");
    read_addr = addr;
    read_rready_delay = rready_delay;
    read_done = 1'b0;
    read_state = CHANNEL_LAUNCH;
    if (smp_ctl_edge && rst_n === 1'b1)
      read_launch();
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                            input logic [3:0] strb = 4'hF, input write_order_t order = ORDER_TOGETHER,
                            input int bready_delay = 0);
    write_start(addr, data, strb, order, bready_delay);
    while (!write_done)
      tick();
    resp = write_resp;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           input int rready_delay = 0);
    read_start(addr, rready_delay);
    while (!read_done)
      tick();
    data = read_data;
    resp = read_resp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axil_write(addr, data, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("write of 0x%08h to 0x%03h answered %b, expected OKAY", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("read of 0x%03h answered %b, expected OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // HARD RESET
  // The host resets its side of every interface together with the engine.
  task automatic hard_reset(input int length);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    in_active = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (write_state != CHANNEL_IDLE) begin
      write_done = 1'b1;
      write_state = CHANNEL_IDLE;
    end
    if (read_state != CHANNEL_IDLE) begin
      read_done = 1'b1;
      read_state = CHANNEL_IDLE;
    end
    in_next = 0;
    in_taken = 0;
    in_last_tlast = 1'b1;
    out_expected = 0;
    out_next = 0;
    out_closed = 1'b1;
    out_sweep_open = 1'b0;
    soft_active = 1'b0;
    abort_seen = 1'b0;
    in_closed = 1'b1;
    in_pause_left = 0;
    flags_high = '0;
    repeat (length) tick();
    rst_n = 1'b1;
  endtask

  // Reset values of every readable register but the counters of cycles.
  task automatic check_reset_values(input string what);
    logic [31:0] data;
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_read(ADDR_BUILD, data);
    if (data[31:4] !== '0 || data[3:0] < 3 || data[3:0] > 9)
      error($sformatf("%s: BUILD reads 0x%08h, expected 3 to 9 derivative operators", what, data));
    reg_expect(ADDR_CONTROL, 32'h0, what);
    reg_expect(ADDR_STATUS, 32'h0, what);
    reg_expect(ADDR_TILE_DEPTH, 32'd32, what);
    reg_expect(ADDR_TILE_COUNT, 32'd1, what);
    reg_expect(ADDR_STAGGER, 32'h54E, what);
    for (int field = 0; field < 9; field++) begin
      reg_expect(ADDR_FIELD_EXP + 12'(4 * field), 32'h0, what);
      reg_expect(ADDR_SUM_EXP + 12'(4 * field), 32'h0, what);
    end
    for (int kind = 0; kind < 3; kind++)
      reg_expect(ADDR_COEF_EXP + 12'(4 * kind), 32'h0, what);
    reg_expect(ADDR_BEATS_IN, 32'h0, what);
    reg_expect(ADDR_BEATS_OUT, 32'h0, what);
  endtask

  // SOFT RESET
  // Index just past the next beat with tlast, from the given beat on.
  function automatic int sweep_end(input int index);
    int beat;
    beat = index;
    while (beat < case_in_count - 1 && input_beat(beat)[832] !== 1'b1)
      beat++;
    return beat + 1;
  endfunction

  // The host stops opening input sweeps; it finishes the one that it has
  // started, or whose first beat is on offer, which the engine then drops.
  task automatic soft_reset_request(input logic [31:0] control);
    bit open_sweep;
    open_sweep = s_axis_tvalid || (in_taken > 0 && in_last_tlast !== 1'b1);
    in_limit = open_sweep ? sweep_end(in_next) : in_next;
    soft_active = 1'b1;
    abort_seen = 1'b0;
    in_closed = 1'b0;
    flags_high = '0;
    soft_arm_cycle = cycle + 64;
    in_stall_run = 0;
    in_stall_longest = 0;
    write_start(ADDR_CONTROL, control, 4'hF, ORDER_TOGETHER, 0);
  endtask

  task automatic wait_write_taken();
    while (write_state == CHANNEL_LAUNCH || write_state == CHANNEL_ADDRESS)
      tick();
    soft_arm_cycle = write_accept_cycle + 16;
  endtask

  task automatic wait_write_done(input string what);
    while (!write_done)
      tick();
    if (write_resp !== RESP_OKAY)
      error($sformatf("%s: write answered %b, expected OKAY", what, write_resp));
  endtask

  // With offer_next the host offers the next run's first beat in the cycle
  // after the tlast that ends the drop, and that beat must wait for a START.
  task automatic soft_reset_finish(input bit run_was_busy, input string what, input bit offer_next = 1'b0);
    logic [31:0] status;
    int polls;
    longint wait_start;

    out_ready_mode = READY_ALWAYS;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[ST_RESETTING] === 1'b1 && polls < 100);
    if (status[ST_RESETTING] !== 1'b0)
      fatal($sformatf("%s: STATUS.resetting still set after %0d reads", what, polls));

    // the host finishes the input sweep that it had open
    in_active = 1'b1;
    wait_start = cycle;
    while (in_next < in_limit) begin
      tick();
      if (smp_in_valid === 1'b1 && smp_in_ready === 1'b1)
        wait_start = cycle;
      if (cycle - wait_start > STALL_LIMIT)
        fatal($sformatf("%s: the engine took input beats only up to %0d of the sweep ending at %0d",
                        what, in_next, in_limit));
    end
    if (offer_next) begin
      in_next = 0;
      in_taken = 0;
      in_limit = case_in_count;
      in_closed = 1'b1;
      in_offer();
    end
    wait_cycles(64);
    if (out_sweep_open)
      error($sformatf("%s: no abort beat, although the output sweep was left open", what));
    out_closed = 1'b1;
    soft_active = 1'b0;
    if (abort_seen)
      $display("SOFT %s: abort beat, input taken through beat %0d, an offered beat waited up to %0d cycles",
               what, in_next, in_stall_longest);
    else
      $display("SOFT %s: no abort beat, input taken through beat %0d, an offered beat waited up to %0d cycles",
               what, in_next, in_stall_longest);

    reg_read(ADDR_STATUS, status);
    if (status[ST_BUSY] !== 1'b0 || status[ST_RESETTING] !== 1'b0 || status[ST_ABORTED] !== run_was_busy ||
        status[ST_DONE] !== 1'b0)
      error($sformatf("%s: STATUS 0x%08h after the soft reset, expected busy 0, resetting 0, done 0, aborted %0d",
                      what, status, run_was_busy));
  endtask

  // Clears the partitions' saturation flags between cases.
  task automatic soft_reset_idle(input string what);
    reg_write(ADDR_STATUS, STICKY_BITS);
    soft_reset_request(CTRL_SOFT);
    wait_write_done(what);
    soft_reset_finish(1'b0, what);
  endtask

  // CASE RUNS
  longint start_cycle = 0;
  int     deriv_ops = 9;

  task automatic configure_case();
    for (int index = 0; index < case_write_count; index++)
      reg_write(case_writes[index][43:32], case_writes[index][31:0]);
  endtask

  task automatic start_case(input bit keep_offer = 1'b0, input bit hold_input = 1'b0);
    if (!keep_offer)
      in_active = 1'b0;
    reg_write(ADDR_STATUS, STICKY_BITS);
    arm_case(keep_offer);
    reg_write(ADDR_CONTROL, CTRL_START);
    start_cycle = write_accept_cycle;
    in_active = !hold_input;
  endtask

  // Run bookkeeping for the loaded case, without the START write.
  task automatic arm_case(input bit keep_offer);
    out_compare = 1'b1;
    out_next = 0;
    out_expected = case_out_count;
    out_closed = 1'b0;
    out_sweep_open = 1'b0;
    abort_seen = 1'b0;
    mismatch_reports = 0;
    in_taken = 0;
    in_last_tlast = 1'b1;
    in_flip_tlast = -1;
    out_taken = 0;
    for (int sweep = 0; sweep < MAX_SWEEPS; sweep++) begin
      sweep_first_cycle[sweep] = -1;
      sweep_last_cycle[sweep] = -1;
    end
    if (!keep_offer)
      in_next = 0;
    in_limit = case_in_count;
    in_closed = 1'b0;
  endtask

  function automatic int traffic_percent();
    case (random_below(6))
      0, 1:    return 0;
      2:       return 15;
      3:       return 40;
      4:       return 70;
      default: return 95;
    endcase
  endfunction

  task automatic wait_progress(input int in_target, input int out_target, input string what,
                               input bit vary_traffic = 1'b0);
    longint last_progress;
    longint seen_in;
    longint seen_out;
    last_progress = cycle;
    seen_in = in_taken;
    seen_out = out_taken;
    while (in_next < in_target || out_next < out_target) begin
      if (vary_traffic && cycle % 256 == 0) begin
        in_gap_percent = traffic_percent();
        out_stall_percent = traffic_percent();
      end
      tick();
      if (in_taken != seen_in || out_taken != seen_out) begin
        last_progress = cycle;
        seen_in = in_taken;
        seen_out = out_taken;
      end else if (cycle - last_progress > STALL_LIMIT) begin
        fatal($sformatf("%s: case %s hung at input beat %0d of %0d and output beat %0d of %0d (s_axis_tready %b, m_axis_tvalid %b)",
                        what, case_name, in_next, in_target, out_next, out_target, smp_in_ready, smp_out_valid));
      end
    end
  endtask

  task automatic finish_case(input logic [31:0] extra_status, input bit check_counters, input int errors_before);
    logic [31:0] status;
    logic [31:0] expected;
    int polls;

    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[ST_BUSY] !== 1'b0 || status[ST_DONE] !== 1'b1) && polls < 64);
    expected = (32'h1 << ST_DONE) | (case_status[0] & SATURATION_BITS & ~flags_high) | extra_status;
    flags_high |= case_status[0] & SATURATION_BITS;
    if (status !== expected)
      error($sformatf("case %s: STATUS 0x%08h at the end, expected 0x%08h", case_name, status, expected));
    if (check_counters) begin
      reg_expect(ADDR_BEATS_IN, case_in_count, {"case ", case_name, " BEATS_IN"});
      reg_expect(ADDR_BEATS_OUT, case_out_count, {"case ", case_name, " BEATS_OUT"});
    end
    wait_cycles(24);
    if (errors == errors_before)
      cases_passed++;
    $display("CASE %s %s: %0d beats in, %0d beats out, %0d cycles from START to the last output beat",
             case_name, errors == errors_before ? "passed" : "FAILED", in_taken, out_next,
             out_last_cycle - start_cycle);
  endtask

  // A pause before the last beat of the first sweep leaves the input
  // position on a sweep end with no beat to take.
  task automatic run_case(input string name, input int pause = 1);
    int errors_before;
    errors_before = errors;
    load_case(name);
    configure_case();
    in_pause_beat = SWEEP_BEATS - 1;
    in_pause_left = pause;
    start_case();
    wait_progress(case_in_count, case_out_count, name);
    finish_case(32'h0, 1'b1, errors_before);
  endtask

  // CONVERTER FLAGS
  // One infinite field in the clean smoke input, in beat 510 of the first
  // sweep that uses it, must set input_saturated by itself. A soft reset
  // clears the partitions' flags before the next converter is tried.
  task automatic test_converter_flags();
    logic [31:0] status;
    int polls;
    int errors_before;
    string what;

    errors_before = errors;
    soft_reset_idle("before the converter flags");
    load_case("smoke");
    configure_case();
    for (int field = 0; field < 9; field++) begin
      for (int position = 0; position < 2; position++) begin
        what = $sformatf("infinite %s in cell %0d", field_name(field), position);
        start_case();
        out_compare = 1'b0;
        in_patch_beat = (field < 3 ? 3 * SWEEP_BEATS : SWEEP_BEATS) - 2;
        in_patch_bit = 416 * position + 32 * field;
        in_limit = in_patch_beat + 2;
        wait_progress(in_limit, 0, what);
        polls = 0;
        do begin
          reg_read(ADDR_STATUS, status);
          polls++;
        end while (status[ST_INPUT_SATURATED] !== 1'b1 && polls < 16);
        if (status[ST_INPUT_SATURATED] !== 1'b1)
          error($sformatf("%s: STATUS 0x%08h, input_saturated not set", what, status));
        soft_reset_request(CTRL_SOFT);
        wait_write_done(what);
        soft_reset_finish(1'b1, what);
        reg_write(ADDR_STATUS, STICKY_BITS);
      end
    end
    in_patch_beat = -1;
    $display("FLAGS every converter raised input_saturated on its own: %s",
             errors == errors_before ? "yes" : "no");
  endtask

  // WORKLOAD
  // Output sweeps 1 to T * D - 1 run while input streams at full rate, so
  // they leave out the fill before sweep 0 and the two drain sweeps at the end.
  task automatic test_workload();
    int planes;
    int counted;
    longint span;
    longint total;
    longint bound;
    real updates_per_cycle;
    real model_rate;

    run_case("workload", 0);
    planes = case_out_count / SWEEP_BEATS - 2;
    counted = planes - 1;
    if (counted < 2 || sweep_first_cycle[1] < 0 || sweep_last_cycle[planes - 1] < 0) begin
      error("workload: too few whole output sweeps to measure");
      return;
    end
    span = sweep_last_cycle[planes - 1] - sweep_first_cycle[1] + 1;
    updates_per_cycle = real'(counted * SWEEP_CELLS) / real'(span);
    total = out_last_cycle - start_cycle;
    model_rate = 2.0 * deriv_ops / 9.0;
    bound = longint'((planes + 4) * SWEEP_BEATS * 9.0 / deriv_ops) + 512;
    $display("FIGURE updates_per_cycle %0.6f", updates_per_cycle);
    $display("FIGURE deriv_ops %0d", deriv_ops);
    $display("FIGURE cycles %0d", total);
    $display("WORKLOAD %0d output sweeps in %0d cycles, model rate %0.6f, %0d cycles from START to the last beat (bound %0d)",
             counted, span, model_rate, total, bound);
    // With nine operators and both streams at full rate nothing stalls, so
    // each output sweep leaves in 512 consecutive cycles.
    if (deriv_ops == 9)
      for (int sweep = 0; sweep < case_out_count / SWEEP_BEATS; sweep++)
        if (sweep_last_cycle[sweep] - sweep_first_cycle[sweep] != SWEEP_BEATS - 1)
          error($sformatf("workload: output sweep %0d took %0d cycles from its first beat to its last, not %0d",
                          sweep, sweep_last_cycle[sweep] - sweep_first_cycle[sweep] + 1, SWEEP_BEATS));
    if (updates_per_cycle < 0.99 * model_rate)
      error($sformatf("workload: %0.4f updates per cycle, the model gives %0.4f", updates_per_cycle, model_rate));
    if (total > bound)
      error($sformatf("workload: %0d cycles from START to the last beat, more than %0d", total, bound));
  endtask

  // A TILE OF 513 PLANES
  // Only a tile deeper than 512 planes sets bit 9 of the plane counters.
  // The infinite stress that the run ignores must not set input_saturated.
  localparam int LONG_DEPTH = 513;

  task automatic test_long_tile();
    int errors_before;

    errors_before = errors;
    soft_reset_idle("before the tile of 513 planes");
    reg_write(ADDR_TILE_DEPTH, LONG_DEPTH);
    reg_write(ADDR_TILE_COUNT, 32'd1);
    beats_generated = 1'b1;
    generated_planes = LONG_DEPTH;
    case_name = "long_tile";
    case_in_count = (LONG_DEPTH + 2) * SWEEP_BEATS;
    case_out_count = case_in_count;
    case_status[0] = '0;
    start_case();
    wait_progress(case_in_count, case_out_count, "long_tile");
    finish_case(32'h0, 1'b1, errors_before);
    beats_generated = 1'b0;
  endtask

  // A RUN OF 31 TILES
  // Only a run of 31 tiles or more sets bit 5 of the bank positions' tile
  // index, which then reaches the tile after the run (TILE_COUNT + 1). Its
  // data is zero, so the smoke case follows with no reset between: a queue
  // left out of step by the long run shows there as wrong results.
  localparam int MANY_TILES = 31;
  localparam int MANY_DEPTH = 4;

  task automatic test_many_tiles();
    int errors_before;

    errors_before = errors;
    soft_reset_idle("before the run of 31 tiles");
    reg_write(ADDR_TILE_DEPTH, MANY_DEPTH);
    reg_write(ADDR_TILE_COUNT, MANY_TILES);
    beats_generated = 1'b1;
    generated_planes = MANY_TILES * MANY_DEPTH;
    case_name = "many_tiles";
    case_in_count = (MANY_TILES * MANY_DEPTH + 2) * SWEEP_BEATS;
    case_out_count = case_in_count;
    case_status[0] = '0;
    start_case();
    wait_progress(case_in_count, case_out_count, "many_tiles");
    finish_case(32'h0, 1'b1, errors_before);
    beats_generated = 1'b0;
    run_case("smoke");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int errors_before;

    // a tile of more than 32 planes at full rate
    run_case("deep_tile");

    // random gaps on both streams
    errors_before = errors;
    load_case("deep");
    configure_case();
    out_ready_mode = READY_RANDOM;
    start_case();
    wait_progress(case_in_count, case_out_count, "backpressure", 1'b1);
    in_gap_percent = 0;
    out_ready_mode = READY_ALWAYS;
    finish_case(32'h0, 1'b1, errors_before);
  endtask

  // HARD RESET IN TRAFFIC
  task automatic test_hard_reset();
    int errors_before;
    logic [31:0] data;

    errors_before = errors;
    load_case("smoke");
    configure_case();
    start_case();
    wait_progress(0, 700, "hard_reset traffic");
    while (!smp_ctl_edge)
      tick();
    $display("RESET rst_n falls with s_axis_tvalid %b, m_axis_tvalid %b, input beat %0d, output beat %0d",
             s_axis_tvalid, smp_out_valid, in_next, out_next);
    hard_reset(RESET_CYCLES);

    // first cycle after the reset: a stream beat, a write and a read
    in_next = 0;
    in_taken = 0;
    in_limit = case_in_count;
    in_active = 1'b1;
    in_offer();
    write_start(case_writes[0][43:32], case_writes[0][31:0], 4'hF, ORDER_TOGETHER, 0);
    read_start(ADDR_ID, 0);
    while (!write_done || !read_done)
      tick();
    if (write_resp !== RESP_OKAY)
      error($sformatf("first write after rst_n answered %b", write_resp));
    if (read_resp !== RESP_OKAY || read_data !== ID_VALUE)
      error($sformatf("first read after rst_n gave 0x%08h, response %b", read_data, read_resp));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    reg_expect(ADDR_TILE_COUNT, 32'd1, "TILE_COUNT after rst_n");
    reg_expect(ADDR_STAGGER, 32'h54E, "STAGGER after rst_n");
    reg_expect(ADDR_BEATS_OUT, 32'h0, "BEATS_OUT after rst_n");

    // the beat stays on offer while the run is configured and started
    configure_case();
    start_case(1'b1);
    wait_progress(case_in_count, case_out_count, "hard_reset");
    finish_case(32'h0, 1'b0, errors_before);
  endtask

  // SOFT RESET IN TRAFFIC
  task automatic test_soft_reset();
    int errors_before;
    int idle_edges;
    int release_delays [7] = '{0, 1, 2, 3, 4, 6, 40};
    int offer_delays [6] = '{0, 1, 2, 3, 4, 6};
    logic [31:0] status;
    longint wait_start;
    string what;

    errors_before = errors;
    load_case("smoke");
    configure_case();

    // stalled output beat, released at several points of the sequence
    foreach (release_delays[position]) begin
      what = $sformatf("soft reset, output released %0d cycles after the write", release_delays[position]);
      start_case();
      wait_progress(0, 40 + 47 * position, what);
      out_ready_mode = READY_HOLD;
      wait_start = cycle;
      while (smp_out_valid !== 1'b1) begin
        tick();
        if (cycle - wait_start > STALL_LIMIT)
          fatal({what, ": no output beat on offer"});
      end
      wait_cycles(4);
      soft_reset_request(CTRL_SOFT);
      wait_write_taken();
      wait_cycles(release_delays[position]);
      if (release_delays[position] >= 20) begin
        reg_read(ADDR_STATUS, status);
        if (status[ST_RESETTING] !== 1'b1)
          error($sformatf("%s: STATUS 0x%08h while an output beat is held, expected resetting", what, status));
      end
      out_ready_mode = READY_ALWAYS;
      wait_write_done(what);
      soft_reset_finish(1'b1, what);
    end

    // input beat offered at several points around the write
    foreach (offer_delays[position]) begin
      what = $sformatf("soft reset, input beat offered %0d cycles after the write starts", offer_delays[position]);
      start_case();
      wait_progress(100 + 31 * position, 0, what);
      in_limit = in_next + (s_axis_tvalid ? 1 : 0);
      wait_progress(in_limit, 0, what);
      in_active = 1'b0;
      soft_reset_request(CTRL_SOFT);
      wait_cycles(offer_delays[position]);
      in_active = 1'b1;
      if (!s_axis_tvalid)
        in_offer();
      wait_write_done(what);
      soft_reset_finish(1'b1, what);
      if (in_stall_longest < RESET_CYCLES)
        error($sformatf("%s: the offered input beat waited at most %0d cycles, less than the reset lasts",
                        what, in_stall_longest));
    end

    // The host ends its input on a sweep end and offers the first beat of the
    // next sweep only once s_axis_tready has fallen for the soft reset. A held
    // output beat keeps the sequence in its quiesce step meanwhile. The beat
    // opens that sweep, which the host finishes and the engine drops.
    what = "soft reset, first beat of a sweep offered while quiescing";
    start_case();
    in_limit = 3 * SWEEP_BEATS;
    wait_progress(in_limit, 0, what);
    out_ready_mode = READY_HOLD;
    wait_start = cycle;
    while (smp_out_valid !== 1'b1) begin
      tick();
      if (cycle - wait_start > STALL_LIMIT)
        fatal({what, ": no output beat on offer"});
    end
    soft_reset_request(CTRL_SOFT);
    wait_write_taken();
    wait_start = cycle;
    while (smp_in_ready !== 1'b0) begin
      tick();
      if (cycle - wait_start > 64)
        fatal({what, ": s_axis_tready still high after the soft reset was taken"});
    end
    in_limit = sweep_end(in_next);
    in_offer();
    wait_cycles(RESET_CYCLES);
    reg_read(ADDR_STATUS, status);
    if (status[ST_RESETTING] !== 1'b1 || in_next != 3 * SWEEP_BEATS)
      error($sformatf("%s: STATUS 0x%08h with input taken through beat %0d, expected resetting and beat %0d on offer",
                      what, status, in_next, 3 * SWEEP_BEATS));
    out_ready_mode = READY_ALWAYS;
    wait_write_done(what);
    soft_reset_finish(1'b1, what);

    // The output store holds beats and an input sweep is open when the soft
    // reset comes. The output drains until the quiesce step stops it, and
    // m_axis_tready is then low from four idle cycles on until after the
    // release, so the store's pointers leave reset on the held branch of
    // their next state.
    what = "soft reset with the output store full and an input sweep open";
    start_case();
    wait_progress(0, 40, what);
    out_ready_mode = READY_HOLD;
    wait_start = cycle;
    while (smp_out_valid !== 1'b1) begin
      tick();
      if (cycle - wait_start > STALL_LIMIT)
        fatal({what, ": no output beat on offer"});
    end
    wait_cycles(64);
    soft_reset_request(CTRL_SOFT);
    wait_write_taken();
    out_ready_mode = READY_ALWAYS;
    wait_start = cycle;
    idle_edges = 0;
    while (idle_edges < 4) begin
      tick();
      idle_edges = smp_out_valid === 1'b1 ? 0 : idle_edges + 1;
      if (cycle - wait_start > STALL_LIMIT)
        fatal({what, ": the output does not stop for the soft reset"});
    end
    out_ready_mode = READY_HOLD;
    m_axis_tready = 1'b0;
    wait_not_resetting(what);
    wait_cycles(8);
    wait_write_done(what);
    soft_reset_finish(1'b1, what, 1'b1);
    if (in_taken != 0 || s_axis_tvalid !== 1'b1)
      error($sformatf("%s: the engine took %0d input beats after the drop and before the next START", what, in_taken));

    // registers survive, and the next run, whose first beat is on offer, is
    // whole through a stalled output
    foreach (case_writes[index])
      if (index < case_write_count)
        reg_expect(case_writes[index][43:32], case_writes[index][31:0], "register after soft resets");
    out_ready_mode = READY_RANDOM;
    out_stall_percent = 40;
    start_case(1'b1);
    wait_progress(case_in_count, case_out_count, "soft_reset final case");
    out_ready_mode = READY_ALWAYS;
    out_stall_percent = 0;
    finish_case(32'h0, 1'b1, errors_before);
  endtask

  // REGISTERS
  localparam int RW_COUNT = 24;

  function automatic logic [11:0] rw_address(input int index);
    if (index == 0)
      return ADDR_TILE_DEPTH;
    if (index == 1)
      return ADDR_TILE_COUNT;
    if (index == 2)
      return ADDR_STAGGER;
    if (index < 12)
      return ADDR_FIELD_EXP + 12'(4 * (index - 3));
    if (index < 21)
      return ADDR_SUM_EXP + 12'(4 * (index - 12));
    return ADDR_COEF_EXP + 12'(4 * (index - 21));
  endfunction

  function automatic logic [31:0] rw_mask(input int index);
    if (index < 2)
      return 32'h3FF;
    if (index == 2)
      return 32'hFFF;
    return 32'hFF;
  endfunction

  logic [43:0] next_writes [0:MAX_WRITES-1];
  logic [31:0] next_meta [0:2];

  task automatic expect_error_response(input logic [11:0] addr, input bit is_write, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    if (is_write) begin
      axil_write(addr, 32'hFFFF_FFFF, resp);
      if (resp !== RESP_SLVERR)
        error($sformatf("%s: write to 0x%03h answered %b, expected SLVERR", what, addr, resp));
    end else begin
      axil_read(addr, data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0)
        error($sformatf("%s: read of 0x%03h gave 0x%08h with %b, expected 0 with SLVERR", what, addr, data, resp));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    reg_expect(ADDR_STATUS, expected, what);
  endtask

  // A read and a write of one register, offered in the same cycle.
  task automatic read_with_write(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] old_value,
                                 input logic [31:0] new_value);
    write_start(addr, value, 4'hF, ORDER_TOGETHER, 0);
    read_start(addr, 0);
    while (!write_done || !read_done)
      tick();
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      error($sformatf("read with write at 0x%03h answered %b and %b", addr, write_resp, read_resp));
    $display("REGISTER 0x%03h read taken at clk_ctl edge %0d, its write at %0d, read 0x%08h",
             addr, read_accept_edge, write_accept_edge, read_data);
    if (read_accept_edge <= write_accept_edge && read_data !== old_value)
      error($sformatf("read of 0x%03h taken with its write gave 0x%08h, expected the old value 0x%08h",
                      addr, read_data, old_value));
    if (read_accept_edge > write_accept_edge && read_data !== old_value && read_data !== new_value)
      error($sformatf("read of 0x%03h after its write gave 0x%08h", addr, read_data));
    reg_expect(addr, new_value, "after read with write");
  endtask

  task automatic wait_not_resetting(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[ST_RESETTING] === 1'b1 && polls < 100);
    if (status[ST_RESETTING] !== 1'b0)
      fatal({what, ": STATUS.resetting does not clear"});
  endtask

  task automatic test_registers();
    int errors_before;
    logic [31:0] patterns [RW_COUNT];
    logic [31:0] data;
    logic [31:0] first;
    logic [1:0]  resp;
    longint first_edge;
    longint delta;
    int polls;
    logic [11:0] unmapped [10] = '{12'h01C, 12'h044, 12'h05C, 12'h084, 12'h09C, 12'h0AC, 12'h0BC, 12'h0CC, 12'h100, 12'hFFC};
    logic [11:0] unaligned [4] = '{12'h001, 12'h012, 12'h023, 12'h0C5};
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_BUILD, ADDR_CYCLES, ADDR_BEATS_IN, ADDR_BEATS_OUT};
    int          strobe_registers [5] = '{0, 1, 2, 11, 23};

    errors_before = errors;
    check_reset_values("after rst_n");

    // every read-write register holds its own bits
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_write(rw_address(index), 32'hFFFF_FFFF);
      reg_expect(rw_address(index), rw_mask(index), "all ones");
    end
    for (int index = 0; index < RW_COUNT; index++) begin
      patterns[index] = random32();
      reg_write(rw_address(index), patterns[index]);
    end
    for (int index = 0; index < RW_COUNT; index++)
      reg_expect(rw_address(index), patterns[index] & rw_mask(index), "distinct values");

    // byte strobes
    foreach (strobe_registers[index]) begin
      int rw_index;
      rw_index = strobe_registers[index];
      reg_write(rw_address(rw_index), 32'h0);
      axil_write(rw_address(rw_index), 32'hFFFF_FFFF, resp, 4'h0);
      reg_expect(rw_address(rw_index), 32'h0, "no strobe");
      for (int lane = 0; lane < 4; lane++) begin
        axil_write(rw_address(rw_index), 32'hFFFF_FFFF, resp, 4'(1 << lane));
        if (resp !== RESP_OKAY)
          error("strobed write not OKAY");
        reg_expect(rw_address(rw_index), rw_mask(rw_index) & ((64'h1 << (8 * (lane + 1))) - 1), "byte strobes");
      end
    end

    // write orders and held responses
    axil_write(ADDR_STAGGER, 32'h0A5, resp, 4'hF, ORDER_ADDRESS_FIRST);
    reg_expect(ADDR_STAGGER, 32'h0A5, "address before data");
    axil_write(ADDR_STAGGER, 32'h35A, resp, 4'hF, ORDER_DATA_FIRST);
    reg_expect(ADDR_STAGGER, 32'h35A, "data before address");
    axil_write(ADDR_STAGGER, 32'h6C3, resp, 4'hF, ORDER_TOGETHER, 3);
    axil_read(ADDR_STAGGER, data, resp, 3);
    if (data !== 32'h6C3 || resp !== RESP_OKAY)
      error($sformatf("held responses: STAGGER reads 0x%08h with %b", data, resp));

    // unmapped, unaligned and read-only addresses
    foreach (unmapped[index]) begin
      expect_error_response(unmapped[index], 1'b0, "unmapped");
      expect_error_response(unmapped[index], 1'b1, "unmapped");
    end
    foreach (unaligned[index]) begin
      expect_error_response(unaligned[index], 1'b0, "unaligned");
      expect_error_response(unaligned[index], 1'b1, "unaligned");
    end
    foreach (read_only[index])
      expect_error_response(read_only[index], 1'b1, "read-only");
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
    reg_expect(ADDR_BEATS_IN, 32'h0, "BEATS_IN after writes");
    reg_expect(ADDR_BEATS_OUT, 32'h0, "BEATS_OUT after writes");
    reg_expect(ADDR_TILE_DEPTH, 32'h3FF, "TILE_DEPTH after the unaligned write");
    for (int index = 0; index < RW_COUNT; index++)
      if (!(index inside {0, 1, 2, 11, 23}))
        reg_expect(rw_address(index), patterns[index] & rw_mask(index), "after error responses");

    // a read and a write of one register together
    read_with_write(ADDR_TILE_DEPTH, 32'h1C5, 32'h3FF, 32'h1C5);
    read_with_write(ADDR_SUM_EXP + 12'd16, 32'h81, patterns[16] & 32'hFF, 32'h81);

    // START refused for configuration out of range
    reg_write(ADDR_TILE_DEPTH, 32'd3);
    reg_write(ADDR_TILE_COUNT, 32'd1);
    reg_write(ADDR_CONTROL, CTRL_START);
    expect_status(32'h1 << ST_CONFIG_ERROR, "START with TILE_DEPTH 3");
    reg_write(ADDR_STATUS, 32'h0);
    expect_status(32'h1 << ST_CONFIG_ERROR, "STATUS after writing 0");
    read_with_write(ADDR_STATUS, 32'h1 << ST_CONFIG_ERROR, 32'h1 << ST_CONFIG_ERROR, 32'h0);
    reg_write(ADDR_TILE_DEPTH, 32'd4);
    reg_write(ADDR_TILE_COUNT, 32'd0);
    reg_write(ADDR_CONTROL, CTRL_START);
    expect_status(32'h1 << ST_CONFIG_ERROR, "START with TILE_COUNT 0");
    reg_write(ADDR_STATUS, STICKY_BITS & ~(32'h1 << ST_CONFIG_ERROR));
    expect_status(32'h1 << ST_CONFIG_ERROR, "W1C of the other sticky bits");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(32'h0, "W1C of every bit");

    // soft reset while idle, START while resetting, START with SOFT_RESET
    soft_active = 1'b1;
    reg_write(ADDR_CONTROL, CTRL_SOFT);
    reg_write(ADDR_CONTROL, CTRL_START);
    wait_not_resetting("START while resetting");
    expect_status(32'h1 << ST_START_IGNORED, "START while resetting");
    reg_write(ADDR_STATUS, STICKY_BITS);
    reg_write(ADDR_CONTROL, CTRL_START | CTRL_SOFT);
    wait_not_resetting("START with SOFT_RESET");
    expect_status(32'h1 << ST_START_IGNORED, "START with SOFT_RESET");
    soft_active = 1'b0;
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDR_BEATS_IN, 32'h0, "BEATS_IN after idle soft resets");

    // a tlast where no sweep ends
    load_case("smoke");
    configure_case();
    start_case(1'b0, 1'b1);
    in_flip_tlast = 5;
    in_limit = 6;
    in_active = 1'b1;
    wait_progress(6, 0, "framing");
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (data[ST_FRAMING] !== 1'b1 && polls < 16);
    if (data !== ((32'h1 << ST_FRAMING) | 32'h1))
      error($sformatf("STATUS 0x%08h after a tlast on input beat 5, expected busy and framing_error", data));
    soft_reset_request(CTRL_SOFT);
    wait_write_done("soft reset after a framing error");
    soft_reset_finish(1'b1, "soft reset after a framing error");
    expect_status((32'h1 << ST_FRAMING) | (32'h1 << ST_ABORTED), "after the framing error");
    reg_write(ADDR_STATUS, 32'h1 << ST_FRAMING);
    expect_status(32'h1 << ST_ABORTED, "W1C of framing_error");
    reg_write(ADDR_STATUS, STICKY_BITS);

    // a run: counters, START while busy, configuration written while busy
    $readmemh({case_root, "/exponents/meta.hex"}, next_meta);
    $readmemh({case_root, "/exponents/regs.hex"}, next_writes, 0, int'(next_meta[0]) - 1);
    load_case("smoke");
    configure_case();
    start_case(1'b0, 1'b1);
    reg_expect(ADDR_BEATS_IN, 32'h0, "BEATS_IN after START");
    reg_expect(ADDR_BEATS_OUT, 32'h0, "BEATS_OUT after START");
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h1)
      error($sformatf("STATUS 0x%08h in a run, expected busy alone", data));
    in_active = 1'b1;
    wait_progress(600, 0, "registers run");
    reg_write(ADDR_CONTROL, CTRL_START);
    expect_status((32'h1 << ST_START_IGNORED) | 32'h1, "START while busy");
    reg_read(ADDR_CYCLES, first);
    first_edge = read_accept_edge;
    wait_cycles(40);
    reg_read(ADDR_CYCLES, data);
    delta = 2 * (read_accept_edge - first_edge);
    if (longint'(data - first) < delta - 4 || longint'(data - first) > delta + 4)
      error($sformatf("CYCLES advanced by %0d over %0d clk cycles", data - first, delta));
    for (int index = 0; index < int'(next_meta[0]); index++)
      reg_write(next_writes[index][43:32], next_writes[index][31:0]);
    reg_expect(next_writes[5][43:32], next_writes[5][31:0], "configuration written while busy");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL in a run");
    wait_progress(case_in_count, case_out_count, "registers run");
    finish_case(32'h1 << ST_START_IGNORED, 1'b1, errors_before);

    // that configuration drives the next run
    errors_before = errors;
    load_case("exponents");
    start_case();
    wait_progress(case_in_count, case_out_count, "exponents after a configuration written while busy");
    finish_case(32'h0, 1'b1, errors_before);
  endtask

  // RANDOM RESETS
  task automatic test_reset_random();
    string kind_names [3] = '{"rst_n", "soft reset", "soft reset and rst_n"};
    int kind;
    int offset;
    bit traffic;
    int probe;
    logic [31:0] probe_value;
    logic [31:0] data;
    string what;

    load_case("smoke");
    for (int iteration = 0; iteration < 12; iteration++) begin
      kind = iteration % 3;
      offset = random_below(8);
      traffic = random_below(3) != 0;
      what = $sformatf("reset_random %0d (%s, offset %0d, ", iteration, kind_names[kind], offset);
      what = {what, traffic ? "in a run)" : "idle)"};
      $display("RESET %s", what);

      // random register state
      probe = 3 + random_below(21);
      probe_value = random32() & 32'hFF;
      configure_case();
      reg_write(rw_address(probe), probe_value);
      reg_write(ADDR_STAGGER, random32() & 32'hFFF);

      // random handshake state
      if (traffic) begin
        start_case();
        out_compare = 1'b0;
        in_gap_percent = traffic_percent();
        out_ready_mode = READY_RANDOM;
        out_stall_percent = traffic_percent();
        wait_cycles(40 + random_below(1400));
      end
      if (random_below(2) == 1)
        tick();

      case (kind)
        0: begin
          if (random_below(2) == 1)
            write_start(rw_address(random_below(RW_COUNT)), random32(), 4'hF, write_order_t'(random_below(3)), 0);
          else
            read_start(ADDR_STATUS, 0);
          wait_cycles(offset);
          hard_reset(RESET_CYCLES);
          read_start(rw_address(probe), 0);
          while (!read_done)
            tick();
          if (read_resp !== RESP_OKAY || read_data !== 32'h0)
            error($sformatf("%s: first read after rst_n gave 0x%08h with %b", what, read_data, read_resp));
          check_reset_values(what);
        end
        1: begin
          soft_reset_request(CTRL_SOFT);
          wait_cycles(offset);
          read_start(ADDR_STATUS, 0);
          while (!read_done || !write_done)
            tick();
          if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY)
            error($sformatf("%s: transfer during the soft reset answered %b and %b", what, write_resp, read_resp));
          soft_reset_finish(traffic, what);
          reg_expect(rw_address(probe), probe_value, {what, ": register kept"});
          reg_write(ADDR_STATUS, STICKY_BITS);
        end
        default: begin
          soft_reset_request(CTRL_SOFT);
          wait_write_taken();
          wait_cycles(offset * 3);
          hard_reset(RESET_CYCLES);
          reg_read(rw_address(probe), data);
          if (data !== 32'h0)
            error($sformatf("%s: register 0x%03h reads 0x%08h after rst_n", what, rw_address(probe), data));
          check_reset_values(what);
        end
      endcase
      in_gap_percent = 0;
      out_ready_mode = READY_ALWAYS;
    end

    // a whole case after the resets
    run_case("smoke");
  endtask

  // OUTPUT STALLS AT FULL RATE
  // m_axis_tready falls for 1 to 16 cycles while both streams run at one
  // beat per cycle, at four offsets from an output beat. A store that takes
  // one beat more than it holds loses or overwrites a beat.
  task automatic test_stall_full_rate();
    int errors_before;
    int lengths [12] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16};
    int trigger;
    int stalls;

    errors_before = errors;
    load_case("smoke");
    configure_case();
    start_case();
    trigger = 64;
    stalls = 0;
    for (int offset = 0; offset < 4; offset++) begin
      foreach (lengths[index]) begin
        wait_progress(0, trigger, "stall_full_rate");
        if (smp_out_valid !== 1'b1 || smp_in_ready !== 1'b1)
          error($sformatf("stall_full_rate: streams not at full rate before stall %0d (s_axis_tready %b, m_axis_tvalid %b)",
                          stalls, smp_in_ready, smp_out_valid));
        wait_cycles(offset);
        out_ready_mode = READY_HOLD;
        wait_cycles(lengths[index]);
        out_ready_mode = READY_ALWAYS;
        stalls++;
        trigger += 36;
      end
    end
    $display("STALL %0d stalls of 1 to 16 cycles at full rate, the last before output beat %0d",
             stalls, trigger - 36);
    wait_progress(case_in_count, case_out_count, "stall_full_rate");
    finish_case(32'h0, 1'b1, errors_before);
  endtask

  // MORE TILES THAN THE RUN BEFORE
  // Runs follow each other with no reset between, each with more tiles than
  // the one before it (depth 4 then 4, depth 6 then 4), and every output
  // beat of each run is compared.
  task automatic test_more_tiles();
    run_case("smoke");
    run_case("workload");
    run_case("deep");
    run_case("workload");
  endtask

  // SOFT RESET WITH THE NEXT RUN ON OFFER
  // While idle the host already offers the first beat of its next run, which
  // the engine must leave on the stream until that run is started.
  task automatic test_soft_reset_idle_offer();
    int errors_before;

    errors_before = errors;
    load_case("smoke");
    configure_case();
    in_next = 0;
    in_taken = 0;
    in_limit = case_in_count;
    in_closed = 1'b1;
    in_active = 1'b1;
    wait_cycles(20);
    if (s_axis_tvalid !== 1'b1)
      fatal("soft_reset_idle_offer: bench fault, no beat on offer");

    soft_active = 1'b1;
    soft_arm_cycle = cycle;
    reg_write(ADDR_CONTROL, CTRL_SOFT);
    wait_not_resetting("soft reset with a beat on offer");
    wait_cycles(64);
    soft_active = 1'b0;
    if (in_taken != 0)
      error($sformatf("soft_reset_idle_offer: the engine took %0d input beats before the next START, through beat %0d",
                      in_taken, in_next));
    expect_status(32'h0, "soft reset while idle with a beat on offer");

    // the beat on offer is the first of the run
    start_case(1'b1);
    wait_progress(case_in_count, case_out_count, "soft_reset_idle_offer");
    finish_case(32'h0, 1'b1, errors_before);
  endtask

  // STREAM HANDSHAKES AT THE FALL OF RST_N
  // Both handshakes are registers that take rst_n, so each must read 0 from
  // the second edge of the reset on, whatever drives them when it falls.
  task automatic check_reset_quiet(input string what);
    $display("RESET %s: stream handshakes low from edge %0d of rst_n", what, reset_quiet_edge);
    if (reset_quiet_edge == 0 || reset_quiet_edge > 2)
      error($sformatf("%s: s_axis_tready and m_axis_tvalid were not both low by the second edge of rst_n", what));
  endtask

  task automatic ready_reset(input int phase, input string what);
    while (smp_ctl_edge != phase[0])
      tick();
    hard_reset(RESET_CYCLES);
    out_ready_mode = READY_ALWAYS;
    check_reset_quiet(what);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS after rst_n"});
    configure_case();
  endtask

  task automatic test_reset_ready();
    string what;
    longint wait_start;

    load_case("smoke");
    configure_case();
    for (int phase = 0; phase < 2; phase++) begin
      // both streams at full rate
      what = $sformatf("full rate, clk_ctl phase %0d", phase);
      start_case();
      wait_progress(0, 200 + 37 * phase, what);
      if (smp_in_ready !== 1'b1 || smp_out_valid !== 1'b1)
        error($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b before rst_n", what, smp_in_ready, smp_out_valid));
      ready_reset(phase, what);

      // output beat held on offer
      what = $sformatf("output beat held, clk_ctl phase %0d", phase);
      start_case();
      wait_progress(0, 100, what);
      out_ready_mode = READY_HOLD;
      wait_cycles(12 + phase);
      ready_reset(phase, what);

      // soft reset sequence, while it waits for the held beat
      what = $sformatf("soft reset waiting for a held beat, clk_ctl phase %0d", phase);
      start_case();
      wait_progress(0, 100, what);
      out_ready_mode = READY_HOLD;
      soft_reset_request(CTRL_SOFT);
      wait_write_taken();
      wait_cycles(10 + phase);
      ready_reset(phase, what);

      // input sweep being dropped after a soft reset
      what = $sformatf("dropping an open input sweep, clk_ctl phase %0d", phase);
      start_case();
      wait_progress(300, 0, what);
      in_active = 1'b0;
      soft_reset_request(CTRL_SOFT);
      wait_write_done(what);
      wait_not_resetting(what);
      in_active = 1'b1;
      wait_start = cycle;
      while (smp_in_ready !== 1'b1 && cycle - wait_start < 200)
        tick();
      if (smp_in_ready !== 1'b1)
        error({what, ": the engine did not take the rest of the open sweep"});
      wait_cycles(5);
      ready_reset(phase, what);
    end
    run_case("smoke");
  endtask

  // RESETS ACROSS THE CLOCK CROSSINGS
  // A write and a read launched in the first host cycle after rst_n rises
  // wait for the ready signals and then see reset values.
  task automatic first_access_after_reset(input string what);
    write_start(ADDR_FIELD_EXP, 32'h5A, 4'hF, ORDER_TOGETHER, 0);
    read_start(ADDR_STATUS, 0);
    while (!write_done || !read_done)
      tick();
    if (write_resp !== RESP_OKAY)
      error($sformatf("%s: first write after rst_n answered %b", what, write_resp));
    if (read_resp !== RESP_OKAY || read_data !== 32'h0)
      error($sformatf("%s: first read of STATUS after rst_n gave 0x%08h with %b", what, read_data, read_resp));
    reg_expect(ADDR_FIELD_EXP, 32'h5A, {what, ", first write"});
    reg_expect(ADDR_TILE_DEPTH, 32'd32, {what, ", TILE_DEPTH"});
    reg_expect(ADDR_BEATS_IN, 32'h0, {what, ", BEATS_IN"});
    reg_expect(ADDR_BEATS_OUT, 32'h0, {what, ", BEATS_OUT"});
  endtask

  task automatic wait_ctl_edge(input longint target);
    while (ctl_edge_count < target)
      tick();
  endtask

  task automatic test_reset_crossing();
    int errors_before;
    logic [31:0] status;
    int resetting_until;
    int first_accepted;
    longint response_edge;
    string what;

    errors_before = errors;
    load_case("smoke");
    configure_case();

    // rst_n in each cycle of a START on its way to clk and back
    for (int offset = 0; offset < 12; offset++) begin
      what = $sformatf("rst_n %0d cycles after START was taken", offset);
      in_closed = 1'b0;
      write_start(ADDR_CONTROL, CTRL_START, 4'hF, ORDER_TOGETHER, 0);
      while (write_state == CHANNEL_LAUNCH || write_state == CHANNEL_ADDRESS)
        tick();
      wait_cycles(offset);
      hard_reset(RESET_CYCLES);
      first_access_after_reset(what);
      configure_case();
    end

    // rst_n in each cycle of a soft reset, from its request to its end
    for (int offset = 0; offset < 32; offset++) begin
      what = $sformatf("rst_n %0d cycles after SOFT_RESET was taken", offset);
      soft_active = 1'b1;
      soft_arm_cycle = cycle;
      write_start(ADDR_CONTROL, CTRL_SOFT, 4'hF, ORDER_TOGETHER, 0);
      while (write_state == CHANNEL_LAUNCH || write_state == CHANNEL_ADDRESS)
        tick();
      wait_cycles(offset);
      hard_reset(RESET_CYCLES);
      first_access_after_reset(what);
    end
    configure_case();

    // STATUS read in each clk_ctl cycle of a soft reset
    resetting_until = -1;
    for (int offset = 0; offset < 16; offset++) begin
      what = $sformatf("STATUS read %0d clk_ctl edges after SOFT_RESET was taken", offset);
      soft_active = 1'b1;
      soft_arm_cycle = cycle;
      write_start(ADDR_CONTROL, CTRL_SOFT, 4'hF, ORDER_TOGETHER, 0);
      while (write_state == CHANNEL_LAUNCH || write_state == CHANNEL_ADDRESS)
        tick();
      wait_ctl_edge(write_accept_edge + offset);
      read_start(ADDR_STATUS, 0);
      while (!read_done || !write_done)
        tick();
      if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
        error($sformatf("%s: answered %b and %b", what, write_resp, read_resp));
      if ((read_data & ~(32'h1 << ST_RESETTING)) !== 32'h0)
        error($sformatf("%s: STATUS 0x%08h, expected resetting alone or 0", what, read_data));
      if (read_data[ST_RESETTING] === 1'b1) begin
        if (resetting_until != offset - 1 && offset > 0)
          error($sformatf("%s: resetting set again after it had cleared", what));
        resetting_until = offset;
      end
      wait_not_resetting(what);
      soft_active = 1'b0;
    end
    $display("CROSSING STATUS.resetting read as 1 up to %0d clk_ctl edges after SOFT_RESET was taken",
             resetting_until);
    if (resetting_until < 0)
      error("STATUS.resetting never read as 1 during a soft reset");

    // START in each clk_ctl cycle after the soft reset's response, up to
    // the first that the engine accepts
    first_accepted = -1;
    for (int offset = 0; offset < 32 && first_accepted < 0; offset++) begin
      what = $sformatf("START %0d clk_ctl edges after the SOFT_RESET response", offset);
      reg_write(ADDR_STATUS, STICKY_BITS);
      soft_active = 1'b1;
      soft_arm_cycle = cycle;
      write_start(ADDR_CONTROL, CTRL_SOFT, 4'hF, ORDER_TOGETHER, 0);
      wait_write_done(what);
      response_edge = ctl_edge_count;
      soft_active = 1'b0;
      in_active = 1'b0;
      arm_case(1'b0);
      wait_ctl_edge(response_edge + offset);
      reg_write(ADDR_CONTROL, CTRL_START);
      start_cycle = write_accept_cycle;
      reg_read(ADDR_STATUS, status);
      if (status[ST_START_IGNORED] === 1'b1) begin
        if (status !== (32'h1 << ST_START_IGNORED) && status !== ((32'h1 << ST_START_IGNORED) | (32'h1 << ST_RESETTING)))
          error($sformatf("%s: STATUS 0x%08h after an ignored START", what, status));
        in_closed = 1'b1;
        out_closed = 1'b1;
        wait_not_resetting(what);
      end else begin
        if (status !== 32'h1)
          error($sformatf("%s: STATUS 0x%08h after START, expected busy alone", what, status));
        first_accepted = offset;
        in_active = 1'b1;
        wait_progress(case_in_count, case_out_count, what);
        finish_case(32'h0, 1'b1, errors_before);
      end
    end
    $display("CROSSING first START accepted %0d clk_ctl edges after the SOFT_RESET response", first_accepted);
    if (first_accepted <= 0)
      error("no START after a soft reset was both ignored while resetting and then accepted");

    // rst_n alone and with a soft reset, in traffic, at both clk_ctl phases
    for (int phase = 0; phase < 2; phase++) begin
      what = $sformatf("rst_n in traffic, clk_ctl phase %0d", phase);
      configure_case();
      start_case();
      wait_progress(0, 300 + 51 * phase, what);
      while (smp_ctl_edge != phase[0])
        tick();
      hard_reset(RESET_CYCLES);
      first_access_after_reset(what);

      what = $sformatf("soft reset and rst_n in traffic, clk_ctl phase %0d", phase);
      configure_case();
      start_case();
      wait_progress(0, 300, what);
      soft_reset_request(CTRL_SOFT);
      wait_write_taken();
      wait_cycles(5 + 7 * phase);
      hard_reset(RESET_CYCLES);
      first_access_after_reset(what);
    end

    // a whole case after the resets
    configure_case();
    run_case("smoke");
  endtask

  // MAIN
  initial begin
    logic [31:0] build;
    real limit_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0003);
    if (random_state == 0)
      random_state = 32'h1;
    $display("TEST %s seed %0d clk %0.3f ns cases %s", test_name, seed, period_ns, case_root);

    fork
      run_clock();
    join_none
    limit_ns = period_ns * 400000.0;
    fork
      begin
        #(limit_ns);
        $display("ERROR watchdog: the run did not end within 400000 clk cycles");
        errors++;
        finish_bench();
      end
    join_none

    // power-up reset at its minimum length
    hard_reset(RESET_CYCLES);
    reg_read(ADDR_BUILD, build);
    deriv_ops = build[3:0] >= 3 && build[3:0] <= 9 ? int'(build[3:0]) : 9;

    case (test_name)
      "smoke":        run_case("smoke");
      "exponents": begin
        run_case("exponents");
        run_case("full_sums");
        run_case("fine_sums");
        run_case("coarse_sums");
      end
      // At half rate the sequencer waits for an input credit before every slot.
      "materials": begin
        in_half_rate = 1'b1;
        run_case("materials");
      end
      "saturation": begin
        run_case("saturation");
        run_case("convert_edges");
        soft_reset_idle("before convert_subnormal");
        run_case("convert_subnormal");
        soft_reset_idle("before convert_overflow");
        run_case("convert_overflow");
        test_converter_flags();
        test_long_tile();
        test_many_tiles();
      end
      "stagger": begin
        run_case("stagger_forward");
        run_case("stagger_backward");
        run_case("stagger_mixed");
      end
      "workload":     test_workload();
      "deep":         run_case("deep");
      "backpressure": test_backpressure();
      "hard_reset":   test_hard_reset();
      "soft_reset":   test_soft_reset();
      "registers":    test_registers();
      "reset_random": test_reset_random();
      "stall_full_rate":       test_stall_full_rate();
      "soft_reset_idle_offer": test_soft_reset_idle_offer();
      "more_tiles":            test_more_tiles();
      "reset_ready":           test_reset_ready();
      "reset_crossing":        test_reset_crossing();
      "round_corner": begin
        run_case("round_corner");
        run_case("sum_limits");
      end
      "case": begin
        string name;
        if (!$value$plusargs("case=%s", name))
          fatal("+test=case needs +case=NAME");
        run_case(name);
      end
      default:        fatal({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
