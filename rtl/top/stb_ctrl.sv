// AXI4-Lite control and status registers, run configuration, bank configuration writes and counters.
module stb_ctrl
  import stb_pkg::*;
(
  // CLK_CTL DOMAIN
  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // CLK DOMAIN
  input  logic        clk,
  input  logic        rst_n,              // hard reset alone
  input  logic        ctl_high,
  input  logic        resetting,
  input  logic        soft_abort,
  input  logic        seq_done,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        sts_input_saturated,
  input  logic        sts_update_saturated,
  input  logic        sts_framing_error,
  output logic        soft_request,       // one-cycle pulse
  output logic        seq_start,          // one-cycle pulse
  output logic [DEPTH_BITS-1:0]          cfg_depth,
  output logic [DEPTH_BITS-1:0]          cfg_tiles,
  output logic [11:0]                    cfg_stagger,
  output logic [FIELDS*EXP_BITS-1:0]     cfg_field_exp,
  output logic                           cfg_write,
  output logic [2:0]                     cfg_address,
  output logic [31:0]                    cfg_data
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h5354_4231;
  localparam int EVENTS = 7;

  // Word addresses (byte address / 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_BUILD = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_DEPTH = 10'h004;
  localparam logic [9:0] WORD_COUNT = 10'h005;
  localparam logic [9:0] WORD_STAGGER = 10'h006;
  localparam logic [9:0] WORD_FIELD_EXP = 10'h008;
  localparam logic [9:0] WORD_SUM_EXP = 10'h018;
  localparam logic [9:0] WORD_COEF_EXP = 10'h028;
  localparam logic [9:0] WORD_CYCLES = 10'h030;
  localparam logic [9:0] WORD_BEATS_IN = 10'h031;
  localparam logic [9:0] WORD_BEATS_OUT = 10'h032;

  // CONFIGURATION REGISTERS
  logic [DEPTH_BITS-1:0]          tile_depth;
  logic [DEPTH_BITS-1:0]          tile_count;
  logic [11:0]                    stagger;
  logic [FIELDS*EXP_BITS-1:0]     field_exp;
  logic [FIELDS*EXP_BITS-1:0]     sum_exp;
  logic [COEF_KINDS*EXP_BITS-1:0] coef_exp;

  // STATUS
  logic [EVENTS-1:0] sticky;              // STATUS[14:8]
  logic              seen_busy;
  logic              seen_resetting;
  logic              seen_start_ack;
  logic              seen_soft_ack;
  logic              start_toggle;
  logic              soft_toggle;
  logic              start_pending;
  logic              soft_pending;

  // Registers of the clk domain read here; they change only on the clk edges
  // at which clk_ctl falls.
  logic              status_busy;
  logic              status_resetting;
  logic              status_start_ack;
  logic              status_soft_ack;
  logic [EVENTS-1:0] status_events;
  logic [31:0]       counter_view;

  assign start_pending = start_toggle ^ seen_start_ack;
  assign soft_pending = soft_toggle ^ seen_soft_ack;

  // ADDRESS DECODE
  function automatic logic word_mapped(input logic [9:0] word);
    word_mapped = (word <= WORD_STAGGER)
                  || (word >= WORD_FIELD_EXP && word < WORD_FIELD_EXP + 10'(FIELDS))
                  || (word >= WORD_SUM_EXP && word < WORD_SUM_EXP + 10'(FIELDS))
                  || (word >= WORD_COEF_EXP && word < WORD_COEF_EXP + 10'(COEF_KINDS))
                  || (word >= WORD_CYCLES && word <= WORD_BEATS_OUT);
  endfunction

  function automatic logic word_read_only(input logic [9:0] word);
    word_read_only = (word == WORD_ID)
                     || (word == WORD_BUILD)
                     || (word >= WORD_CYCLES && word <= WORD_BEATS_OUT);
  endfunction

  // WRITE CHANNEL
  logic        aw_full;
  logic        w_full;
  logic        b_wait;
  logic [11:0] write_address;
  logic [14:0] write_data;                 // highest bit used is STATUS[14]
  logic [1:0]  write_strobe;

  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write_now;
  logic [9:0]  write_word;
  logic        write_ok;
  logic        write_request;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_wait_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign b_take = s_axil_bvalid & s_axil_bready;
  assign write_now = aw_full & w_full;
  assign write_word = write_address[11:2];
  assign write_ok = (write_address[1:0] == 2'b00) & word_mapped(write_word) & ~word_read_only(write_word);

  // START or SOFT_RESET: the response waits until the clk domain has taken
  // the request, so a read that follows it sees the new state.
  assign write_request = write_ok & (write_word == WORD_CONTROL) & write_strobe[0] & (write_data[0] | write_data[1]);

  assign aw_full_next = aw_take | (aw_full & ~write_now);
  assign w_full_next = w_take | (w_full & ~write_now);
  assign b_wait_next = (write_now & write_request) | (b_wait & (start_pending | soft_pending));
  assign bvalid_next = (write_now & ~write_request) | (b_wait & ~start_pending & ~soft_pending) | (s_axil_bvalid & ~b_take);

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_wait <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      b_wait <= b_wait_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= ~aw_full_next & ~b_wait_next & ~bvalid_next;
      s_axil_wready <= ~w_full_next & ~b_wait_next & ~bvalid_next;
      if (write_now) begin
        s_axil_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (aw_take) begin
      write_address <= s_axil_awaddr;
    end
    if (w_take) begin
      write_data <= s_axil_wdata[14:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  // REGISTER WRITES
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      tile_depth <= RESET_DEPTH;
      tile_count <= RESET_TILES;
      stagger <= RESET_STAGGER;
      field_exp <= '0;
      sum_exp <= '0;
      coef_exp <= '0;
    end else if (write_now && write_ok) begin
      if (write_word == WORD_DEPTH) begin
        if (write_strobe[0]) tile_depth[7:0] <= write_data[7:0];
        if (write_strobe[1]) tile_depth[9:8] <= write_data[9:8];
      end
      if (write_word == WORD_COUNT) begin
        if (write_strobe[0]) tile_count[7:0] <= write_data[7:0];
        if (write_strobe[1]) tile_count[9:8] <= write_data[9:8];
      end
      if (write_word == WORD_STAGGER) begin
        if (write_strobe[0]) stagger[7:0] <= write_data[7:0];
        if (write_strobe[1]) stagger[11:8] <= write_data[11:8];
      end
      for (int i = 0; i < FIELDS; i++) begin
        if (write_word == WORD_FIELD_EXP + 10'(i) && write_strobe[0]) begin
          field_exp[EXP_BITS*i +: EXP_BITS] <= write_data[7:0];
        end
        if (write_word == WORD_SUM_EXP + 10'(i) && write_strobe[0]) begin
          sum_exp[EXP_BITS*i +: EXP_BITS] <= write_data[7:0];
        end
      end
      for (int k = 0; k < COEF_KINDS; k++) begin
        if (write_word == WORD_COEF_EXP + 10'(k) && write_strobe[0]) begin
          coef_exp[EXP_BITS*k +: EXP_BITS] <= write_data[7:0];
        end
      end
    end
  end

  // CONTROL AND STATUS
  logic              write_control;
  logic              write_status;
  logic              start_written;
  logic              soft_written;
  logic [EVENTS-1:0] sticky_clear;
  logic [EVENTS-1:0] local_events;

  assign write_control = write_now & write_ok & (write_word == WORD_CONTROL) & write_strobe[0];
  assign write_status = write_now & write_ok & (write_word == WORD_STATUS) & write_strobe[1];
  assign start_written = write_control & write_data[0];
  assign soft_written = write_control & write_data[1];
  assign sticky_clear = write_status ? write_data[14:8] : '0;

  // START together with SOFT_RESET is refused here and never reaches the clk domain
  assign local_events = {4'b0000, start_written & soft_written, 2'b00};

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      start_toggle <= 1'b0;
      soft_toggle <= 1'b0;
      seen_busy <= 1'b0;
      seen_resetting <= 1'b0;
      seen_start_ack <= 1'b0;
      seen_soft_ack <= 1'b0;
      sticky <= '0;
    end else begin
      if (start_written && !soft_written) begin
        start_toggle <= ~start_toggle;
      end
      if (soft_written) begin
        soft_toggle <= ~soft_toggle;
      end
      seen_busy <= status_busy;
      seen_resetting <= status_resetting;
      seen_start_ack <= status_start_ack;
      seen_soft_ack <= status_soft_ack;
      sticky <= (sticky & ~sticky_clear) | status_events | local_events;
    end
  end

  // READ CHANNEL
  logic        ar_full;
  logic [11:0] read_address;
  logic        ar_take;
  logic        r_take;
  logic        read_now;
  logic [9:0]  read_word;
  logic        read_ok;
  logic [31:0] read_value;
  logic        ar_full_next;
  logic        rvalid_next;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign r_take = s_axil_rvalid & s_axil_rready;
  assign read_now = ar_full;
  assign read_word = read_address[11:2];
  assign read_ok = (read_address[1:0] == 2'b00) & word_mapped(read_word);
  assign ar_full_next = ar_take | (ar_full & ~read_now);
  assign rvalid_next = read_now | (s_axil_rvalid & ~r_take);

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_BUILD: read_value = 32'(DERIV_OPS);
      WORD_STATUS: read_value = {17'd0, sticky, 6'd0, seen_resetting | soft_pending, seen_busy | start_pending};
      WORD_DEPTH: read_value = 32'(tile_depth);
      WORD_COUNT: read_value = 32'(tile_count);
      WORD_STAGGER: read_value = 32'(stagger);
      WORD_CYCLES, WORD_BEATS_IN, WORD_BEATS_OUT: read_value = counter_view;
      default: begin
        for (int i = 0; i < FIELDS; i++) begin
          if (read_word == WORD_FIELD_EXP + 10'(i)) begin
            read_value = 32'(field_exp[EXP_BITS*i +: EXP_BITS]);
          end
          if (read_word == WORD_SUM_EXP + 10'(i)) begin
            read_value = 32'(sum_exp[EXP_BITS*i +: EXP_BITS]);
          end
        end
        for (int k = 0; k < COEF_KINDS; k++) begin
          if (read_word == WORD_COEF_EXP + 10'(k)) begin
            read_value = 32'(coef_exp[EXP_BITS*k +: EXP_BITS]);
          end
        end
      end
    endcase
    if (!read_ok) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ar_full <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      ar_full <= ar_full_next;
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= ~ar_full_next & ~rvalid_next;
      if (read_now) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      read_address <= '0;
    end else if (ar_take) begin
      read_address <= s_axil_araddr;
    end
  end

  // REQUESTS FROM CLK_CTL
  logic start_seen;
  logic soft_seen;
  logic start_pulse;
  logic soft_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      soft_seen <= 1'b0;
      start_pulse <= 1'b0;
      soft_pulse <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      soft_seen <= soft_toggle;
      start_pulse <= start_toggle ^ start_seen;
      soft_pulse <= soft_toggle ^ soft_seen;
    end
  end

  assign soft_request = soft_pulse;

  // START DECISION
  logic busy;
  logic start_blocked;
  logic config_valid;
  logic start_accept;
  logic start_ack;
  logic soft_ack;

  assign start_blocked = busy | resetting | soft_pulse;
  assign config_valid = (tile_depth >= 10'd4) & (tile_count != 10'd0);
  assign start_accept = start_pulse & ~start_blocked & config_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      seq_start <= 1'b0;
      start_ack <= 1'b0;
      soft_ack <= 1'b0;
    end else begin
      if (start_accept) begin
        busy <= 1'b1;
      end else if (seq_done || soft_abort) begin
        busy <= 1'b0;
      end
      seq_start <= cfg_write & (cfg_address == 3'd7) & ~soft_pulse;
      if (start_pulse) begin
        start_ack <= ~start_ack;
      end
      if (soft_pulse) begin
        soft_ack <= ~soft_ack;
      end
    end
  end

  // RUN CONFIGURATION
  // The sum and coefficient exponents reach the banks only by the
  // configuration writes below.
  logic [FIELDS*EXP_BITS-1:0]     cfg_sum_exp;
  logic [COEF_KINDS*EXP_BITS-1:0] cfg_coef_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_depth <= RESET_DEPTH;
      cfg_tiles <= RESET_TILES;
      cfg_stagger <= RESET_STAGGER;
      cfg_field_exp <= '0;
      cfg_sum_exp <= '0;
      cfg_coef_exp <= '0;
    end else if (start_accept) begin
      cfg_depth <= tile_depth;
      cfg_tiles <= tile_count;
      cfg_stagger <= stagger;
      cfg_field_exp <= field_exp;
      cfg_sum_exp <= sum_exp;
      cfg_coef_exp <= coef_exp;
    end
  end

  // BANK CONFIGURATION WRITES
  // The eight words of the run configuration go to every bank on eight
  // consecutive cycles, and seq_start follows the last one. A soft reset
  // request stops the sequence, so the run never starts and ends as aborted.
  logic        writing;
  logic [2:0]  word_index;
  logic [31:0] word;

  always_comb begin
    case (word_index)
      3'd0: word = {cfg_stagger, cfg_tiles, cfg_depth};
      3'd1: word = cfg_field_exp[31:0];
      3'd2: word = cfg_field_exp[63:32];
      3'd3: word = 32'(cfg_field_exp[71:64]);
      3'd4: word = cfg_sum_exp[31:0];
      3'd5: word = cfg_sum_exp[63:32];
      3'd6: word = 32'(cfg_sum_exp[71:64]);
      default: word = 32'(cfg_coef_exp);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      word_index <= '0;
      cfg_write <= 1'b0;
    end else begin
      if (start_accept) begin
        writing <= 1'b1;
      end else if (soft_pulse || word_index == 3'd7) begin
        writing <= 1'b0;
      end
      if (start_accept || soft_pulse) begin
        word_index <= '0;
      end else if (writing) begin
        word_index <= word_index + 3'd1;
      end
      cfg_write <= writing & ~soft_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      cfg_address <= word_index;
      cfg_data <= word;
    end
  end

  // EVENTS
  // Partition flags are levels held until their reset, so each one sets its
  // status bit on its rising edge.
  logic [2:0]        flags;
  logic [2:0]        flags_before;
  logic [EVENTS-1:0] events_now;
  logic [EVENTS-1:0] events_held;

  assign flags = {sts_framing_error, sts_update_saturated, sts_input_saturated};

  assign events_now = {
    flags & ~flags_before,
    start_pulse & ~start_blocked & ~config_valid,
    start_pulse & start_blocked,
    soft_abort & busy,
    seq_done & busy
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_before <= '0;
      events_held <= '0;
    end else begin
      flags_before <= flags;
      events_held <= (ctl_high ? '0 : events_held) | events_now;
    end
  end

  // STATUS HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_resetting <= 1'b0;
      status_start_ack <= 1'b0;
      status_soft_ack <= 1'b0;
      status_events <= '0;
    end else if (ctl_high) begin
      status_busy <= busy;
      status_resetting <= resetting;
      status_start_ack <= start_ack;
      status_soft_ack <= soft_ack;
      status_events <= events_held;
    end
  end

  // COUNTERS
  // CYCLES stops at all ones by the carry of its incrementer. The beat
  // counters need no limit, because a run moves fewer than 2^30 beats.
  logic        counting;
  logic [31:0] cycles;
  logic [31:0] cycles_next;
  logic        cycles_carry;
  logic [31:0] beats_in;
  logic [31:0] beats_out;
  logic        beat_in;
  logic        beat_out;

  assign {cycles_carry, cycles_next} = {1'b0, cycles} + 33'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycles <= '0;
      beats_in <= '0;
      beats_out <= '0;
      beat_in <= 1'b0;
      beat_out <= 1'b0;
    end else begin
      beat_in <= s_axis_tvalid & s_axis_tready;
      beat_out <= m_axis_tvalid & m_axis_tready;
      if (start_accept) begin
        counting <= 1'b1;
        cycles <= '0;
        beats_in <= '0;
        beats_out <= '0;
      end else begin
        if (counting && !cycles_carry) begin
          cycles <= cycles_next;
        end
        if (beat_in) begin
          beats_in <= beats_in + 32'd1;
        end
        if (beat_out) begin
          beats_out <= beats_out + 32'd1;
        end
      end
    end
  end

  // COUNTER READ
  // The counter named by the pending read is sampled on the clk edge between
  // the address capture and the data capture of the read channel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_view <= '0;
    end else if (ctl_high) begin
      case (read_address[3:2])
        2'd0: counter_view <= cycles;
        2'd1: counter_view <= beats_in;
        default: counter_view <= beats_out;
      endcase
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk) if (!rst_n) checked <= 1'b1;

  start_after_writes : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !seq_start || (!writing && !cfg_write && $past(cfg_write) && ($past(cfg_address) == 3'd7))
  );

  write_order : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !cfg_write || ($past(cfg_write)
                   ? (($past(cfg_address) != 3'd7) && (cfg_address == $past(cfg_address) + 3'd1))
                   : (cfg_address == 3'd0))
  );

  write_count : assert property (
    @(posedge clk) disable iff (!rst_n || !checked)
    !($past(cfg_write) && ($past(cfg_address) != 3'd7) && !$past(soft_pulse)) || cfg_write
  );
`endif

endmodule
