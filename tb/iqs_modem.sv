// ----------------------------------------------------------------------------
// iqs_modem.sv : modem model on phy_clk with packet scoreboard
// ----------------------------------------------------------------------------

module iqs_modem (
  input  logic        phy_clk,
  input  logic [15:0] tx_data,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic        tx_abort,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic [15:0] rx_symbol,
  output logic        rx_valid
);

  localparam int STREAMS      = 16;
  localparam int STREAM_BEATS = 16384;
  localparam int STREAM_PKTS  = 1024;
  localparam int MAX_FRAME    = 78;
  localparam int QUEUE        = 4096;
  localparam int FREES        = 256;

  localparam logic [15:0] SYM_ACK    = 16'h4000;
  localparam logic [15:0] SYM_NAK    = 16'h8000;
  localparam logic [15:0] SYM_CREDIT = 16'hC000;
  localparam logic [15:0] SYM_RSTACK = 16'hE000;

  // Scoreboard modes
  localparam int SB_EXACT  = 0;   // every closed packet arrives, in order
  localparam int SB_DROPS  = 1;   // packets may be missing, counted as drops
  localparam int SB_RESYNC = 2;   // next packet may be anywhere ahead, then SB_DROPS

  // ==========================================================================
  // Settings
  // ==========================================================================

  int  full_credit    = 32;
  int  return_delay   = 4;
  int  free_delay     = 12;
  int  free_jitter    = 0;
  int  drop_pct       = 0;
  int  idle_pct       = 10;
  int  stall          = 0;
  int  reject_next    = 0;
  int  crc_fault_next = 0;
  int  reject_seq     = -1;
  bit  junk_bits      = 1'b0;
  bit  answer_restarts = 1'b1;
  bit  queue_hold     = 1'b0;
  int  release_count  = 0;
  bit  release_rstack = 1'b0;
  bit  hold           = 1'b0;
  logic [15:0] hold_symbol = '0;
  bit  ack_hold       = 1'b0;
  bit  credit_hold    = 1'b0;
  bit  cut_allowed    = 1'b0;
  bit  measure_naks   = 1'b1;
  int  taps           = 6;

  // ==========================================================================
  // State and counters
  // ==========================================================================

  longint cycle          = 0;
  longint beats          = 0;
  longint starved        = 0;
  int     errors         = 0;
  int     accepted       = 0;
  int     accepted_total = 0;
  int     duplicates     = 0;
  int     rejected       = 0;
  int     naks_sent      = 0;
  int     naks_injected  = 0;
  int     acks_sent      = 0;
  int     credits_sent   = 0;
  int     aborts         = 0;
  int     stray_aborts   = 0;
  int     restarts       = 0;
  int     cut_frames     = 0;
  int     used           = 0;
  int     nak_latency_max = -1;
  int     nak_measured   = 0;
  int     carrier_frames [4] = '{0, 0, 0, 0};
  int     epoch_words    = 0;
  int     epoch_words_max = 0;
  bit     link_up        = 1'b0;
  bit     epoch          = 1'b0;
  logic [7:0] expected   = '0;
  bit     nak_sent       = 1'b0;
  bit     fault_pending  = 1'b0;
  bit     expected_seen  = 1'b0;

  // frame being received
  logic [15:0] frame [MAX_FRAME];
  int          frame_len = 0;
  bit          in_frame  = 1'b0;

  // transfer hold check
  bit          held      = 1'b0;
  logic [18:0] held_beat = '0;

  // return symbols, oldest first
  logic [15:0] queue_sym [QUEUE];
  longint      queue_due [QUEUE];
  int          queue_head = 0;
  int          queue_tail = 0;

  // buffers waiting to be freed
  longint      free_at [FREES];
  int          free_count = 0;

  // CRC of every accepted frame by sequence number, for duplicate checks
  logic [31:0] crc_by_seq   [256];
  bit          crc_known    [256];

  // NAK latency measurement
  bit          nak_armed = 1'b0;
  longint      nak_cycle = 0;
  logic [7:0]  nak_seq   = '0;

  // Carrier order of the frames taken in sequence, round robin while every
  // carrier has a packet waiting
  bit          order_check  = 1'b0;
  int          order_last   = -1;
  int          order_breaks = 0;

  // Start cycles of every copy of one data frame
  bit          copy_watch = 1'b0;
  logic [7:0]  copy_seq   = '0;
  longint      copy_cycle [$];

  // stream table
  logic [31:0] stream_table [STREAMS * 5];

  // scoreboard per carrier
  logic [15:0] sb_beats   [4 * STREAM_BEATS];
  logic [31:0] sb_need    [4 * STREAM_PKTS];
  int          sb_stream  [4] = '{-1, -1, -1, -1};
  int          sb_blocks  [4] = '{0, 0, 0, 0};
  int          sb_packets [4] = '{0, 0, 0, 0};
  int          sb_next    [4] = '{0, 0, 0, 0};
  int          sb_received[4] = '{0, 0, 0, 0};
  int          sb_skipped [4] = '{0, 0, 0, 0};
  int          sb_mode    [4] = '{0, 0, 0, 0};
  int          sb_count   [4] = '{-1, -1, -1, -1};
  int          sb_frames  [4] = '{0, 0, 0, 0};

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    $readmemh("tests/cases/streams.hex", stream_table);
    for (int s = 0; s < 256; s++) begin
      crc_by_seq[s] = '0;
      crc_known[s]  = 1'b0;
    end
    for (int k = 0; k < MAX_FRAME; k++) frame[k] = '0;
    tx_ready  = 1'b0;
    rx_symbol = '0;
    rx_valid  = 1'b0;
  end

  // ==========================================================================
  // Symbols and CRC
  // ==========================================================================

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t modem: %s", $realtime, text);
  endfunction

  function automatic logic [31:0] crc32(input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int k = 0; k < count; k++) begin
      for (int half = 0; half < 2; half++) begin
        crc ^= 32'(half ? frame[k][15:8] : frame[k][7:0]);
        for (int bit_index = 0; bit_index < 8; bit_index++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic int payload_beats(input int blocks);
    return (148 * blocks + 15) / 16;
  endfunction

  function automatic void push(input logic [15:0] value);
    logic [15:0] symbol = value;
    if (queue_tail - queue_head >= QUEUE) begin
      fail("return queue overflow");
      return;
    end
    // bits that no symbol names must be ignored by the block
    if (junk_bits)
      case (symbol[15:13])
        3'b010, 3'b011, 3'b100, 3'b101: symbol[13:8] = 6'($urandom);
        3'b110:                         symbol[12:8] = 5'($urandom);
        3'b111:                         symbol[11:9] = 3'($urandom);
        default: ;
      endcase
    queue_sym[queue_tail % QUEUE] = symbol;
    queue_due[queue_tail % QUEUE] = cycle + return_delay;
    queue_tail++;
  endfunction

  function automatic void nak_expected();
    if (!nak_sent) begin
      push(SYM_NAK | 16'(expected));
      nak_sent = 1'b1;
      naks_sent++;
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Loads the expected packets of a stream for a carrier. The previous
  // stream of that carrier is dropped, so the bench drains it first.
  function automatic void expect_stream(input int carrier, input int stream, input int mode);
    string name;
    sb_stream[carrier]   = stream;
    sb_mode[carrier]     = mode;
    sb_next[carrier]     = 0;
    sb_received[carrier] = 0;
    sb_skipped[carrier]  = 0;
    if (stream < 0) return;
    sb_blocks[carrier]  = int'(stream_table[5 * stream + 1]);
    sb_packets[carrier] = int'(stream_table[5 * stream + 3]);
    name = $sformatf("tests/cases/s%0d_t%0d_pkt.hex", stream, taps);
    $readmemh(name, sb_beats, carrier * STREAM_BEATS,
              carrier * STREAM_BEATS + sb_packets[carrier] * payload_beats(sb_blocks[carrier]) - 1);
    name = $sformatf("tests/cases/s%0d_need.hex", stream);
    $readmemh(name, sb_need, carrier * STREAM_PKTS, carrier * STREAM_PKTS + sb_packets[carrier] - 1);
  endfunction

  function automatic void resync(input int carrier);
    if (sb_stream[carrier] >= 0) sb_mode[carrier] = SB_RESYNC;
  endfunction

  // Packets of the stream closed by the first `samples` input samples
  function automatic int closed_packets(input int carrier, input int samples);
    int count = 0;
    while (count < sb_packets[carrier] && int'(sb_need[carrier * STREAM_PKTS + count]) <= samples)
      count++;
    return count;
  endfunction

  function automatic bit payload_matches(input int carrier, input int packet);
    int p    = payload_beats(sb_blocks[carrier]);
    int base = carrier * STREAM_BEATS + packet * p;
    for (int j = 0; j < p; j++)
      if (frame[2 + j] !== sb_beats[base + j]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void score_packet(input int carrier, input int blocks, input int count);
    int first;
    int found = -1;
    if (sb_stream[carrier] < 0) begin
      fail($sformatf("data frame of carrier %0d, which has no active stream", carrier));
      return;
    end
    if (blocks != sb_blocks[carrier]) begin
      fail($sformatf("carrier %0d frame has B=%0d, stream has B=%0d", carrier, blocks, sb_blocks[carrier]));
      return;
    end
    if (sb_count[carrier] >= 0 && count != sb_count[carrier])
      fail($sformatf("carrier %0d frame count %0d, expected %0d", carrier, count, sb_count[carrier]));
    sb_count[carrier] = (count + 1) % 256;
    sb_frames[carrier]++;

    first = sb_next[carrier];
    for (int k = first; k < sb_packets[carrier]; k++) begin
      if (payload_matches(carrier, k)) begin
        found = k;
        break;
      end
      if (sb_mode[carrier] == SB_EXACT) break;
    end
    if (found < 0 && sb_mode[carrier] == SB_EXACT) begin
      for (int k = first + 1; k < sb_packets[carrier]; k++)
        if (payload_matches(carrier, k)) begin
          fail($sformatf("carrier %0d: packets %0d to %0d of stream %0d missing, next received is %0d",
                         carrier, first, k - 1, sb_stream[carrier], k));
          sb_next[carrier] = k + 1;
          sb_received[carrier]++;
          return;
        end
    end
    if (found < 0) begin
      int p = payload_beats(sb_blocks[carrier]);
      int base = carrier * STREAM_BEATS + first * p;
      for (int j = 0; j < p; j++)
        if (first < sb_packets[carrier] && frame[2 + j] !== sb_beats[base + j]) begin
          fail($sformatf("carrier %0d packet %0d of stream %0d: payload beat %0d is %h, expected %h",
                         carrier, first, sb_stream[carrier], j, frame[2 + j], sb_beats[base + j]));
          break;
        end
      if (first >= sb_packets[carrier])
        fail($sformatf("carrier %0d: packet beyond the end of stream %0d", carrier, sb_stream[carrier]));
      sb_next[carrier] = first + 1;
      return;
    end
    if (sb_mode[carrier] == SB_RESYNC) sb_mode[carrier] = SB_DROPS;
    else sb_skipped[carrier] += found - first;
    sb_next[carrier] = found + 1;
    sb_received[carrier]++;
  endfunction

  // ==========================================================================
  // Frame checks
  // ==========================================================================

  function automatic void restart_received();
    if (frame_len != 4 || frame[0][15:1] != 15'h4000 || frame[1] != 16'h0000) begin
      fail($sformatf("bad restart frame: %0d beats, %h %h", frame_len, frame[0], frame[1]));
      return;
    end
    if (crc32(2) != {frame[3], frame[2]}) begin
      fail("restart frame CRC");
      return;
    end
    restarts++;
    restart_state(frame[0][0]);
    if (answer_restarts) push(SYM_RSTACK | {3'b000, epoch, 12'h000} | 16'(full_credit));
  endfunction

  // State of a modem that has just answered a restart frame
  function automatic void restart_state(input bit new_epoch);
    epoch         = new_epoch;
    expected      = '0;
    nak_sent      = 1'b0;
    fault_pending = 1'b0;
    expected_seen = 1'b0;
    used          = 0;
    free_count    = 0;
    nak_armed     = 1'b0;
    cut_allowed   = 1'b0;
    in_frame      = 1'b0;
    link_up       = 1'b1;
    accepted      = 0;
    epoch_words   = 0;
    for (int s = 0; s < 256; s++) crc_known[s] = 1'b0;
    for (int c = 0; c < 4; c++) sb_count[c] = 0;
  endfunction

  function automatic void data_received();
    int carrier  = int'(frame[0][13:12]);
    int blocks   = int'(frame[0][11:8]);
    logic [7:0] seq = frame[0][7:0];
    int p        = int'(frame[1][15:8]);
    int count    = int'(frame[1][7:0]);
    logic [7:0] ahead;
    logic [31:0] crc;

    if (blocks < 1 || blocks > 8 || p != payload_beats(blocks) || frame_len != p + 4) begin
      fail($sformatf("frame seq %0d: B=%0d P=%0d with %0d beats", seq, blocks, p, frame_len));
      return;
    end
    crc = crc32(p + 2);
    if (crc != {frame[p + 3], frame[p + 2]}) begin
      fail($sformatf("frame seq %0d carrier %0d: CRC %h, computed %h", seq, carrier,
                     {frame[p + 3], frame[p + 2]}, crc));
      fault_pending = 1'b1;
      nak_expected();
      return;
    end
    if (!link_up) begin
      fail($sformatf("data frame seq %0d before the link was up", seq));
      return;
    end

    if (crc_fault_next > 0) begin
      crc_fault_next--;
      rejected++;
      fault_pending = 1'b1;
      nak_expected();
      return;
    end

    ahead = seq - expected;
    if (ahead == 0) begin
      if (reject_next > 0 || reject_seq == int'(seq)) begin
        if (reject_seq == int'(seq)) reject_seq = -1;
        else reject_next--;
        rejected++;
        fault_pending = 1'b1;
        nak_expected();
        return;
      end
      if (used >= full_credit) begin
        fail($sformatf("frame seq %0d arrived with no free buffer (credit overrun)", seq));
        return;
      end
      used++;
      free_at[free_count] = cycle + free_delay + (free_jitter > 0 ? $urandom_range(free_jitter) : 0);
      free_count++;
      crc_by_seq[seq] = crc;
      crc_known[seq]  = 1'b1;
      expected++;
      nak_sent      = 1'b0;
      fault_pending = 1'b0;
      expected_seen = 1'b0;
      accepted++;
      accepted_total++;
      carrier_frames[carrier]++;
      epoch_words += (frame_len + 3) / 4;
      if (epoch_words > epoch_words_max) epoch_words_max = epoch_words;
      if (order_check) begin
        if (order_last >= 0 && carrier != (order_last + 1) % 4) begin
          order_breaks++;
          if (order_breaks == 1)
            $display("%0t modem: frame seq %0d of carrier %0d follows one of carrier %0d", $realtime, seq, carrier,
                     order_last);
        end
        order_last = carrier;
      end
      if (!ack_hold) begin
        push(SYM_ACK | 16'(seq));
        acks_sent++;
      end
      score_packet(carrier, blocks, count);
    end else if (ahead < 8'd128) begin
      if (!fault_pending)
        fail($sformatf("frame seq %0d arrived, expected %0d, with no fault to explain the gap", seq, expected));
      fault_pending = 1'b1;
      nak_expected();
    end else begin
      duplicates++;
      if (crc_known[seq] && crc_by_seq[seq] != crc)
        fail($sformatf("replayed frame seq %0d differs from the accepted one", seq));
      if (!ack_hold) begin
        push(SYM_ACK | 16'(expected - 8'd1));
        acks_sent++;
      end
    end
  endfunction

  function automatic void frame_done();
    if (trace)
      $display("%0t modem: frame %h %h, %0d beats, expected %0d", $realtime, frame[0], frame[1], frame_len, expected);
    case (frame[0][15:14])
      2'b10:   restart_received();
      2'b01:   data_received();
      default: fail($sformatf("frame with type %b", frame[0][15:14]));
    endcase
  endfunction

  function automatic int frame_length();
    if (frame[0][15:14] == 2'b10) return 4;
    if (frame_len < 2) return MAX_FRAME;
    return int'(frame[1][15:8]) + 4;
  endfunction

  function automatic void take_beat();
    beats++;
    if (tx_abort) begin
      if (tx_data != '0 || tx_sop || tx_eop)
        fail($sformatf("abort beat with data %h sop %b eop %b", tx_data, tx_sop, tx_eop));
      aborts++;
      if (trace) $display("%0t modem: abort beat", $realtime);
      if (in_frame) begin
        cut_frames++;
        if (frame_len >= 1 && frame[0][15:14] == 2'b01 && frame[0][7:0] == expected)
          fault_pending = 1'b1;
      end else begin
        stray_aborts++;
        fail("abort beat outside a frame");
      end
      in_frame = 1'b0;
      return;
    end
    if (tx_sop) begin
      if (copy_watch && tx_data[15:14] == 2'b01 && tx_data[7:0] == copy_seq) copy_cycle.push_back(cycle);
      if (in_frame && !cut_allowed)
        fail($sformatf("sop inside a frame after %0d beats", frame_len));
      in_frame  = 1'b1;
      frame_len = 0;
      if (tx_data[15:14] == 2'b01 && tx_data[7:0] == expected) expected_seen = 1'b1;
      if (nak_armed && tx_data[15:14] == 2'b01 && tx_data[7:0] == nak_seq) begin
        int latency = int'(cycle - nak_cycle - 1);
        nak_armed = 1'b0;
        nak_measured++;
        if (latency > nak_latency_max) nak_latency_max = latency;
        if (latency > 9)
          fail($sformatf("first replayed beat of seq %0d came %0d cycles after the NAK", nak_seq, latency));
      end
    end else if (!in_frame) begin
      fail($sformatf("beat %h outside a frame", tx_data));
      return;
    end
    if (frame_len >= MAX_FRAME) begin
      fail("frame longer than 78 beats");
      in_frame = 1'b0;
      return;
    end
    frame[frame_len] = tx_data;
    frame_len++;
    if (tx_eop != (frame_len == frame_length())) begin
      fail($sformatf("eop %b at beat %0d of a %0d-beat frame", tx_eop, frame_len, frame_length()));
      in_frame = 1'b0;
      return;
    end
    if (tx_eop) begin
      in_frame = 1'b0;
      frame_done();
    end
  endfunction

  // ==========================================================================
  // Per cycle
  // ==========================================================================

  // The modem starts once the bench has released the power-up reset, so it
  // never takes what the design drives before its reset has acted.
  bit enabled = 1'b0;

  always @(posedge phy_clk) begin
    cycle++;
    if (!enabled) begin
      tx_ready  <= 1'b0;
      rx_valid  <= 1'b0;
      rx_symbol <= 16'($urandom);
    end else begin

      // transfer and hold rule
      if (held && !cut_allowed && (!tx_valid || {tx_data, tx_sop, tx_eop, tx_abort} != held_beat))
        fail($sformatf("beat %h changed or withdrawn while ready was low", held_beat[18:3]));
      if (tx_valid && tx_ready) take_beat();
      else if (tx_ready && link_up) starved++;
      held      = tx_valid && !tx_ready;
      held_beat = {tx_data, tx_sop, tx_eop, tx_abort};

      // buffers freed, one CREDIT symbol for all freed in this cycle
      if (!credit_hold && free_count > 0) begin
        automatic int freed = 0;
        for (int k = free_count - 1; k >= 0; k--) begin
          if (free_at[k] <= cycle) begin
            freed++;
            free_at[k] = free_at[free_count - 1];
            free_count--;
          end
        end
        if (freed > 0) begin
          used -= freed;
          push(SYM_CREDIT | 16'(freed));
          credits_sent += freed;
        end
      end

      // return symbol
      if (hold) begin
        rx_symbol <= hold_symbol;
        rx_valid  <= 1'b1;
      end else if ((!queue_hold || release_count > 0 || release_rstack) && queue_head != queue_tail
                   && queue_due[queue_head % QUEUE] <= cycle) begin
        automatic logic [15:0] symbol = queue_sym[queue_head % QUEUE];
        queue_head++;
        if (queue_hold && release_count > 0) release_count--;
        else if (queue_hold && symbol[15:13] == 3'b111) release_rstack = 1'b0;
        if (trace) $display("%0t modem: symbol %h", $realtime, symbol);
        rx_symbol <= symbol;
        rx_valid  <= 1'b1;
        if (symbol[15:13] inside {3'b100, 3'b101} && measure_naks && stall == 0 && !nak_armed
            && symbol[7:0] == expected && expected_seen && link_up) begin
          nak_armed = 1'b1;
          nak_cycle = cycle;
          nak_seq   = symbol[7:0];
        end
      end else if ($urandom_range(99) < idle_pct) begin
        rx_symbol <= 16'($urandom_range(16'h3FFF));
        rx_valid  <= 1'b1;
      end else begin
        rx_symbol <= 16'($urandom);
        rx_valid  <= 1'b0;
      end

      if (nak_armed && cycle - nak_cycle > 64) begin
        fail($sformatf("no replay of seq %0d within 64 cycles of its NAK", nak_seq));
        nak_armed = 1'b0;
      end

      // ready for the next cycle
      if (nak_armed) tx_ready <= 1'b1;
      else if (stall > 0) begin
        tx_ready <= 1'b0;
        stall--;
      end else tx_ready <= ($urandom_range(99) >= drop_pct);
    end
  end

  // ==========================================================================
  // Commands from the test
  // ==========================================================================

  function automatic void inject(input logic [15:0] symbol);
    if (symbol[15:14] == 2'b10) naks_injected++;
    push(symbol);
  endfunction

  function automatic void link_reset_started();
    cut_allowed = 1'b1;
    link_up     = 1'b0;
    nak_armed   = 1'b0;
    held        = 1'b0;
  endfunction

  function automatic void report();
    $display("modem: %0d accepted (%0d since restart), %0d duplicates, %0d rejected, %0d NAKs, %0d restarts, %0d beats",
             accepted_total, accepted, duplicates, rejected, naks_sent, restarts, beats);
    $display("modem: %0d abort beats (%0d outside a frame, %0d cutting a frame)",
             aborts, stray_aborts, cut_frames);
    for (int c = 0; c < 4; c++)
      if (sb_stream[c] >= 0)
        $display("modem: carrier %0d stream %0d: %0d packets received, %0d skipped, next %0d of %0d",
                 c, sb_stream[c], sb_received[c], sb_skipped[c], sb_next[c], sb_packets[c]);
  endfunction

endmodule
