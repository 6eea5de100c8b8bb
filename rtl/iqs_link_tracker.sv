// ----------------------------------------------------------------------------
// iqs_link_tracker.sv : return symbols, credit, timeout and restart
// ----------------------------------------------------------------------------
module iqs_link_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // PHY receive port (symbol bits 11:8 are unused)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] phy_rx_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        phy_rx_valid,

  // Configuration and framer
  input  logic [15:0] timeout,
  input  logic        frame_close,

  // Replay ring
  output logic        symbol_ack,
  output logic        symbol_nak,
  output logic [7:0]  symbol_seq,
  output logic        timeout_rewind,
  input  logic        ack_freed,
  input  logic        nak_taken,
  input  logic [5:0]  frames_outstanding,

  // Transmitter
  output logic        restart_send,
  output logic        restart_epoch,

  // Status
  output logic        restarting,
  output logic [7:0]  credit_count,
  output logic [15:0] nak_count,
  output logic [15:0] timeout_count
);

  // ==========================================================================
  // Pin register and decode
  // ==========================================================================

  localparam logic [2:0] KIND_CREDIT = 3'b110;
  localparam logic [2:0] KIND_RSTACK = 3'b111;

  logic        rx_valid;
  logic [2:0]  rx_kind;
  logic        rx_epoch;
  logic [7:0]  rx_value;
  logic        symbol_credit;
  logic        symbol_rstack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_kind  <= phy_rx_symbol[15:13];
    rx_epoch <= phy_rx_symbol[12];
    rx_value <= phy_rx_symbol[7:0];
  end

  // ACK, NAK and CREDIT are ignored until the restart is answered
  assign symbol_ack    = rx_valid && !restarting && rx_kind[2:1] == 2'b01;
  assign symbol_nak    = rx_valid && !restarting && rx_kind[2:1] == 2'b10;
  assign symbol_credit = rx_valid && !restarting && rx_kind == KIND_CREDIT;
  assign symbol_seq    = rx_value;

  // RSTACK counts only with the epoch of the current restart
  assign symbol_rstack = rx_valid && restarting && rx_kind == KIND_RSTACK
                      && rx_epoch == restart_epoch;

  // ==========================================================================
  // Restart state and epoch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarting <= 1'b1;
    end else if (symbol_rstack) begin
      restarting <= 1'b0;
    end
  end

  // The epoch has no reset on purpose. It toggles once when a link reset
  // begins outside a restart, so an RSTACK still on its way from an earlier
  // restart can never end the new one. A reset during a restart keeps it.
  always_ff @(posedge clk) begin
    if (!rst_n && !restarting) begin
      restart_epoch <= !restart_epoch;
    end
  end

  // ==========================================================================
  // Credit
  // ==========================================================================

  logic [7:0]  credit_add;
  logic        credit_load;
  logic [7:0]  credit_value;
  logic [9:0]  credit_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_add  <= '0;
      credit_load <= 1'b0;
    end else begin
      credit_add  <= symbol_credit ? rx_value : 8'd0;
      credit_load <= symbol_rstack;
    end
  end

  always_ff @(posedge clk) begin
    credit_value <= rx_value;
  end

  // Saturates at 255, one credit spent on every closed frame
  assign credit_sum = {2'b00, credit_count} + {2'b00, credit_add} - {9'd0, frame_close};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else if (credit_load) begin
      credit_count <= credit_value;
    end else if (credit_sum[9]) begin
      credit_count <= '0;
    end else if (credit_sum[8]) begin
      credit_count <= 8'hFF;
    end else begin
      credit_count <= credit_sum[7:0];
    end
  end

  // ==========================================================================
  // Timer
  // ==========================================================================

  // One down-counter serves both uses. While restarting it paces the
  // restart frames, the first one right after reset. Otherwise it runs while
  // frames are outstanding and is reloaded by every acknowledge that frees
  // one.
  logic [15:0] timer;
  logic        timer_expired;
  logic        timer_reload;

  assign timer_expired = timer == 16'd1;
  assign timer_reload  = frames_outstanding == 6'd0 || ack_freed || nak_taken || timeout_rewind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer          <= 16'd1;
      restart_send   <= 1'b0;
      timeout_rewind <= 1'b0;
    end else if (restarting) begin
      restart_send   <= timer_expired;
      timeout_rewind <= 1'b0;
      timer          <= timer_expired ? timeout : timer - 16'd1;
    end else begin
      restart_send   <= 1'b0;
      timeout_rewind <= !timer_reload && timer_expired;
      timer          <= (timer_reload || timer_expired) ? timeout : timer - 16'd1;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_count     <= '0;
      timeout_count <= '0;
    end else begin
      if (nak_taken) begin
        nak_count <= nak_count + 16'd1;
      end
      if (timeout_rewind) begin
        timeout_count <= timeout_count + 16'd1;
      end
    end
  end

endmodule
