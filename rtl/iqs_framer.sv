// ----------------------------------------------------------------------------
// iqs_framer.sv : packet framer with CRC-32
// ----------------------------------------------------------------------------
module iqs_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  enables,
  input  logic [15:0] blocks_config,

  // Carrier FIFOs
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

  // Replay ring
  input  logic        may_start,
  output logic        ring_write_valid,
  output logic [63:0] ring_write_data,
  output logic        frame_close,
  output logic [6:0]  frame_length_beats,
  output logic [7:0]  frame_seq,
  output logic        frame_abort,

  // Status
  output logic [3:0]  link_idle,
  output logic [15:0] blocks_applied,
  output logic [31:0] frames_closed
);

  // --------------------------------------------------------------------------
  // Frame geometry
  // --------------------------------------------------------------------------
  localparam int BLOCK_BITS = 148;

  function automatic logic [6:0] payload_beats(logic [3:0] blocks);
    return 7'((BLOCK_BITS * int'(blocks) + 15) / 16);
  endfunction

  function automatic logic [4:0] words_per_packet(logic [3:0] blocks);
    return 5'((BLOCK_BITS * int'(blocks) + 63) / 64);
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic [3:0][6:0]  waiting;
  logic [3:0][63:0] fifo_data;
  logic [3:0]       fifo_flush;
  logic [3:0]       read_enable;
  logic [3:0]       packet_taken;

  // Selection
  logic [3:0]       has_packet;
  logic [1:0]       last_carrier;
  logic [1:0]       candidate;
  logic [1:0]       chosen;
  logic             found;
  logic             start_frame;
  logic [1:0]       holdoff;

  // Frame in progress
  logic             frame_active;
  logic             start_pulse;
  logic [1:0]       frame_carrier;
  logic [3:0]       frame_blocks;
  logic [6:0]       frame_payload_beats;
  logic [4:0]       frame_words;
  logic [1:0]       crc_offset;
  logic [1:0]       lead_beats;
  logic [4:0]       crc_words;
  logic [4:0]       crc_first_index;
  logic [4:0]       crc_last_index;
  logic [15:0]      header_beat0;
  logic [15:0]      header_beat1;
  logic [7:0]       sequence_number;
  logic [3:0][7:0]  frame_count;
  logic [3:0][3:0]  applied;
  logic [3:0]       enables_previous;

  // Reads and word stream
  logic             reading;
  logic [4:0]       read_index;
  logic             read_arrive;
  logic             stream_valid;
  logic [4:0]       stream_index;
  logic [63:0]      current_word;
  logic [63:0]      previous_word;
  logic [127:0]     window;
  logic [63:0]      ring_word;
  logic [1:0]       crc_shift;
  logic             crc_in_valid;
  logic             crc_valid;
  logic [31:0]      crc;

  // Tail and close
  logic [63:0]      tail_low;
  logic [63:0]      tail_high;
  logic [127:0]     tail_patched;
  logic             tail_loaded;
  logic             crc_seen;
  logic             tail_first_sent;
  logic             emit_tail;
  logic             closing;
  logic             aborting;

  assign waiting    = {packets_waiting_3, packets_waiting_2, packets_waiting_1, packets_waiting_0};
  assign fifo_data  = {read_data_3, read_data_2, read_data_1, read_data_0};
  assign fifo_flush = {read_flush_3, read_flush_2, read_flush_1, read_flush_0};

  assign {read_enable_3, read_enable_2, read_enable_1, read_enable_0}     = read_enable;
  assign {packet_taken_3, packet_taken_2, packet_taken_1, packet_taken_0} = packet_taken;

  // --------------------------------------------------------------------------
  // Carrier selection
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_packet <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        has_packet[c] <= waiting[c] != 7'd0;
      end
    end
  end

  // Round robin, starting after the last carrier served
  always_comb begin
    found     = 1'b0;
    chosen    = last_carrier;
    candidate = last_carrier;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_carrier + 2'(offset);
      if (!found && has_packet[candidate]) begin
        found  = 1'b1;
        chosen = candidate;
      end
    end
  end

  // The ring and the tracker take two cycles to fold a close or an abort into
  // may_start, so a new decision waits for the holdoff to run out.
  assign start_frame = !frame_active && holdoff == 2'd0 && may_start && found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active  <= 1'b0;
      start_pulse   <= 1'b0;
      holdoff       <= '0;
      last_carrier  <= 2'd3;
      frame_carrier <= '0;
      frame_blocks  <= 4'd8;
    end else begin
      start_pulse <= start_frame;

      if (start_frame) begin
        frame_active  <= 1'b1;
        last_carrier  <= chosen;
        frame_carrier <= chosen;
        frame_blocks  <= applied[chosen];
      end else if (closing || aborting) begin
        frame_active <= 1'b0;
      end

      if (closing || aborting) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------
  // The CRC runs on whole words, so the frame is fed with lead_beats zero
  // beats ahead of beat 0 to end its last CRC word on the last payload beat.
  assign frame_payload_beats = payload_beats(frame_blocks);
  assign frame_words         = words_per_packet(frame_blocks);
  assign crc_offset          = 2'(frame_payload_beats + 7'd2);
  assign lead_beats          = 2'd0 - crc_offset;
  assign crc_words           = 5'((frame_payload_beats + 7'd2 + 7'(lead_beats)) >> 2);
  assign crc_first_index     = (lead_beats == 2'd3) ? 5'd0 : 5'd1;
  assign crc_last_index      = crc_first_index + crc_words - 5'd1;

  assign header_beat0 = {2'b01, frame_carrier, frame_blocks, sequence_number};
  assign header_beat1 = {1'b0, frame_payload_beats, frame_count[frame_carrier]};

  // --------------------------------------------------------------------------
  // FIFO reads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      reading     <= 1'b0;
      read_index  <= '0;
      read_arrive <= 1'b0;
    end else begin
      read_arrive <= reading;

      if (start_frame) begin
        reading    <= 1'b1;
        read_index <= '0;
      end else if (reading) begin
        read_index <= read_index + 5'd1;
        if (read_index == frame_words - 5'd1) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_enable[c]  = reading && frame_carrier == 2'(c);
      packet_taken[c] = read_enable[c] && read_index == frame_words - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Word stream
  // --------------------------------------------------------------------------
  // The stream runs from the header word (index 0) through the packet words
  // to one zero word (index W + 1). Each cycle it holds two words, so ring
  // words and CRC words are both eight-beat windows on it.
  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      stream_valid <= 1'b0;
      stream_index <= '0;
    end else if (start_pulse) begin
      stream_valid <= 1'b1;
      stream_index <= '0;
    end else if (stream_valid) begin
      stream_valid <= stream_index != frame_words + 5'd1;
      stream_index <= stream_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pulse) begin
      current_word  <= {header_beat1, header_beat0, 32'h0};
      previous_word <= '0;
    end else if (stream_valid) begin
      current_word  <= read_arrive ? fifo_data[frame_carrier] : 64'h0;
      previous_word <= current_word;
    end
  end

  assign window    = {current_word, previous_word};
  assign ring_word = window[95:32];

  // --------------------------------------------------------------------------
  // CRC
  // --------------------------------------------------------------------------
  assign crc_shift    = (lead_beats == 2'd3) ? 2'd3 : 2'd2 - lead_beats;
  assign crc_in_valid = stream_valid && stream_index >= crc_first_index && stream_index <= crc_last_index;

  iqs_crc32 u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (aborting),
    .in_valid      (crc_in_valid),
    .in_first      (stream_index == crc_first_index),
    .in_last       (stream_index == crc_last_index),
    .in_lead_beats (lead_beats),
    .in_data       (window[16 * crc_shift +: 64]),
    .out_valid     (crc_valid),
    .out_crc       (crc)
  );

  // --------------------------------------------------------------------------
  // Tail
  // --------------------------------------------------------------------------
  // The last two ring words wait for the CRC. It goes in at beat P + 2 of
  // the frame, beats after it are zero.
  always_ff @(posedge clk) begin
    if (stream_valid && stream_index == frame_words) begin
      tail_low <= ring_word;
    end

    if (stream_valid && stream_index == frame_words + 5'd1) begin
      tail_high <= ring_word;
    end else if (emit_tail) begin
      tail_high <= tail_patched[127:64];
    end
  end

  always_comb begin
    logic [2:0] crc_position;
    crc_position = (crc_offset == 2'd3) ? 3'd3 : 3'(crc_offset) + 3'd4;
    tail_patched = {tail_high, tail_low};
    for (int beat = 0; beat < 8; beat++) begin
      if (3'(beat) == crc_position) begin
        tail_patched[16 * beat +: 16] = crc[15:0];
      end else if (3'(beat) == crc_position + 3'd1) begin
        tail_patched[16 * beat +: 16] = crc[31:16];
      end else if (3'(beat) > crc_position) begin
        tail_patched[16 * beat +: 16] = 16'h0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || closing || aborting || start_pulse) begin
      tail_loaded     <= 1'b0;
      crc_seen        <= 1'b0;
      tail_first_sent <= 1'b0;
    end else begin
      if (stream_valid && stream_index == frame_words + 5'd1) begin
        tail_loaded <= 1'b1;
      end
      if (crc_valid) begin
        crc_seen <= 1'b1;
      end
      if (emit_tail) begin
        tail_first_sent <= 1'b1;
      end
    end
  end

  assign emit_tail = frame_active && tail_loaded && (crc_seen || crc_valid) && !tail_first_sent && !aborting;
  assign closing   = frame_active && tail_first_sent;

  // A flush of the carrier is taken as an abort until the frame closes
  assign aborting = frame_active && fifo_flush[frame_carrier] && !closing;

  // --------------------------------------------------------------------------
  // Ring writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_valid <= 1'b0;
    end else begin
      ring_write_valid <= !aborting && (emit_tail || closing || (stream_valid && stream_index != 5'd0 && stream_index < frame_words));
    end
  end

  always_ff @(posedge clk) begin
    if (emit_tail) begin
      ring_write_data <= tail_patched[63:0];
    end else if (closing) begin
      ring_write_data <= tail_high;
    end else begin
      ring_write_data <= ring_word;
    end
  end

  // --------------------------------------------------------------------------
  // Close and abort
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_close        <= 1'b0;
      frame_abort        <= 1'b0;
      frame_length_beats <= '0;
      frame_seq          <= '0;
      sequence_number    <= '0;
      frame_count        <= '0;
      frames_closed      <= '0;
    end else begin
      frame_close <= closing;
      frame_abort <= aborting;

      if (closing) begin
        frame_length_beats         <= frame_payload_beats + 7'd4;
        frame_seq                  <= sequence_number;
        sequence_number            <= sequence_number + 8'd1;
        frame_count[frame_carrier] <= frame_count[frame_carrier] + 8'd1;
        frames_closed              <= frames_closed + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block count and idle
  // --------------------------------------------------------------------------
  // A B that arrives in the same update as the enable is still taken, because
  // the carrier was disabled until then. The restore after a link reset
  // delivers both at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied          <= {4{4'd8}};
      enables_previous <= '0;
      link_idle        <= '0;
    end else begin
      enables_previous <= enables;
      for (int c = 0; c < 4; c++) begin
        logic       quiet;
        logic [3:0] programmed;
        programmed = blocks_config[4 * c +: 4];
        quiet      = !has_packet[c] && waiting[c] == 7'd0 && !(frame_active && frame_carrier == 2'(c));
        if (quiet && !(enables[c] && enables_previous[c]) && programmed >= 4'd1 && programmed <= 4'd8) begin
          applied[c] <= programmed;
        end
        link_idle[c] <= quiet && !enables[c] && applied[c] == programmed;
      end
    end
  end

  assign blocks_applied = applied;

endmodule
