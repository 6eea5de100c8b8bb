// ----------------------------------------------------------------------------
// miter_tops.sv : the hierarchies compared for each mutant
// ----------------------------------------------------------------------------

// ============================================================================
// Power-up
// ============================================================================
// Holds the reset pins of a miter top low for the first four edges of its
// clock, as the power-up rule of 40 ns does for pclk, so that both copies
// start from reset. The pins then pass the block's own reset synchronizer,
// which keeps every later domain reset for two edges at least.
module power_up (
  input  logic clk,
  output logic started
);

  logic [2:0] edges;

  initial edges = '0;

  always_ff @(posedge clk) begin
    if (!started) begin
      edges <= edges + 3'd1;
    end
  end

  assign started = edges == 3'd4;

endmodule

// ============================================================================
// Replay ring, word fields seen only with word_valid
// ============================================================================
module ring_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_write_valid,
  input  logic [63:0] ring_write_data,
  input  logic        frame_close,
  input  logic [6:0]  frame_length_beats,
  input  logic [7:0]  frame_seq,
  input  logic        frame_abort,
  output logic        may_start,
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,
  output logic        rewind,
  output logic        word_valid,
  output logic [68:0] word_seen,
  input  logic        word_taken,
  input  logic        test_enable
);

  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_last_beat;
  logic        started;
  logic        rst_n;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_replay_ring u_ring (.*);

  // The transmitter pushes these only with word_valid
  assign word_seen = word_valid ? {word_first, word_last, word_last_beat, word_data, 1'b1} : '0;

endmodule

// ============================================================================
// Replay ring and transmitter, every output in every cycle
// ============================================================================
// Everything between the ring and the phy_tx_* ports, as the link domain
// wires it. The ring outputs that leave for the framer and the link tracker
// are compared with the transmitter's, so no output is masked.
module ring_transmitter_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_write_valid,
  input  logic [63:0] ring_write_data,
  input  logic        frame_close,
  input  logic [6:0]  frame_length_beats,
  input  logic [7:0]  frame_seq,
  input  logic        frame_abort,
  output logic        may_start,
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,
  output logic        rewind,
  input  logic        restart_send,
  input  logic        restart_epoch,
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_sop,
  output logic        phy_tx_eop,
  output logic        phy_tx_abort,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  input  logic        test_enable
);

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_last_beat;
  logic        word_taken;
  logic        started;
  logic        rst_n;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_replay_ring u_ring (.*);

  iqs_transmitter u_tx (.*);

endmodule

