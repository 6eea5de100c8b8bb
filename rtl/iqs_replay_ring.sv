// ----------------------------------------------------------------------------
// iqs_replay_ring.sv : replay ring, frame positions and reader
// ----------------------------------------------------------------------------
module iqs_replay_ring (
  input  logic        clk,
  input  logic        rst_n,

  // Framer write port
  input  logic        ring_write_valid,
  input  logic [63:0] ring_write_data,
  input  logic        frame_close,
  input  logic [6:0]  frame_length_beats,
  input  logic [7:0]  frame_seq,
  input  logic        frame_abort,
  output logic        may_start,

  // Link tracker
  input  logic [7:0]  credit_count,
  input  logic        restarting,
  input  logic        symbol_ack,
  input  logic        symbol_nak,
  input  logic [7:0]  symbol_seq,
  input  logic        timeout_rewind,
  output logic        ack_freed,
  output logic        nak_taken,
  output logic [5:0]  frames_outstanding,

  // Transmitter
  output logic        rewind,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_first,
  output logic        word_last,
  output logic [1:0]  word_last_beat,
  input  logic        word_taken
);

  localparam int          ENTRIES     = 32;
  localparam logic [8:0]  ROOM_WORDS  = 9'd20;
  localparam logic [2:0]  READ_CREDIT = 3'd4;

  // ==========================================================================
  // Content ring write side
  // ==========================================================================

  logic [8:0]  write_pointer;
  logic [8:0]  write_base;
  logic [8:0]  write_pointer_next;
  logic        frame_open;

  assign write_pointer_next = write_pointer + {8'd0, ring_write_valid};
  assign frame_open         = write_pointer != write_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_base    <= '0;
    end else if (frame_abort) begin
      write_pointer <= write_base;
    end else begin
      write_pointer <= write_pointer_next;
      if (frame_close) begin
        write_base <= write_pointer_next;
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]  bank_write_enable;
  logic [3:0]  bank_read_enable;
  logic [6:0]  bank_read_address;
  logic [63:0] bank_read_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_enable[bank] = ring_write_valid && write_pointer[8:7] == 2'(bank);
    end
  end

  iqs_regfile_128x64 u_bank0 (
    .write_clk     (clk),
    .write_enable  (bank_write_enable[0]),
    .write_address (write_pointer[6:0]),
    .write_data    (ring_write_data),
    .read_clk      (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0])
  );

  iqs_regfile_128x64 u_bank1 (
    .write_clk     (clk),
    .write_enable  (bank_write_enable[1]),
    .write_address (write_pointer[6:0]),
    .write_data    (ring_write_data),
    .read_clk      (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1])
  );

  iqs_regfile_128x64 u_bank2 (
    .write_clk     (clk),
    .write_enable  (bank_write_enable[2]),
    .write_address (write_pointer[6:0]),
    .write_data    (ring_write_data),
    .read_clk      (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2])
  );

  iqs_regfile_128x64 u_bank3 (
    .write_clk     (clk),
    .write_enable  (bank_write_enable[3]),
    .write_address (write_pointer[6:0]),
    .write_data    (ring_write_data),
    .read_clk      (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3])
  );

  // ==========================================================================
  // Frame positions
  // ==========================================================================

  // Sequence numbers are consecutive from 0 after reset, like the indices,
  // so each index is kept as the full 8-bit sequence number of its frame and
  // its low five bits select the entry. The entry therefore needs no copy of
  // the sequence number.
  logic [8:0]  entry_start     [ENTRIES];
  logic [6:0]  entry_last_beat [ENTRIES];

  logic [7:0]  front;
  logic [7:0]  window;
  logic [7:0]  back;
  logic [7:0]  front_next;
  logic [7:0]  held;

  always_ff @(posedge clk) begin
    if (frame_close) begin
      entry_start[back[4:0]]     <= write_base;
      entry_last_beat[back[4:0]] <= frame_length_beats - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back <= '0;
    end else if (frame_close) begin
      back <= back + 8'd1;
    end
  end

  assign held               = back - front;
  assign frames_outstanding = 6'(window - front);

  // ==========================================================================
  // Acknowledge and NAK
  // ==========================================================================

  // The range checks are made while the symbol is decoded, once against the
  // current front and once against the front that the symbol ahead of it
  // will leave. The apply cycle only picks one, which keeps the rewind short.
  logic        command_ack;
  logic        command_nak;
  logic [7:0]  command_seq;
  logic [7:0]  command_front;
  logic        command_in_range;
  logic        command_in_range_bypass;
  logic        front_moved;

  logic [7:0]  symbol_distance;
  logic [7:0]  symbol_distance_bypass;
  logic [7:0]  held_bypass;
  logic        symbol_in_range;
  logic        symbol_in_range_bypass;

  logic        command_hit;
  logic        ack_hit;
  logic        nak_hit;
  logic [7:0]  window_distance;
  logic        window_behind;

  assign symbol_distance        = symbol_seq - front;
  assign symbol_distance_bypass = symbol_seq - command_front;
  assign held_bypass            = back - command_front;

  // ACK names a frame in front..back-1, NAK one in front..back
  assign symbol_in_range        = symbol_ack ? (symbol_distance < held)
                                             : (symbol_distance <= held);
  assign symbol_in_range_bypass = symbol_ack ? (symbol_distance_bypass < held_bypass)
                                             : (symbol_distance_bypass <= held_bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack   <= 1'b0;
      command_nak   <= 1'b0;
      command_front <= '0;
      front_moved   <= 1'b0;
    end else begin
      command_ack   <= symbol_ack;
      command_nak   <= symbol_nak;
      command_front <= symbol_ack ? symbol_seq + 8'd1 : symbol_seq;
      front_moved   <= command_hit;
    end
  end

  always_ff @(posedge clk) begin
    command_seq             <= symbol_seq;
    command_in_range        <= symbol_in_range;
    command_in_range_bypass <= symbol_in_range_bypass;
  end

  assign command_hit   = (command_ack || command_nak)
                      && (front_moved ? command_in_range_bypass : command_in_range);
  assign ack_hit       = command_ack && command_hit;
  assign nak_hit       = command_nak && command_hit;
  assign rewind        = nak_hit || timeout_rewind;
  assign front_next    = command_hit ? command_front : front;

  assign ack_freed = ack_hit;
  assign nak_taken = nak_hit;

  // ==========================================================================
  // Reader
  // ==========================================================================

  logic        read_busy;
  logic [8:0]  read_address;
  logic [4:0]  read_left;
  logic [1:0]  read_last_beat;
  logic [7:0]  read_seq;
  logic [2:0]  read_reserved;
  logic        read_start;
  logic        read_continue;
  logic        read_issue;

  logic [8:0]  window_start;
  logic [6:0]  window_last_beat;
  logic [8:0]  issue_address;
  logic        issue_last;
  logic [1:0]  issue_last_beat;

  assign window_start     = entry_start[window[4:0]];
  assign window_last_beat = entry_last_beat[window[4:0]];

  assign read_start    = !read_busy && window != back && !restarting
                      && read_reserved < READ_CREDIT && !rewind;
  assign read_continue = read_busy && read_reserved < READ_CREDIT && !rewind;
  assign read_issue    = read_start || read_continue;

  assign issue_address   = read_start ? window_start : read_address;
  assign issue_last      = read_start ? (window_last_beat[6:2] == 5'd0) : (read_left == 5'd0);
  assign issue_last_beat = read_start ? window_last_beat[1:0] : read_last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      read_busy <= 1'b0;
    end else if (read_issue) begin
      read_busy <= !issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_address   <= window_start + 9'd1;
      read_left      <= window_last_beat[6:2] - 5'd1;
      read_last_beat <= window_last_beat[1:0];
      read_seq       <= window;
    end else if (read_continue) begin
      read_address <= read_address + 9'd1;
      read_left    <= read_left - 5'd1;
    end
  end

  // Words issued and not yet taken by the transmitter
  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      read_reserved <= '0;
    end else begin
      read_reserved <= read_reserved + {2'b00, read_issue} - {2'b00, word_taken};
    end
  end

  // Front and window. An acknowledge that passes the window pulls it up.
  assign window_distance = command_seq - window;
  assign window_behind   = window_distance < 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front  <= '0;
      window <= '0;
    end else begin
      front <= front_next;
      if (rewind) begin
        window <= front_next;
      end else if (ack_hit && window_behind) begin
        window <= command_front;
      end else if (read_start) begin
        window <= window + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic        issue_valid;
  logic [1:0]  issue_bank;
  logic        issue_first_q;
  logic        issue_last_q;
  logic [1:0]  issue_last_beat_q;

  logic        data_valid;
  logic [1:0]  data_bank;
  logic        data_first;
  logic        data_last;
  logic [1:0]  data_last_beat;

  // Address at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      issue_valid      <= 1'b0;
      bank_read_enable <= '0;
    end else begin
      issue_valid <= read_issue;
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_enable[bank] <= read_issue && issue_address[8:7] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      bank_read_address <= issue_address[6:0];
      issue_bank        <= issue_address[8:7];
      issue_first_q     <= read_start;
      issue_last_q      <= issue_last;
      issue_last_beat_q <= issue_last_beat;
    end
  end

  // Bank data, registered in the macro
  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      data_bank      <= issue_bank;
      data_first     <= issue_first_q;
      data_last      <= issue_last_q;
      data_last_beat <= issue_last_beat_q;
    end
  end

  // Bank select, registered in the transmitter's word buffer
  assign word_valid     = data_valid;
  assign word_data      = bank_read_data[data_bank];
  assign word_first     = data_first;
  assign word_last      = data_last;
  assign word_last_beat = data_last_beat;

  // ==========================================================================
  // Room and start decision
  // ==========================================================================

  // A frame being read after an acknowledge has freed it keeps its unread
  // words from the writer until the reader is done with it.
  logic [7:0]  front_lead;
  logic        read_freed;
  logic        read_guard;
  logic [8:0]  tail_word;
  logic [8:0]  free_words;
  logic        room;

  assign front_lead = front - read_seq;
  assign read_guard = read_busy && (read_freed || (front_lead != 8'd0 && !front_lead[7]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_freed <= 1'b0;
      tail_word  <= '0;
    end else begin
      read_freed <= read_guard;
      if (read_guard) begin
        tail_word <= read_address;
      end else if (held == 8'd0) begin
        tail_word <= write_base;
      end else begin
        tail_word <= entry_start[front[4:0]];
      end
    end
  end

  // The framer acts on this decision up to two cycles late, so the credit,
  // entry and 20 words of a frame still being written count as taken. Every
  // frame spans at least four ring words, so the open frame is seen in time.
  assign free_words = tail_word - write_pointer - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room      <= 1'b0;
      may_start <= 1'b0;
    end else begin
      room      <= free_words >= (frame_open ? 2 * ROOM_WORDS : ROOM_WORDS);
      may_start <= room
                && !restarting
                && (frame_open ? credit_count > 8'd1 : credit_count != 8'd0)
                && (frame_open ? held < 8'(ENTRIES - 1) : held < 8'(ENTRIES));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (frame_close) begin
        assert (frame_seq == back);
        assert (frame_length_beats >= 7'd13);
        assert (held < 8'(ENTRIES));
      end
      assert (8'(window - front) <= held);
    end
  end

endmodule
