// ----------------------------------------------------------------------------
// iqs_transmitter.sv : ring words to PHY beats
// ----------------------------------------------------------------------------
module iqs_transmitter (
  input  logic        clk,
  input  logic        rst_n,

  // Words from the ring reader
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [1:0]  word_last_beat,
  output logic        word_taken,

  // Link control
  input  logic        rewind,
  input  logic        restart_send,
  input  logic        restart_epoch,
  input  logic        restarting,

  // PHY transmit port
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_sop,
  output logic        phy_tx_eop,
  output logic        phy_tx_abort,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready
);

  // ==========================================================================
  // Restart frame
  // ==========================================================================

  // The epoch is carried in bit 0 of the header. CRC-32 over the bytes
  // 00 80 00 00 and 01 80 00 00.
  localparam logic [15:0] RESTART_HEADER = 16'h8000;
  localparam logic [31:0] RESTART_CRC_0  = 32'hC071_C49C;
  localparam logic [31:0] RESTART_CRC_1  = 32'h78CD_A3F9;

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  // Four words cover the read latency of the ring, whose reader issues a
  // read only while fewer than four words are buffered or on their way.
  localparam int DEPTH = 4;

  logic [63:0] buffer_data      [DEPTH];
  logic [1:0]  buffer_last_beat [DEPTH];
  logic [DEPTH-1:0] buffer_first;
  logic [DEPTH-1:0] buffer_last;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  buffer_count;

  logic        pop;
  logic        push;

  assign push = word_valid && !rewind;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_index]      <= word_data;
      buffer_first[write_index]     <= word_first;
      buffer_last[write_index]      <= word_last;
      buffer_last_beat[write_index] <= word_last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      write_index  <= '0;
      read_index   <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  logic [1:0]  beat_index;
  logic        data_in_frame;
  logic        restart_pending;
  logic        restart_active;
  logic [1:0]  restart_beat;

  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_last_beat;
  logic        head_end;
  logic [15:0] head_beat;

  logic        use_restart;
  logic [15:0] restart_data;

  logic        select_valid;
  logic [15:0] select_data;
  logic        select_sop;
  logic        select_eop;
  logic        select_ready;
  logic        accept;

  assign head_data      = buffer_data[read_index];
  assign head_first     = buffer_first[read_index];
  assign head_last      = buffer_last[read_index];
  assign head_last_beat = buffer_last_beat[read_index];
  assign head_end       = head_last ? (beat_index == head_last_beat) : (beat_index == 2'd3);

  always_comb begin
    case (beat_index)
      2'd0:    head_beat = head_data[15:0];
      2'd1:    head_beat = head_data[31:16];
      2'd2:    head_beat = head_data[47:32];
      default: head_beat = head_data[63:48];
    endcase
  end

  logic [31:0] restart_crc;

  assign restart_crc = restart_epoch ? RESTART_CRC_1 : RESTART_CRC_0;

  always_comb begin
    case (restart_beat)
      2'd0:    restart_data = RESTART_HEADER | {15'd0, restart_epoch};
      2'd1:    restart_data = 16'h0000;
      2'd2:    restart_data = restart_crc[15:0];
      default: restart_data = restart_crc[31:16];
    endcase
  end

  // A restart frame is only placed between data frames. One still pending
  // when an RSTACK ends the restart is dropped, since the modem has answered.
  assign use_restart  = restart_active || (restart_pending && restarting && !data_in_frame);

  assign select_valid = use_restart || (buffer_count != 3'd0);
  assign select_data  = use_restart ? restart_data : head_beat;
  assign select_sop   = use_restart ? (restart_beat == 2'd0) : (head_first && beat_index == 2'd0);
  assign select_eop   = use_restart ? (restart_beat == 2'd3) : (head_last && head_end);
  assign accept       = select_valid && select_ready && !rewind;

  assign pop        = accept && !use_restart && head_end;
  assign word_taken = pop;

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      beat_index    <= '0;
      data_in_frame <= 1'b0;
    end else if (accept && !use_restart) begin
      beat_index <= head_end ? 2'd0 : beat_index + 2'd1;
      if (select_sop) begin
        data_in_frame <= 1'b1;
      end
      if (select_eop) begin
        data_in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      restart_active  <= 1'b0;
      restart_beat    <= '0;
    end else begin
      if (!restarting) begin
        restart_pending <= 1'b0;
      end else if (restart_send) begin
        restart_pending <= 1'b1;
      end else if (accept && use_restart && select_sop) begin
        restart_pending <= 1'b0;
      end

      if (rewind) begin
        restart_active <= 1'b0;
        restart_beat   <= '0;
      end else if (accept && use_restart) begin
        restart_active <= !select_eop;
        restart_beat   <= restart_beat + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Skid buffer and output register
  // ==========================================================================

  // phy_tx_ready only steers the output register and the skid valid flag.
  // Everything upstream stalls on the registered skid state instead.
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_sop;
  logic        skid_eop;
  logic        abort_pending;
  logic        frame_in_flight;
  logic        load;

  assign select_ready = !skid_valid && !abort_pending;
  assign load         = !phy_tx_valid || phy_tx_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= select_data;
      skid_sop  <= select_sop;
      skid_eop  <= select_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (rewind) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !load;
    end else begin
      skid_valid <= accept && !load;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_valid    <= 1'b0;
      phy_tx_data     <= '0;
      phy_tx_sop      <= 1'b0;
      phy_tx_eop      <= 1'b0;
      phy_tx_abort    <= 1'b0;
      abort_pending   <= 1'b0;
      frame_in_flight <= 1'b0;
    end else if (load) begin
      if (abort_pending || (rewind && frame_in_flight)) begin
        phy_tx_valid    <= 1'b1;
        phy_tx_data     <= '0;
        phy_tx_sop      <= 1'b0;
        phy_tx_eop      <= 1'b0;
        phy_tx_abort    <= 1'b1;
        abort_pending   <= 1'b0;
        frame_in_flight <= 1'b0;
      end else if (rewind) begin
        phy_tx_valid <= 1'b0;
        phy_tx_sop   <= 1'b0;
        phy_tx_eop   <= 1'b0;
        phy_tx_abort <= 1'b0;
      end else if (skid_valid) begin
        phy_tx_valid    <= 1'b1;
        phy_tx_data     <= skid_data;
        phy_tx_sop      <= skid_sop;
        phy_tx_eop      <= skid_eop;
        phy_tx_abort    <= 1'b0;
        frame_in_flight <= !skid_eop;
      end else begin
        phy_tx_valid <= accept;
        phy_tx_data  <= select_data;
        phy_tx_sop   <= accept && select_sop;
        phy_tx_eop   <= accept && select_eop;
        phy_tx_abort <= 1'b0;
        if (accept) begin
          frame_in_flight <= !select_eop;
        end
      end
    end else if (rewind && frame_in_flight) begin
      abort_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Never more words than the buffer holds
  always_ff @(posedge clk) begin
    if (rst_n && push && !pop) begin
      assert (buffer_count != 3'(DEPTH));
    end
  end

endmodule
