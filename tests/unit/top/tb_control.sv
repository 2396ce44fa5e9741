// Unit bench of the control block, the clock divider and the reset logic.
`timescale 1ps / 1ps

module tb_control;
  import stb_pkg::*;

  localparam int HALF = 355;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS
  // host_clk stands for the chip's AXI4-Lite clock, formed from ctl_phase.
  logic clk = 1'b0;
  logic ctl_phase = 1'b0;
  logic host_clk = 1'b0;

  always #HALF clk = ~clk;

  always @(posedge clk) begin
    ctl_phase <= ~ctl_phase;
    host_clk <= ctl_phase;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        clk_ctl;
  logic        ctl_high;
  logic        clk_rst_n;
  logic        ctl_rst_n;
  logic        part_rst_n;
  logic        soft_request;
  logic        soft_abort;
  logic        resetting;
  logic        seq_quiesce;
  logic        sts_quiet;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        seq_done;
  logic        seq_start;
  logic        s_tvalid = 1'b0;
  logic        s_tready;
  logic        m_tvalid;
  logic        m_tready = 1'b0;
  logic        input_saturated = 1'b0;
  logic        update_saturated = 1'b0;
  logic        framing_error = 1'b0;
  logic [DEPTH_BITS-1:0]          cfg_depth;
  logic [DEPTH_BITS-1:0]          cfg_tiles;
  logic [11:0]                    cfg_stagger;
  logic [FIELDS*EXP_BITS-1:0]     cfg_field_exp;
  logic                           cfg_write;
  logic [2:0]                     cfg_address;
  logic [31:0]                    cfg_data;

  stb_clock_div u_clock_div (
    .clk       (clk),
    .ctl_phase (ctl_phase),
    .test_mode (test_mode),
    .clk_ctl   (clk_ctl),
    .ctl_high  (ctl_high)
  );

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

  stb_ctrl u_ctrl (
    .clk_ctl              (clk_ctl),
    .ctl_rst_n            (ctl_rst_n),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .ctl_high             (ctl_high),
    .resetting            (resetting),
    .soft_abort           (soft_abort),
    .seq_done             (seq_done),
    .s_axis_tvalid        (s_tvalid),
    .s_axis_tready        (s_tready),
    .m_axis_tvalid        (m_tvalid),
    .m_axis_tready        (m_tready),
    .sts_input_saturated  (input_saturated),
    .sts_update_saturated (update_saturated),
    .sts_framing_error    (framing_error),
    .soft_request         (soft_request),
    .seq_start            (seq_start),
    .cfg_depth            (cfg_depth),
    .cfg_tiles            (cfg_tiles),
    .cfg_stagger          (cfg_stagger),
    .cfg_field_exp        (cfg_field_exp),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data)
  );

  // SEQUENCER MODEL
  int   run_length = 200;
  int   run_left;
  logic model_busy;

  always @(posedge clk) begin
    if (!part_rst_n) begin
      model_busy <= 1'b0;
      seq_done <= 1'b0;
      run_left <= 0;
    end else begin
      seq_done <= 1'b0;
      if (seq_start) begin
        model_busy <= 1'b1;
        run_left <= run_length;
      end else if (model_busy) begin
        if (run_left == 0) begin
          model_busy <= 1'b0;
          seq_done <= 1'b1;
        end else begin
          run_left <= run_left - 1;
        end
      end
    end
  end

  // BANK CONFIGURATION MODEL
  // Keeps the words as a bank does. Every seq_start must come in the cycle
  // after an unbroken sequence of the eight words, START_DELAY cycles after
  // the START was accepted, and only a soft reset may break a sequence off.
  localparam int START_DELAY = 10;

  logic [7:0][31:0] bank_words;
  int   words_in_row = 0;
  int   since_accept = 0;
  int   starts_seen = 0;
  int   sequences_cut = 0;
  bit   soft_seen_in_sequence = 1'b0;
  int   errors = 0;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      words_in_row <= 0;
      since_accept <= 0;
      soft_seen_in_sequence <= 1'b0;
    end else begin
      if (u_ctrl.start_accept) begin
        since_accept <= 1;
        soft_seen_in_sequence <= 1'b0;
      end else if (since_accept != 0) begin
        since_accept <= since_accept + 1;
      end
      if (u_ctrl.soft_pulse) begin
        soft_seen_in_sequence <= 1'b1;
      end
      if (cfg_write) begin
        bank_words[cfg_address] <= cfg_data;
        if (cfg_address !== 3'(words_in_row) || words_in_row >= 8) begin
          $error("configuration word %0d written as word %0d of its sequence", cfg_address, words_in_row);
          errors++;
        end
        words_in_row <= words_in_row + 1;
      end else begin
        if (words_in_row != 0 && words_in_row != 8) begin
          if (!soft_seen_in_sequence && !u_ctrl.soft_pulse) begin
            $error("configuration sequence broke off after %0d words", words_in_row);
            errors++;
          end
          sequences_cut <= sequences_cut + 1;
          since_accept <= 0;
        end
        words_in_row <= 0;
      end
      if (seq_start) begin
        if (words_in_row != 8 || cfg_write || since_accept != START_DELAY) begin
          $error("seq_start after %0d words, %0d cycles from the accepted START", words_in_row, since_accept);
          errors++;
        end
        since_accept <= 0;
        starts_seen <= starts_seen + 1;
      end
    end
  end

  task automatic wait_run_start(int starts_before);
    int cycles;
    cycles = 0;
    while (starts_seen == starts_before && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    #50;
    if (starts_seen == starts_before) begin
      $error("no seq_start after START");
      errors++;
    end
  endtask

  // STREAM UNIT MODEL
  // A beat on offer stays until m_tready takes it; quiesce stops new offers
  // and input acceptance one cycle after it arrives.
  logic quiesce_seen;
  logic offer_wanted = 1'b0;
  logic input_wanted = 1'b0;

  always @(posedge clk) begin
    if (!part_rst_n) begin
      quiesce_seen <= 1'b0;
      s_tready <= 1'b0;
      m_tvalid <= 1'b0;
      sts_quiet <= 1'b1;
    end else begin
      quiesce_seen <= seq_quiesce;
      s_tready <= ~quiesce_seen & ~seq_quiesce & input_wanted;
      if (m_tvalid && m_tready) begin
        m_tvalid <= 1'b0;
      end else if (!m_tvalid && !quiesce_seen && !seq_quiesce && offer_wanted) begin
        m_tvalid <= 1'b1;
      end
      sts_quiet <= ~m_tvalid | m_tready;
    end
  end

  // CHECKS ON THE PARTITION RESET
  int hold_length = 0;
  int quiesce_cycles = 0;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      hold_length <= 0;
    end else if (!part_rst_n) begin
      hold_length <= hold_length + 1;
    end
    if (clk_rst_n && part_rst_n && hold_length != 0) begin
      if (hold_length != 16) begin
        $error("soft reset held the partitions for %0d cycles", hold_length);
        errors++;
      end
      hold_length <= 0;
    end
    if (seq_quiesce && part_rst_n) begin
      quiesce_cycles <= quiesce_cycles + 1;
    end else begin
      quiesce_cycles <= 0;
    end
  end

  // The partitions must not enter reset with a beat still on offer.
  always @(negedge part_rst_n) begin
    if (clk_rst_n && m_tvalid) begin
      $error("soft reset withdrew an offered output beat");
      errors++;
    end
  end

  // PHASE CHECK
  // Every AXI4-Lite output may change only at a rising edge of host_clk.
  logic [40:0] axi_outputs;
  logic [40:0] axi_outputs_before;
  logic        host_before;

  assign axi_outputs = {awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid};

  always @(posedge clk) begin
    #(HALF / 2);
    if ($time > 10 * HALF && axi_outputs !== axi_outputs_before && !(host_clk && !host_before)) begin
      $error("AXI4-Lite outputs changed off the host clock edge");
      errors++;
    end
    axi_outputs_before = axi_outputs;
    host_before = host_clk;
  end

  // HOST
  task automatic host_wait(int edges);
    repeat (edges) @(posedge host_clk);
    #100;
  endtask

  // order 0: together, 1: address first, 2: data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    int gap;
    gap = $urandom_range(0, 3);
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    fork
      begin
        if (order == 2) begin
          repeat (gap) @(posedge host_clk);
          #100;
          awaddr = address;
          awvalid = 1'b1;
        end
        do @(posedge host_clk); while (!awready);
        #100;
        awvalid = 1'b0;
      end
      begin
        if (order == 1) begin
          repeat (gap) @(posedge host_clk);
          #100;
          wdata = data;
          wstrb = strobe;
          wvalid = 1'b1;
        end
        do @(posedge host_clk); while (!wready);
        #100;
        wvalid = 1'b0;
      end
    join
    repeat ($urandom_range(0, 2)) @(posedge host_clk);
    #100;
    bready = 1'b1;
    do @(posedge host_clk); while (!bvalid);
    response = bresp;
    #100;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge host_clk); while (!arready);
    #100;
    arvalid = 1'b0;
    repeat ($urandom_range(0, 2)) @(posedge host_clk);
    #100;
    rready = 1'b1;
    do @(posedge host_clk); while (!rvalid);
    data = rdata;
    response = rresp;
    #100;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(0, 2), response);
    if (response !== expected) begin
      $error("write 0x%03h: response %0d, expected %0d", address, response, expected);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      $error("read 0x%03h: 0x%08h resp %0d, expected 0x%08h resp %0d", address, data, response, expected, expected_response);
      errors++;
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  task automatic hard_reset(int cycles);
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    repeat (cycles) @(posedge clk);
    #50;
    rst_n = 1'b1;
  endtask

  // REGISTER MAP
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic        writable;
  } register_t;

  register_t registers[$];

  function automatic void build_map();
    registers.push_back('{12'h000, 32'h5354_4231, 32'h0, 1'b0});
    registers.push_back('{12'h004, 32'(DERIV_OPS), 32'h0, 1'b0});
    registers.push_back('{12'h010, 32'd32, 32'h3FF, 1'b1});
    registers.push_back('{12'h014, 32'd1, 32'h3FF, 1'b1});
    registers.push_back('{12'h018, 32'h54E, 32'hFFF, 1'b1});
    for (int i = 0; i < 9; i++) registers.push_back('{12'h020 + 12'(4 * i), 32'h0, 32'hFF, 1'b1});
    for (int i = 0; i < 9; i++) registers.push_back('{12'h060 + 12'(4 * i), 32'h0, 32'hFF, 1'b1});
    for (int k = 0; k < 3; k++) registers.push_back('{12'h0A0 + 12'(4 * k), 32'h0, 32'hFF, 1'b1});
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int RESETTING = 1;
  localparam int DONE = 8;
  localparam int ABORTED = 9;
  localparam int START_IGNORED = 10;
  localparam int CONFIG_ERROR = 11;
  localparam int INPUT_SATURATED = 12;
  localparam int UPDATE_SATURATED = 13;
  localparam int FRAMING_ERROR = 14;

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_value(12'h00C, status);
      polls++;
    end while ((status[BUSY] || status[RESETTING]) && polls < 2000);
    if (polls >= 2000) begin
      $error("engine never went idle");
      errors++;
    end
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] expected_value;
  logic [31:0] first_value;
  logic [1:0]  response;
  int          level_seen[$];

  task automatic test_reset_values();
    foreach (registers[i]) read_expect(registers[i].address, registers[i].reset_value, OKAY);
    read_expect(12'h008, 32'h0, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h0C0, 32'h0, OKAY);
    read_expect(12'h0C4, 32'h0, OKAY);
    read_expect(12'h0C8, 32'h0, OKAY);
  endtask

  task automatic test_read_write();
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] model[int];
    foreach (registers[i]) model[i] = registers[i].reset_value;
    repeat (150) begin
      int i;
      i = $urandom_range(0, registers.size() - 1);
      data = $urandom;
      strobe = 4'($urandom);
      if (registers[i].writable) begin
        write_expect(registers[i].address, data, strobe, OKAY);
        model[i] = (model[i] & ~(strobe_mask(strobe) & registers[i].mask)) | (data & strobe_mask(strobe) & registers[i].mask);
      end else begin
        write_expect(registers[i].address, data, strobe, SLVERR);
      end
      i = $urandom_range(0, registers.size() - 1);
      read_expect(registers[i].address, model[i], OKAY);
    end
    foreach (registers[i]) read_expect(registers[i].address, model[i], OKAY);
    foreach (registers[i]) begin
      if (registers[i].writable) write_expect(registers[i].address, registers[i].reset_value, 4'hF, OKAY);
    end
  endtask

  task automatic test_errors();
    logic [11:0] unmapped[$] = '{12'h01C, 12'h044, 12'h05C, 12'h084, 12'h09C, 12'h0AC, 12'h0BC, 12'h0CC,
                                 12'h100, 12'h400, 12'hFFC};
    logic [11:0] unaligned[$] = '{12'h001, 12'h002, 12'h013, 12'h0C1, 12'h00E};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    foreach (unaligned[i]) begin
      read_expect(unaligned[i], 32'h0, SLVERR);
      write_expect(unaligned[i], 32'h0000_0003, 4'hF, SLVERR);
    end
    write_expect(12'h000, 32'h0, 4'hF, SLVERR);
    write_expect(12'h004, 32'h0, 4'hF, SLVERR);
    write_expect(12'h0C0, 32'h5, 4'hF, SLVERR);
    write_expect(12'h0C4, 32'h5, 4'hF, SLVERR);
    write_expect(12'h0C8, 32'h5, 4'hF, SLVERR);
    // the stray writes must have changed nothing
    test_reset_values();
  endtask

  // A read and a write of TILE_DEPTH issued together: the read returns the old value.
  task automatic test_read_during_write();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    write_expect(12'h010, 32'd100, 4'hF, OKAY);
    fork
      axi_write(12'h010, 32'd200, 4'hF, 0, write_response);
      axi_read(12'h010, data, read_response);
    join
    if (data !== 32'd100) begin
      $error("read during write returned %0d, expected the old value 100", data);
      errors++;
    end
    read_expect(12'h010, 32'd200, OKAY);
    // reads and writes of different registers overlapping in every offset
    for (int offset = 0; offset < 4; offset++) begin
      fork
        axi_write(12'h014, 32'(offset + 5), 4'hF, offset % 3, write_response);
        begin
          repeat (offset) @(posedge host_clk);
          #100;
          axi_read(12'h010, data, read_response);
          if (data !== 32'd200) begin
            $error("overlapping read returned %0d", data);
            errors++;
          end
        end
      join
    end
    write_expect(12'h010, 32'd32, 4'hF, OKAY);
    write_expect(12'h014, 32'd1, 4'hF, OKAY);
  endtask

  task automatic test_run();
    logic [31:0] status;
    logic [31:0] cycles_before;
    int beats_in_sent;
    int beats_out_sent;
    int starts_before;

    // configuration taken at START
    write_expect(12'h010, 32'd7, 4'hF, OKAY);
    write_expect(12'h014, 32'd3, 4'hF, OKAY);
    write_expect(12'h018, 32'h0A5, 4'hF, OKAY);
    write_expect(12'h020, 32'hF3, 4'h1, OKAY);
    write_expect(12'h080, 32'h12, 4'h1, OKAY);
    write_expect(12'h0A8, 32'h80, 4'h1, OKAY);
    run_length = 300;
    starts_before = starts_seen;
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    read_value(12'h00C, status);
    if (!status[BUSY]) begin
      $error("STATUS.busy not set after the START response");
      errors++;
    end
    wait_run_start(starts_before);
    if (cfg_depth !== 10'd7 || cfg_tiles !== 10'd3 || cfg_stagger !== 12'h0A5 || cfg_field_exp[7:0] !== 8'hF3) begin
      $error("run configuration not taken at START");
      errors++;
    end
    if (bank_words !== {32'h0080_0000, 32'h0000_0012, 64'h0, 32'h0, 32'h0, 32'h0000_00F3, {12'h0A5, 10'd3, 10'd7}}) begin
      $error("banks were sent %h", bank_words);
      errors++;
    end

    // written while busy: stored, not used until the next START
    write_expect(12'h010, 32'd9, 4'hF, OKAY);
    read_expect(12'h010, 32'd9, OKAY);
    if (cfg_depth !== 10'd7 || bank_words[0][9:0] !== 10'd7) begin
      $error("run configuration changed during the run");
      errors++;
    end

    // START while busy
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    read_value(12'h00C, status);
    if (!status[START_IGNORED] || !status[BUSY]) begin
      $error("START while busy: STATUS 0x%08h", status);
      errors++;
    end
    write_expect(12'h00C, 32'h0000_0400, 4'h2, OKAY);
    read_value(12'h00C, status);
    if (status[START_IGNORED]) begin
      $error("start_ignored not cleared by W1C");
      errors++;
    end

    // traffic for the beat counters
    beats_in_sent = 0;
    beats_out_sent = 0;
    fork
      begin
        repeat (150) begin
          @(posedge clk);
          #50;
          input_wanted = 1'($urandom);
          s_tvalid = 1'($urandom);
          offer_wanted = 1'($urandom);
          m_tready = 1'($urandom);
        end
        @(posedge clk);
        #50;
        s_tvalid = 1'b0;
        input_wanted = 1'b0;
        offer_wanted = 1'b0;
        m_tready = 1'b1;
      end
      begin
        repeat (160) begin
          @(posedge clk);
          if (s_tvalid && s_tready) beats_in_sent++;
          if (m_tvalid && m_tready) beats_out_sent++;
        end
      end
    join
    m_tready = 1'b0;

    wait_idle();
    read_value(12'h00C, status);
    if (!status[DONE] || status[ABORTED] || status[BUSY]) begin
      $error("run end: STATUS 0x%08h", status);
      errors++;
    end
    read_expect(12'h0C4, 32'(beats_in_sent), OKAY);
    read_expect(12'h0C8, 32'(beats_out_sent), OKAY);
    read_value(12'h0C0, cycles_before);
    read_value(12'h0C0, value);
    if (cycles_before < 300 || value <= cycles_before) begin
      $error("CYCLES %0d then %0d", cycles_before, value);
      errors++;
    end
    write_expect(12'h00C, 32'h0000_7F00, 4'h2, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);

    // configuration errors
    write_expect(12'h010, 32'd3, 4'hF, OKAY);
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    read_value(12'h00C, status);
    if (!status[CONFIG_ERROR] || status[BUSY]) begin
      $error("TILE_DEPTH 3: STATUS 0x%08h", status);
      errors++;
    end
    write_expect(12'h010, 32'd4, 4'hF, OKAY);
    write_expect(12'h014, 32'd0, 4'hF, OKAY);
    write_expect(12'h00C, 32'h0000_0800, 4'h2, OKAY);
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    read_value(12'h00C, status);
    if (!status[CONFIG_ERROR] || status[BUSY]) begin
      $error("TILE_COUNT 0: STATUS 0x%08h", status);
      errors++;
    end
    // a W1C whose strobe misses byte 1 clears nothing
    write_expect(12'h00C, 32'h0000_0800, 4'hD, OKAY);
    read_expect(12'h00C, 32'h0000_0800, OKAY);
    write_expect(12'h00C, 32'h0000_0800, 4'h2, OKAY);
    write_expect(12'h014, 32'd1023, 4'hF, OKAY);
    write_expect(12'h010, 32'd1023, 4'hF, OKAY);
    run_length = 40;
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    read_value(12'h00C, status);
    if (status[CONFIG_ERROR] || !status[BUSY]) begin
      $error("largest configuration refused: STATUS 0x%08h", status);
      errors++;
    end
    wait_idle();
    write_expect(12'h00C, 32'h0000_7F00, 4'h2, OKAY);
  endtask

  task automatic test_soft_reset();
    logic [31:0] status;
    int quiesce_to_hold;

    // START and SOFT_RESET together
    write_expect(12'h008, 32'h3, 4'h1, OKAY);
    read_value(12'h00C, status);
    if (!status[START_IGNORED] || status[BUSY] || status[ABORTED]) begin
      $error("START with SOFT_RESET: STATUS 0x%08h", status);
      errors++;
    end
    wait_idle();
    write_expect(12'h00C, 32'h0000_7F00, 4'h2, OKAY);

    // soft reset in a run with an output beat stalled on offer
    run_length = 100000;
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    @(posedge clk);
    #50;
    offer_wanted = 1'b1;
    m_tready = 1'b0;
    repeat (6) @(posedge clk);
    #50;
    offer_wanted = 1'b0;
    fork
      begin
        write_expect(12'h008, 32'h2, 4'h1, OKAY);
        write_expect(12'h008, 32'h1, 4'h1, OKAY);
        read_value(12'h00C, status);
        if (!status[START_IGNORED] || !status[RESETTING]) begin
          $error("START while resetting: STATUS 0x%08h", status);
          errors++;
        end
      end
      begin
        repeat (60) @(posedge clk);
        if (!seq_quiesce || !part_rst_n) begin
          $error("soft reset did not wait for the offered beat");
          errors++;
        end
        #50;
        m_tready = 1'b1;
        @(posedge clk);
        #50;
        m_tready = 1'b0;
      end
    join
    read_value(12'h00C, status);
    if (!status[RESETTING] && part_rst_n) begin
      $error("STATUS.resetting not seen during the soft reset");
      errors++;
    end
    wait_idle();
    read_value(12'h00C, status);
    if (!status[ABORTED] || !status[START_IGNORED] || status[DONE] || status[BUSY]) begin
      $error("after soft reset: STATUS 0x%08h", status);
      errors++;
    end
    // registers and counters keep their values
    read_expect(12'h010, 32'd1023, OKAY);
    write_expect(12'h00C, 32'h0000_7F00, 4'h2, OKAY);

    // soft reset while idle leaves aborted clear
    write_expect(12'h008, 32'h2, 4'h1, OKAY);
    wait_idle();
    read_expect(12'h00C, 32'h0, OKAY);
    write_expect(12'h010, 32'd32, 4'hF, OKAY);
    write_expect(12'h014, 32'd1, 4'hF, OKAY);
  endtask

  // A soft reset request in each cycle of the configuration writes and just
  // after them. The host cannot send one this early, so the bench flips the
  // request toggle itself. A cut sequence must give no seq_start, and every
  // case must end as an aborted run.
  task automatic test_soft_in_writes();
    logic [31:0] status;
    logic        flipped;
    int          starts_before;
    int          cut_before;
    int          starts_first;
    int          cut_first;
    starts_first = starts_seen;
    cut_first = sequences_cut;
    for (int offset = 0; offset <= 9; offset++) begin
      run_length = 100000;
      starts_before = starts_seen;
      cut_before = sequences_cut;
      fork
        write_expect(12'h008, 32'h1, 4'h1, OKAY);
        begin
          @(posedge clk iff u_ctrl.start_accept);
          repeat (offset) @(posedge clk);
          #50;
          flipped = ~u_ctrl.soft_toggle;
          force u_ctrl.soft_toggle = flipped;
          @(posedge clk);
          #50;
          release u_ctrl.soft_toggle;
        end
      join
      wait_idle();
      read_value(12'h00C, status);
      if (!status[ABORTED] || status[DONE] || status[BUSY]) begin
        $error("soft reset %0d cycles into the writes: STATUS 0x%08h", offset, status);
        errors++;
      end
      if ((offset <= 7) != (starts_seen == starts_before) || (offset <= 6) != (sequences_cut != cut_before)) begin
        $error("soft reset %0d cycles into the writes: %0d seq_start, %0d cut sequences", offset,
               starts_seen - starts_before, sequences_cut - cut_before);
        errors++;
      end
      write_expect(12'h00C, 32'h0000_7F00, 4'h2, OKAY);
    end
    $display("soft reset in the writes: %0d runs started, %0d sequences cut", starts_seen - starts_first,
             sequences_cut - cut_first);
  endtask

  // Levels from the partitions set their bits once; a W1C racing a new event keeps the bit.
  task automatic test_flags();
    logic [31:0] status;
    int first_set;
    input_saturated = 1'b1;
    host_wait(4);
    read_value(12'h00C, status);
    if (!status[INPUT_SATURATED]) begin
      $error("input_saturated not set");
      errors++;
    end
    write_expect(12'h00C, 32'h0000_1000, 4'h2, OKAY);
    read_value(12'h00C, status);
    if (status[INPUT_SATURATED]) begin
      $error("input_saturated not cleared");
      errors++;
    end
    input_saturated = 1'b0;

    // the W1C is issued 12 clk cycles into each trial, the event at a swept cycle
    first_set = -1;
    for (int offset = 0; offset < 30; offset++) begin
      logic [1:0] write_response;
      @(posedge host_clk);
      #100;
      fork
        begin
          repeat (6) @(posedge host_clk);
          #100;
          axi_write(12'h00C, 32'h0000_6000, 4'h2, 0, write_response);
        end
        begin
          repeat (offset) @(posedge clk);
          #50;
          update_saturated = 1'b1;
          framing_error = 1'b1;
        end
      join
      host_wait(4);
      read_value(12'h00C, status);
      if (status[UPDATE_SATURATED] !== status[FRAMING_ERROR]) begin
        $error("flags disagree at offset %0d", offset);
        errors++;
      end
      if (status[UPDATE_SATURATED] && first_set < 0) first_set = offset;
      if (!status[UPDATE_SATURATED] && first_set >= 0) begin
        $error("event at offset %0d lost after a W1C", offset);
        errors++;
      end
      update_saturated = 1'b0;
      framing_error = 1'b0;
      host_wait(2);
      write_expect(12'h00C, 32'h0000_6000, 4'h2, OKAY);
    end
    if (first_set <= 0) begin
      $error("W1C sweep: first kept event at offset %0d", first_set);
      errors++;
    end
    $display("W1C sweep: events from clk offset %0d on survive the clear", first_set);
  endtask

  // Release order and the first access after each reset.
  task automatic test_hard_reset(int length, int position);
    int clk_release;
    int ctl_release;
    int edges;
    int ctl_edges;
    // position: 0 idle, 1 inside a write, 2 inside a run with traffic,
    // 3 inside the configuration writes of a START
    if (position == 2) begin
      run_length = 1000;
      write_expect(12'h008, 32'h1, 4'h1, OKAY);
      offer_wanted = 1'b1;
      input_wanted = 1'b1;
      s_tvalid = 1'b1;
      m_tready = 1'b1;
      repeat ($urandom_range(3, 40)) @(posedge clk);
    end
    if (position == 3) begin
      awaddr = 12'h008;
      awvalid = 1'b1;
      wdata = 32'h1;
      wstrb = 4'h1;
      wvalid = 1'b1;
      @(posedge clk iff u_ctrl.start_accept);
      repeat ($urandom_range(0, 9)) @(posedge clk);
    end
    if (position == 1) begin
      awaddr = 12'h010;
      awvalid = 1'b1;
      wdata = 32'd77;
      wstrb = 4'hF;
      wvalid = 1'b1;
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end
    hard_reset(length);
    offer_wanted = 1'b0;
    input_wanted = 1'b0;
    s_tvalid = 1'b0;
    m_tready = 1'b0;
    edges = 0;
    ctl_edges = 0;
    clk_release = -1;
    ctl_release = -1;
    while (ctl_release < 0 && edges < 40) begin
      @(posedge clk);
      #1;
      edges++;
      if (clk_release < 0 && clk_rst_n) clk_release = edges;
      if (host_clk && clk_release >= 0) ctl_edges++;
      if (ctl_rst_n) ctl_release = edges;
      if (!ctl_rst_n && (awready || wready || arready)) begin
        $error("AXI4-Lite ready while clk_ctl is in reset");
        errors++;
      end
      if (!clk_rst_n && (s_tready || m_tvalid)) begin
        $error("stream ready or valid while clk is in reset");
        errors++;
      end
    end
    $display("rst_n low %0d cycles, case %0d: clk released at edge %0d, clk_ctl at edge %0d", length, position,
             clk_release, ctl_release);
    if (clk_release != 2) begin
      $error("clk domain left reset %0d edges after rst_n rose", clk_release);
      errors++;
    end
    if (ctl_edges < 2) begin
      $error("clk_ctl domain left reset %0d clk_ctl edges after the clk domain", ctl_edges);
      errors++;
    end
    // first access: the very first cycle in which arvalid can be taken
    read_expect(12'h010, 32'd32, OKAY);
    test_reset_values_short();
  endtask

  task automatic test_reset_values_short();
    read_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h018, 32'h54E, OKAY);
    read_expect(12'h0C4, 32'h0, OKAY);
  endtask

  initial begin
    build_map();
    repeat (20) @(posedge clk);
    #50;
    rst_n = 1'b1;

    test_reset_values();
    test_read_write();
    test_errors();
    test_read_during_write();
    test_run();
    test_soft_reset();
    test_soft_in_writes();
    test_flags();
    for (int length = 16; length <= 18; length++) begin
      for (int position = 0; position < 4; position++) begin
        test_hard_reset(length, position);
      end
    end
    // soft reset followed at once by a hard reset
    write_expect(12'h008, 32'h2, 4'h1, OKAY);
    test_hard_reset(16, 0);

    // test mode: every clk_ctl register runs on clk
    test_mode = 1'b1;
    repeat (2) @(posedge clk);
    repeat (8) begin
      #(HALF / 2);
      if (clk_ctl !== clk) begin
        $error("clk_ctl does not follow clk in test mode");
        errors++;
      end
      #HALF;
    end
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
