// Reset release for both clock domains and the soft-reset sequence of the partitions.
module stb_reset (
  input  logic clk,
  input  logic clk_ctl,
  input  logic rst_n,          // raw pin, asserted asynchronously
  input  logic ctl_high,
  input  logic soft_request,   // one-cycle pulse
  input  logic sts_quiet,
  output logic clk_rst_n,      // clk domain, hard reset alone
  output logic ctl_rst_n,      // clk_ctl domain
  output logic part_rst_n,     // partitions, hard or soft reset
  output logic seq_quiesce,
  output logic resetting,
  output logic soft_abort      // one-cycle pulse as the partitions enter reset
);

  localparam int QUIESCE_CYCLES = 4;
  localparam int HOLD_CYCLES = 16;

  // CLK DOMAIN RELEASE
  // The raw pin gates every reset, so assertion needs no clock edge, and
  // release waits for the synchronizer.
  logic clk_released;

  stb_sync u_clk_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_released)
  );

  assign clk_rst_n = rst_n & clk_released;

  // CLK_CTL DOMAIN RELEASE
  // The handover register changes only on clk edges where clk_ctl falls, so
  // the clk_ctl stage samples it half a control cycle after it settles.
  logic ctl_handover;
  logic ctl_released;

  always_ff @(posedge clk) begin
    if (ctl_high) begin
      ctl_handover <= clk_rst_n;
    end
  end

  stb_sync u_ctl_sync (
    .clk (clk_ctl),
    .d   (ctl_handover),
    .q   (ctl_released)
  );

  assign ctl_rst_n = rst_n & ctl_released;

  // SOFT RESET SEQUENCE
  typedef enum logic [1:0] {
    SOFT_IDLE,
    SOFT_QUIESCE,
    SOFT_HOLD
  } soft_state_t;

  soft_state_t soft_state;
  logic [3:0] soft_count;
  logic partitions_run;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      soft_state <= SOFT_IDLE;
      soft_count <= '0;
      partitions_run <= 1'b1;
      seq_quiesce <= 1'b0;
      resetting <= 1'b0;
      soft_abort <= 1'b0;
    end else begin
      soft_abort <= 1'b0;
      case (soft_state)
        SOFT_IDLE: begin
          if (soft_request) begin
            soft_state <= SOFT_QUIESCE;
            soft_count <= '0;
            seq_quiesce <= 1'b1;
            resetting <= 1'b1;
          end
        end

        // sts_quiet is trusted only once seq_quiesce has had time to reach
        // the output register of the stream unit and come back.
        SOFT_QUIESCE: begin
          if (soft_count != 4'(QUIESCE_CYCLES - 1)) begin
            soft_count <= soft_count + 4'd1;
          end else if (sts_quiet) begin
            soft_state <= SOFT_HOLD;
            soft_count <= '0;
            partitions_run <= 1'b0;
            soft_abort <= 1'b1;
          end
        end

        SOFT_HOLD: begin
          soft_count <= soft_count + 4'd1;
          if (soft_count == 4'(HOLD_CYCLES - 1)) begin
            soft_state <= SOFT_IDLE;
            partitions_run <= 1'b1;
            seq_quiesce <= 1'b0;
            resetting <= 1'b0;
          end
        end

        default: begin
          soft_state <= SOFT_IDLE;
        end
      endcase
    end
  end

  // PARTITION RESET
  assign part_rst_n = clk_rst_n & partitions_run;

endmodule