// ============================================================================
// Register bridges with the parameters of the block
// ============================================================================
module dfe_bridge_top (
  input  logic        source_clk,
  input  logic        source_reset_n,
  input  logic        command_valid,
  input  logic        command_config,
  input  logic        command_write,
  input  logic [9:0]  command_address,
  input  logic [31:0] command_write_data,
  input  logic [83:0] config_snapshot,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_read_data,
  output logic        destination_ready,
  output logic [3:0]  destination_status,
  input  logic        destination_clk,
  input  logic        destination_reset_n,
  output logic        domain_running,
  output logic [83:0] configuration,
  output logic        register_write,
  output logic [9:0]  address_seen,
  output logic [31:0] write_data_seen,
  input  logic [31:0] read_word,
  input  logic [3:0]  status
);

  logic [31:0] register_write_data;
  logic [9:0]  register_address;
  logic [31:0] register_read_data;

  logic source_started;
  logic destination_started;
  logic source_rst_n;
  logic destination_rst_n;

  power_up u_source_power_up (.clk (source_clk), .started (source_started));
  power_up u_destination_power_up (.clk (destination_clk), .started (destination_started));
  iqs_reset_sync u_source_reset (
    .clk         (source_clk),
    .rst_async_n (source_reset_n & source_started & destination_started),
    .test_mode   (1'b0),
    .rst_sync_n  (source_rst_n)
  );

  iqs_reset_sync u_destination_reset (
    .clk         (destination_clk),
    .rst_async_n (destination_reset_n & source_started & destination_started),
    .test_mode   (1'b0),
    .rst_sync_n  (destination_rst_n)
  );

  iqs_reg_bridge #(
    .CONFIG_WIDTH (84),
    .CONFIG_RESET ({{4{16'h1000}}, 16'h8888, 4'h0}),
    .STATUS_WIDTH (4)
  ) u_dfe_bridge (.*);

  // Address and write data reach the block as in register_top
  assign register_read_data = read_word ^ {22'd0, register_address};
  assign address_seen       = register_write ? register_address : '0;
  assign write_data_seen    = register_write ? register_write_data : '0;

endmodule

module link_bridge_top (
  input  logic        source_clk,
  input  logic        source_reset_n,
  input  logic        command_valid,
  input  logic        command_config,
  input  logic        command_write,
  input  logic [9:0]  command_address,
  input  logic [31:0] command_write_data,
  input  logic [35:0] config_snapshot,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_read_data,
  output logic        destination_ready,
  output logic [4:0]  destination_status,
  input  logic        destination_clk,
  input  logic        destination_reset_n,
  output logic        domain_running,
  output logic [35:0] configuration,
  input  logic [31:0] read_word,
  input  logic [4:0]  status
);

  // The block leaves the link side's register write unconnected
  logic        register_write;
  logic [31:0] register_write_data;
  logic [9:0]  register_address;
  logic [31:0] register_read_data;

  logic source_started;
  logic destination_started;
  logic source_rst_n;
  logic destination_rst_n;

  power_up u_source_power_up (.clk (source_clk), .started (source_started));
  power_up u_destination_power_up (.clk (destination_clk), .started (destination_started));
  iqs_reset_sync u_source_reset (
    .clk         (source_clk),
    .rst_async_n (source_reset_n & source_started & destination_started),
    .test_mode   (1'b0),
    .rst_sync_n  (source_rst_n)
  );

  iqs_reset_sync u_destination_reset (
    .clk         (destination_clk),
    .rst_async_n (destination_reset_n & source_started & destination_started),
    .test_mode   (1'b0),
    .rst_sync_n  (destination_rst_n)
  );

  // The address reaches the block through the read data, as in register_top
  assign register_read_data = read_word ^ {22'd0, register_address};

  iqs_reg_bridge #(
    .CONFIG_WIDTH (36),
    .CONFIG_RESET ({16'd4096, 16'h8888, 4'h0}),
    .STATUS_WIDTH (5)
  ) u_link_bridge (.*);

endmodule

// ============================================================================
// Coefficient table, outputs sampled at the rising edge as its readers do
// ============================================================================
// Functional mode only, with scan_en low.
module coef_top (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_enable,
  input  logic [3:0]   write_phase,
  input  logic [2:0]   write_tap,
  input  logic [11:0]  write_data,
  input  logic [3:0]   read_phase,
  input  logic [2:0]   read_tap,
  input  logic [3:0]   phase0,
  input  logic [3:0]   phase1,
  input  logic [3:0]   phase2,
  input  logic [3:0]   phase3,
  output logic [251:0] sampled
);

  // Inputs come from flops of the same clock, so they change at its edge.
  // The reset comes from the dfe reset synchronizer, as in the block.
  logic         rst_n;
  logic         write_enable_q;
  logic [3:0]   write_phase_q;
  logic [2:0]   write_tap_q;
  logic [11:0]  write_data_q;
  logic [3:0]   read_phase_q;
  logic [2:0]   read_tap_q;
  logic [3:0]   phase_q [4];
  logic [11:0]  read_data;
  logic [59:0]  row [4];
  logic         started;

  power_up u_power_up (.clk (clk), .started (started));

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  always_ff @(posedge clk) begin
    write_enable_q <= write_enable;
    write_phase_q  <= write_phase;
    write_tap_q    <= write_tap;
    write_data_q   <= write_data;
    read_phase_q   <= read_phase;
    read_tap_q     <= read_tap;
    phase_q        <= '{phase0, phase1, phase2, phase3};
  end

  iqs_coef_table #(
    .TAPS (5)
  ) u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .write_enable (write_enable_q),
    .write_phase  (write_phase_q),
    .write_tap    (write_tap_q),
    .write_data   (write_data_q),
    .read_phase   (read_phase_q),
    .read_tap     (read_tap_q),
    .read_data    (read_data),
    .phase0       (phase_q[0]),
    .phase1       (phase_q[1]),
    .phase2       (phase_q[2]),
    .phase3       (phase_q[3]),
    .row0         (row[0]),
    .row1         (row[1]),
    .row2         (row[2]),
    .row3         (row[3])
  );

  always_ff @(posedge clk) begin
    sampled <= {read_data, row[3], row[2], row[1], row[0]};
  end

endmodule

// ============================================================================
// Reset synchronizer, output sampled by a synchronous reset
// ============================================================================
module reset_top (
  input  logic clk,
  input  logic reset_n,
  output logic sampled
);

  logic rst_sync_n;
  logic started;

  power_up u_power_up (.clk (clk), .started (started));

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    sampled <= rst_sync_n;
  end

endmodule

// ============================================================================
// Gear mux with its reset synchronizer, as in the clock unit
// ============================================================================
// Functional mode only, with scan_en and test_mode low.
module gear_top (
  input  logic lclk_hs,
  input  logic lclk_ls,
  input  logic presetn,
  input  logic low_gear,
  output logic gear_clk,
  output logic low_gear_active
);

  logic gear_rst_n;
  logic hs_started;
  logic ls_started;

  power_up u_hs_power_up (.clk (lclk_hs), .started (hs_started));
  power_up u_ls_power_up (.clk (lclk_ls), .started (ls_started));

  iqs_reset_sync u_gear_reset (
    .clk         (lclk_hs),
    .rst_async_n (presetn & hs_started & ls_started),
    .test_mode   (1'b0),
    .rst_sync_n  (gear_rst_n)
  );

  iqs_gear_mux u_gear (
    .lclk_hs         (lclk_hs),
    .lclk_ls         (lclk_ls),
    .rst_n           (gear_rst_n),
    .test_enable     (1'b0),
    .low_gear        (low_gear),
    .gear_clk        (gear_clk),
    .low_gear_active (low_gear_active)
  );

endmodule

// ============================================================================
// Framer from reset, ring fields seen only when the ring reads them
// ============================================================================
module framer_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  enables,
  input  logic [15:0] blocks_config,
  input  logic [6:0]  packets_waiting_0,
  input  logic [6:0]  packets_waiting_1,
  input  logic [6:0]  packets_waiting_2,
  input  logic [6:0]  packets_waiting_3,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  input  logic [63:0] read_data_2,
  input  logic [63:0] read_data_3,
  input  logic        read_flush_0,
  input  logic        read_flush_1,
  input  logic        read_flush_2,
  input  logic        read_flush_3,
  output logic        read_enable_0,
  output logic        read_enable_1,
  output logic        read_enable_2,
  output logic        read_enable_3,
  output logic        packet_taken_0,
  output logic        packet_taken_1,
  output logic        packet_taken_2,
  output logic        packet_taken_3,
  input  logic        may_start,
  output logic        ring_write_valid,
  output logic [63:0] write_data_seen,
  output logic        frame_close,
  output logic [6:0]  length_seen,
  output logic        frame_abort,
  output logic [3:0]  link_idle,
  output logic [31:0] frames_closed
);

  // The sequence number feeds only a check in the ring, and the block
  // leaves the framer's applied B unconnected
  logic [63:0] ring_write_data;
  logic [6:0]  frame_length_beats;
  logic [7:0]  frame_seq;
  logic [15:0] blocks_applied;

  logic rst_n;
  logic started;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_framer u_framer (.*);

  assign write_data_seen = ring_write_valid ? ring_write_data : '0;
  assign length_seen     = frame_close ? frame_length_beats : '0;

endmodule

// ============================================================================
// Packer from reset, words seen only with word_valid
// ============================================================================
module packer_top (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         active,
  input  logic [3:0]   blocks_config,
  input  logic         block_valid,
  input  logic [147:0] block_data,
  input  logic [7:0]   fifo_free_words,
  input  logic         fifo_flush,
  input  logic         fifo_empty,
  output logic         word_valid,
  output logic [63:0]  word_seen,
  output logic         packet_close,
  output logic         packet_discard,
  output logic [15:0]  drop_count,
  output logic [3:0]   blocks_applied,
  output logic         idle
);

  logic [63:0] word_data;
  logic        rst_n;
  logic        started;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_packer u_packer (.*);

  // The carrier FIFO writes the word only with word_valid
  assign word_seen = word_valid ? word_data : '0;

endmodule

// ============================================================================
// Packer as the dfe domain uses it, through its idle status
// ============================================================================
// The applied B leaves the packer only in the idle bit of STATUS. Enable and
// B come from the dfe configuration, which changes only when the bridge
// takes a command, and two takes are at least two cycles apart.
module packer_status_top (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         take_request,
  input  logic         enable_in,
  input  logic [3:0]   blocks_in,
  input  logic         block_valid,
  input  logic [147:0] block_data,
  input  logic [7:0]   fifo_free_words,
  input  logic         fifo_flush,
  input  logic         fifo_empty,
  output logic         word_valid,
  output logic [63:0]  word_seen,
  output logic         packet_close,
  output logic         packet_discard,
  output logic [15:0]  drop_count,
  output logic         status
);

  logic [63:0] word_data;
  logic [3:0]  blocks_applied;
  logic [3:0]  blocks_config;
  logic        idle;
  logic        enabled;
  logic        running;
  logic        active;
  logic        take;
  logic        taken;
  logic        rst_n;
  logic        started;

  power_up u_power_up (.clk (clk), .started (started));

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  // Configuration takes
  assign take = take_request && !taken;

  always_ff @(posedge clk) begin
    taken <= take;
    if (take) begin
      enabled       <= enable_in;
      blocks_config <= blocks_in;
    end
  end

  // Low for the first cycle after a reset, as the bridge's domain_running
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  assign active = enabled && running;

  iqs_packer u_packer (.*);

  assign word_seen = word_valid ? word_data : '0;
  assign status    = idle && blocks_applied == blocks_config;

endmodule

// ============================================================================
// CRC from reset
// ============================================================================
module crc_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_lead_beats,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_crc
);

  logic rst_n;
  logic started;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_crc32 u_crc (.*);

endmodule

// ============================================================================
// Framer and replay ring together, as the link domain wires them
// ============================================================================
module link_write_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  enables,
  input  logic [15:0] blocks_config,
  input  logic [6:0]  packets_waiting_0,
  input  logic [6:0]  packets_waiting_1,
  input  logic [6:0]  packets_waiting_2,
  input  logic [6:0]  packets_waiting_3,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  input  logic [63:0] read_data_2,
  input  logic [63:0] read_data_3,
  input  logic        read_flush_0,
  input  logic        read_flush_1,
  input  logic        read_flush_2,
  input  logic        read_flush_3,
  output logic        read_enable_0,
  output logic        read_enable_1,
  output logic        read_enable_2,
  output logic        read_enable_3,
  output logic        packet_taken_0,
  output logic        packet_taken_1,
  output logic        packet_taken_2,
  output logic        packet_taken_3,
  output logic [3:0]  link_idle,
  output logic [31:0] frames_closed,
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,
  output logic        rewind,
  output logic        word_valid,
  output logic [68:0] word_seen,
  input  logic        word_taken,
  input  logic        test_enable
);

  logic        may_start;
  logic        ring_write_valid;
  logic [63:0] ring_write_data;
  logic        frame_close;
  logic [6:0]  frame_length_beats;
  logic [7:0]  frame_seq;
  logic        frame_abort;
  logic [15:0] blocks_applied;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_last_beat;
  logic        rst_n;
  logic        started;

  power_up u_power_up (.clk (clk), .started (started));

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_framer u_framer (.*);

  iqs_replay_ring u_ring (.*);

  // The transmitter pushes these only with word_valid
  assign word_seen = word_valid ? {word_first, word_last, word_last_beat, word_data, 1'b1} : '0;

endmodule

// ============================================================================
// APB registers and both bridges, as the block wires them
// ============================================================================
// The two bridges are copies of iqs_reg_bridge made for the miter, so that
// only the mutated one takes the patch.
module register_top (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         dfe_clk,
  input  logic         dfe_reset_n,
  input  logic         lclk,
  input  logic         link_reset_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         low_gear,
  input  logic         low_gear_in_use,
  input  logic [3:0]   dfe_status,
  input  logic [4:0]   link_status,
  output logic         dfe_running,
  output logic [83:0]  dfe_config,
  output logic         dfe_register_write,
  output logic [9:0]   dfe_address_seen,
  output logic [31:0]  dfe_write_data_seen,
  input  logic [31:0]  dfe_read_word,
  output logic         link_running,
  output logic [35:0]  link_config,
  input  logic [31:0]  link_read_word
);

  logic [9:0]  dfe_register_address;
  logic [31:0] dfe_register_read_data;
  logic [9:0]  link_register_address;
  logic [31:0] link_register_read_data;

  logic [83:0] dfe_snapshot;
  logic [35:0] link_snapshot;
  logic        dfe_command_valid;
  logic        link_command_valid;
  logic        command_config;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_write_data;
  logic        dfe_done;
  logic        dfe_error;
  logic [31:0] dfe_read_data;
  logic        link_done;
  logic        link_error;
  logic [31:0] link_read_data;
  logic        dfe_ready;
  logic        link_ready;
  logic [3:0]  dfe_idle;
  logic [4:0]  link_state;
  logic [31:0] dfe_register_write_data;
  logic        unused_link_register_write;
  logic [31:0] unused_link_register_write_data;

  // Power-up and the three reset synchronizers
  logic pclk_started;
  logic dfe_started;
  logic link_started;
  logic all_started;
  logic apb_rst_sync_n;
  logic dfe_rst_sync_n;
  logic link_rst_sync_n;

  power_up u_pclk_power_up (.clk (pclk), .started (pclk_started));
  power_up u_dfe_power_up (.clk (dfe_clk), .started (dfe_started));
  power_up u_link_power_up (.clk (lclk), .started (link_started));
  assign all_started = pclk_started & dfe_started & link_started;

  iqs_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn & all_started),
    .test_mode   (1'b0),
    .rst_sync_n  (apb_rst_sync_n)
  );

  iqs_reset_sync u_dfe_reset (
    .clk         (dfe_clk),
    .rst_async_n (dfe_reset_n & all_started),
    .test_mode   (1'b0),
    .rst_sync_n  (dfe_rst_sync_n)
  );

  iqs_reset_sync u_link_reset (
    .clk         (lclk),
    .rst_async_n (link_reset_n & all_started),
    .test_mode   (1'b0),
    .rst_sync_n  (link_rst_sync_n)
  );

  // Registers and bridges
  iqs_apb_regs #(
    .TAPS (5)
  ) u_regs (
    .clk                (pclk),
    .rst_n              (apb_rst_sync_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .low_gear           (low_gear),
    .dfe_config         (dfe_snapshot),
    .link_config        (link_snapshot),
    .low_gear_in_use    (low_gear_in_use),
    .dfe_idle           (dfe_idle),
    .link_idle          (link_state[3:0]),
    .link_restarting    (link_state[4]),
    .dfe_ready          (dfe_ready),
    .link_ready         (link_ready),
    .dfe_command_valid  (dfe_command_valid),
    .link_command_valid (link_command_valid),
    .command_config     (command_config),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .dfe_done           (dfe_done),
    .dfe_error          (dfe_error),
    .dfe_read_data      (dfe_read_data),
    .link_done          (link_done),
    .link_error         (link_error),
    .link_read_data     (link_read_data)
  );

  iqs_reg_bridge_dfe #(
    .CONFIG_WIDTH (84),
    .CONFIG_RESET ({{4{16'h1000}}, 16'h8888, 4'h0}),
    .STATUS_WIDTH (4)
  ) u_dfe_bridge (
    .source_clk          (pclk),
    .source_rst_n        (apb_rst_sync_n),
    .command_valid       (dfe_command_valid),
    .command_config      (command_config),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_write_data  (command_write_data),
    .config_snapshot     (dfe_snapshot),
    .command_done        (dfe_done),
    .command_error       (dfe_error),
    .command_read_data   (dfe_read_data),
    .destination_ready   (dfe_ready),
    .destination_status  (dfe_idle),
    .destination_clk     (dfe_clk),
    .destination_rst_n   (dfe_rst_sync_n),
    .domain_running      (dfe_running),
    .configuration       (dfe_config),
    .register_write      (dfe_register_write),
    .register_address    (dfe_register_address),
    .register_write_data (dfe_register_write_data),
    .register_read_data  (dfe_register_read_data),
    .status              (dfe_status)
  );

  iqs_reg_bridge_link #(
    .CONFIG_WIDTH (36),
    .CONFIG_RESET ({16'd4096, 16'h8888, 4'h0}),
    .STATUS_WIDTH (5)
  ) u_link_bridge (
    .source_clk          (pclk),
    .source_rst_n        (apb_rst_sync_n),
    .command_valid       (link_command_valid),
    .command_config      (command_config),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_write_data  (command_write_data),
    .config_snapshot     (link_snapshot),
    .command_done        (link_done),
    .command_error       (link_error),
    .command_read_data   (link_read_data),
    .destination_ready   (link_ready),
    .destination_status  (link_state),
    .destination_clk     (lclk),
    .destination_rst_n   (link_rst_sync_n),
    .domain_running      (link_running),
    .configuration       (link_config),
    .register_write      (unused_link_register_write),
    .register_address    (link_register_address),
    .register_write_data (unused_link_register_write_data),
    .register_read_data  (link_register_read_data),
    .status              (link_status)
  );

  // A register address reaches the block through the read data that the
  // bridge takes, and in the dfe domain through the coefficient write, which
  // also takes the write data. The read data is made to differ with the
  // address, so that a difference in the address taken shows at the ports.
  assign dfe_register_read_data  = dfe_read_word ^ {22'd0, dfe_register_address};
  assign link_register_read_data = link_read_word ^ {22'd0, link_register_address};
  assign dfe_address_seen        = dfe_register_write ? dfe_register_address : '0;
  assign dfe_write_data_seen     = dfe_register_write ? dfe_register_write_data : '0;

endmodule

// ============================================================================
// Carrier FIFO, for the check on a mutant that the bench kills
// ============================================================================
module fifo_top (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        packet_close,
  input  logic        packet_discard,
  output logic [7:0]  free_words,
  output logic        write_flush,
  output logic        write_empty,
  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_enable,
  input  logic        packet_taken,
  output logic [6:0]  packets_waiting,
  output logic [63:0] read_data,
  output logic        read_flush,
  output logic        read_empty,
  input  logic        test_enable
);

  logic write_started;
  logic read_started;
  logic write_rst_n;
  logic read_rst_n;

  power_up u_write_power_up (.clk (write_clk), .started (write_started));
  power_up u_read_power_up (.clk (read_clk), .started (read_started));
  iqs_reset_sync u_write_reset (
    .clk         (write_clk),
    .rst_async_n (write_reset_n & write_started & read_started),
    .test_mode   (1'b0),
    .rst_sync_n  (write_rst_n)
  );

  iqs_reset_sync u_read_reset (
    .clk         (read_clk),
    .rst_async_n (read_reset_n & write_started & read_started),
    .test_mode   (1'b0),
    .rst_sync_n  (read_rst_n)
  );

  iqs_carrier_fifo u_fifo (.*);

endmodule

// ============================================================================
// Release 3.0 replay ring, word fields seen only with word_valid
// ============================================================================
// The release 3.0 ring takes the credit as two flags that the link tracker
// registers with the count. Both are derived here from a free count, so that
// they are never apart in a way that the tracker cannot give.
module speed_ring_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_write_valid,
  input  logic [63:0] ring_write_data,
  input  logic        frame_close,
  input  logic [6:0]  frame_length_beats,
  input  logic [7:0]  frame_seq,
  input  logic        frame_abort,
  output logic        may_start,
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,
  output logic        rewind,
  output logic        word_valid,
  output logic [68:0] word_seen,
  input  logic        word_taken,
  input  logic        test_enable
);

  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_last_beat;
  logic        credit_above_zero;
  logic        credit_above_one;
  logic        started;
  logic        rst_n;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  assign credit_above_zero = credit_count != 8'd0;
  assign credit_above_one  = credit_count > 8'd1;

  iqs_replay_ring u_ring (.*);

  // The transmitter pushes these only with word_valid
  assign word_seen = word_valid ? {word_first, word_last, word_last_beat, word_data, 1'b1} : '0;

endmodule

// ============================================================================
// Release 3.0 replay ring and transmitter, every output in every cycle
// ============================================================================
module speed_ring_transmitter_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_write_valid,
  input  logic [63:0] ring_write_data,
  input  logic        frame_close,
  input  logic [6:0]  frame_length_beats,
  input  logic [7:0]  frame_seq,
  input  logic        frame_abort,
  output logic        may_start,
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,
  output logic        rewind,
  input  logic        restart_send,
  input  logic        restart_epoch,
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_sop,
  output logic        phy_tx_eop,
  output logic        phy_tx_abort,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  input  logic        test_enable
);

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_last_beat;
  logic        word_taken;
  logic        credit_above_zero;
  logic        credit_above_one;
  logic        started;
  logic        rst_n;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  assign credit_above_zero = credit_count != 8'd0;
  assign credit_above_one  = credit_count > 8'd1;

  iqs_replay_ring u_ring (.*);

  iqs_transmitter u_tx (.*);

endmodule

// ============================================================================
// Framer from any state, no power-up reset
// ============================================================================
// Every register starts from a shared free value and the reset pin is free
// from the first step, so a counter can start at its wrap as the FRAMES wrap
// check presets it. Start states that no reset reaches are allowed too, so
// a difference here shows only that the two copies can part.
module framer_free_start_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  enables,
  input  logic [15:0] blocks_config,
  input  logic [6:0]  packets_waiting_0,
  input  logic [6:0]  packets_waiting_1,
  input  logic [6:0]  packets_waiting_2,
  input  logic [6:0]  packets_waiting_3,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  input  logic [63:0] read_data_2,
  input  logic [63:0] read_data_3,
  input  logic        read_flush_0,
  input  logic        read_flush_1,
  input  logic        read_flush_2,
  input  logic        read_flush_3,
  output logic        read_enable_0,
  output logic        read_enable_1,
  output logic        read_enable_2,
  output logic        read_enable_3,
  output logic        packet_taken_0,
  output logic        packet_taken_1,
  output logic        packet_taken_2,
  output logic        packet_taken_3,
  input  logic        may_start,
  output logic        ring_write_valid,
  output logic [63:0] write_data_seen,
  output logic        frame_close,
  output logic [6:0]  length_seen,
  output logic        frame_abort,
  output logic [3:0]  link_idle,
  output logic [31:0] frames_closed
);

  logic [63:0] ring_write_data;
  logic [6:0]  frame_length_beats;
  logic [7:0]  frame_seq;
  logic [15:0] blocks_applied;
  logic        rst_n;

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_framer u_framer (.*);

  assign write_data_seen = ring_write_valid ? ring_write_data : '0;
  assign length_seen     = frame_close ? frame_length_beats : '0;

endmodule

// ============================================================================
// Release 3.0 transmitter alone, every output in every cycle
// ============================================================================
// The ring words, rewind and the restart inputs are free, so a proof here
// holds in any ring. A difference may need words that the ring never gives.
module transmitter_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [1:0]  word_last_beat,
  output logic        word_taken,
  input  logic        rewind,
  input  logic        restart_send,
  input  logic        restart_epoch,
  input  logic        restarting,
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_sop,
  output logic        phy_tx_eop,
  output logic        phy_tx_abort,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready
);

  logic started;
  logic rst_n;

  power_up u_power_up (.clk (clk), .started (started));
  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  iqs_transmitter u_tx (.*);

endmodule

// ============================================================================
// Resampler of carrier 0, output words seen only with out_valid
// ============================================================================
// Functional mode only, with scan_en low. The inputs come from flops of
// dfe_clk in the block, so they are registered here at the same edge. The
// coefficient row is free, since the table answers whatever phase is asked.
module resampler_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        active,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] step,
  input  logic [59:0] coef_row,
  output logic [3:0]  coef_phase,
  output logic        out_valid,
  output logic [31:0] out_seen
);

  logic        rst_n;
  logic        started;
  logic        active_q;
  logic        sample_valid_q;
  logic [15:0] sample_i_q;
  logic [15:0] sample_q_q;
  logic [15:0] step_q;
  logic [59:0] coef_row_q;
  logic [15:0] out_i;
  logic [15:0] out_q;

  power_up u_power_up (.clk (clk), .started (started));

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  always_ff @(posedge clk) begin
    active_q       <= active;
    sample_valid_q <= sample_valid;
    sample_i_q     <= sample_i;
    sample_q_q     <= sample_q;
    step_q         <= step;
    coef_row_q     <= coef_row;
  end

  iqs_resampler #(
    .TAPS (5)
  ) u_resampler (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .active       (active_q),
    .sample_valid (sample_valid_q),
    .sample_i     (sample_i_q),
    .sample_q     (sample_q_q),
    .step         (step_q),
    .coef_phase   (coef_phase),
    .coef_row     (coef_row_q),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  // The compressor takes these only with out_valid
  assign out_seen = out_valid ? {out_i, out_q} : '0;

endmodule

// ============================================================================
// Release 3.0 framer and replay ring, as the link domain wires them
// ============================================================================
// The credit flags are derived from a free count as in speed_ring_top.
module speed_link_write_top (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  enables,
  input  logic [15:0] blocks_config,
  input  logic [6:0]  packets_waiting_0,
  input  logic [6:0]  packets_waiting_1,
  input  logic [6:0]  packets_waiting_2,
  input  logic [6:0]  packets_waiting_3,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  input  logic [63:0] read_data_2,
  input  logic [63:0] read_data_3,
  input  logic        read_flush_0,
  input  logic        read_flush_1,
  input  logic        read_flush_2,
  input  logic        read_flush_3,
  output logic        read_enable_0,
  output logic        read_enable_1,
  output logic        read_enable_2,
  output logic        read_enable_3,
  output logic        packet_taken_0,
  output logic        packet_taken_1,
  output logic        packet_taken_2,
  output logic        packet_taken_3,
  output logic [3:0]  link_idle,
  output logic [31:0] frames_closed,
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,
  output logic        rewind,
  output logic        frame_close,
  output logic        word_valid,
  output logic [68:0] word_seen,
  input  logic        word_taken,
  input  logic        test_enable
);

  logic        may_start;
  logic        ring_write_valid;
  logic [63:0] ring_write_data;
  logic [6:0]  frame_length_beats;
  logic [7:0]  frame_seq;
  logic        frame_abort;
  logic [15:0] blocks_applied;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_last_beat;
  logic        credit_above_zero;
  logic        credit_above_one;
  logic        rst_n;
  logic        started;

  power_up u_power_up (.clk (clk), .started (started));

  iqs_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (reset_n & started),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  assign credit_above_zero = credit_count != 8'd0;
  assign credit_above_one  = credit_count > 8'd1;

  iqs_framer u_framer (.*);

  iqs_replay_ring u_ring (.*);

  // The transmitter pushes these only with word_valid
  assign word_seen = word_valid ? {word_first, word_last, word_last_beat, word_data, 1'b1} : '0;

endmodule
