# ----------------------------------------------------------------------------
# bench.patch : release 1.1 saturating counters, testbench side
# ----------------------------------------------------------------------------
# Applied with patch -p1 to the release 1.0 tb/ and model/. The registers run
# takes the saturation phase only with +saturate, so design.json must list it
# as "+test=registers +saturate". Without +saturate the testbench is that of
# release 1.0. From release 3.0.1 the saturation phase also takes FRAMES
# across the wrap of its low half, which makes it the longest run, so it is
# listed last.
diff -ruN a/model/iqs_model.py b/model/iqs_model.py
--- a/model/iqs_model.py
+++ b/model/iqs_model.py
@@ -170,6 +170,37 @@
 
 
 # ----------------------------------------------------------------------------
+# Event counters
+# ----------------------------------------------------------------------------
+
+COUNTER_LIMIT = 0xFFFF
+
+
+def event_counter(events, release="1.1"):
+    """DROP or a REPLAYS field after `events` events since its reset.
+
+    Release 1.1 saturates at 0xFFFF, release 1.0 wraps to 0.
+
+    >>> [event_counter(n) for n in (0, 65534, 65535, 65536, 65541)]
+    [0, 65534, 65535, 65535, 65535]
+    >>> event_counter(65541, release="1.0")
+    5
+    """
+    if release == "1.0":
+        return events & COUNTER_LIMIT
+    return min(events, COUNTER_LIMIT)
+
+
+def frames_counter(frames):
+    """FRAMES after `frames` data frames closed since link reset, wrapping.
+
+    >>> frames_counter(2**32 + 3)
+    3
+    """
+    return frames & 0xFFFF_FFFF
+
+
+# ----------------------------------------------------------------------------
 # Coefficient table
 # ----------------------------------------------------------------------------
 
diff -ruN a/tb/iqs_frontend.sv b/tb/iqs_frontend.sv
--- a/tb/iqs_frontend.sv
+++ b/tb/iqs_frontend.sv
@@ -19,6 +19,7 @@
   int length [4] = '{0, 0, 0, 0};
   int sent   [4] = '{0, 0, 0, 0};
   int limit  [4] = '{0, 0, 0, 0};
+  int wrap   [4] = '{0, 0, 0, 0};   // loop length, 0 for none
   int period [4] = '{4, 4, 4, 4};
   int wait_cycles [4] = '{0, 0, 0, 0};
   bit running [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
@@ -38,6 +39,7 @@
     length[carrier]  = int'(stream_table[5 * index + 2]);
     sent[carrier]    = 0;
     limit[carrier]   = length[carrier];
+    wrap[carrier]    = 0;
     running[carrier] = 1'b0;
     $readmemh($sformatf("tests/cases/s%0d_smp.hex", index), samples,
               carrier * STREAM_SAMPLES, carrier * STREAM_SAMPLES + length[carrier] - 1);
@@ -55,7 +57,24 @@
   endfunction
 
   function automatic void stop_at(input int carrier, input int samples_total);
-    limit[carrier] = samples_total < length[carrier] ? samples_total : length[carrier];
+    limit[carrier] = samples_total < length[carrier] || wrap[carrier] > 0 ? samples_total : length[carrier];
+  endfunction
+
+  // Stream loop over a prefix. stop_at then counts the samples of every pass.
+  function automatic void loop(input int carrier, input int samples);
+    wrap[carrier] = samples;
+  endfunction
+
+  // Longest prefix, in whole multiples, that ends in eight zero samples (0 if
+  // none). At step 0x1000 it leaves the resampler as after reset, so the
+  // stream can loop over it.
+  function automatic int zero_tail_prefix(input int carrier, input int multiple);
+    for (int p = length[carrier] - length[carrier] % multiple; p >= 8; p -= multiple) begin
+      bit zero = 1'b1;
+      for (int k = p - 8; k < p; k++) if (samples[carrier * STREAM_SAMPLES + k] != '0) zero = 1'b0;
+      if (zero) return p;
+    end
+    return 0;
   endfunction
 
   always @(posedge dfe_clk) begin
@@ -69,8 +88,9 @@
         end else wait_cycles[c]--;
       end
       if (send) begin
-        fe_i[c]     <= samples[c * STREAM_SAMPLES + sent[c]][31:16];
-        fe_q[c]     <= samples[c * STREAM_SAMPLES + sent[c]][15:0];
+        automatic int index = wrap[c] > 0 ? sent[c] % wrap[c] : sent[c];
+        fe_i[c]     <= samples[c * STREAM_SAMPLES + index][31:16];
+        fe_q[c]     <= samples[c * STREAM_SAMPLES + index][15:0];
         fe_valid[c] <= 1'b1;
         sent[c]++;
       end else begin
diff -ruN a/tb/iqs_modem.sv b/tb/iqs_modem.sv
--- a/tb/iqs_modem.sv
+++ b/tb/iqs_modem.sv
@@ -58,6 +58,13 @@
   bit  measure_naks   = 1'b1;
   int  taps           = 6;
 
+  // Symbol burst ahead of every other symbol. A nonzero ack_at_replay ACKs
+  // the frame as soon as that replay of it starts.
+  logic [15:0] burst_symbol  = '0;
+  int          burst_count   = 0;
+  int          replay_starts = 0;
+  int          ack_at_replay = 0;
+
   // ==========================================================================
   // State and counters
   // ==========================================================================
@@ -145,6 +152,8 @@
   int          sb_mode    [4] = '{0, 0, 0, 0};
   int          sb_count   [4] = '{-1, -1, -1, -1};
   int          sb_frames  [4] = '{0, 0, 0, 0};
+  int          sb_period  [4] = '{0, 0, 0, 0};   // packets a loop, 0 for none
+  int          sb_loop    [4] = '{0, 0, 0, 0};   // samples a loop
 
   bit trace = 1'b0;
 
@@ -226,6 +235,7 @@
     sb_next[carrier]     = 0;
     sb_received[carrier] = 0;
     sb_skipped[carrier]  = 0;
+    sb_period[carrier]   = 0;
     if (stream < 0) return;
     sb_blocks[carrier]  = int'(stream_table[5 * stream + 1]);
     sb_packets[carrier] = int'(stream_table[5 * stream + 3]);
@@ -240,17 +250,34 @@
     if (sb_stream[carrier] >= 0) sb_mode[carrier] = SB_RESYNC;
   endfunction
 
+  // Looped stream, every pass repeating the packets of the first
+  function automatic void loop_stream(input int carrier, input int loop_samples);
+    sb_period[carrier] = 0;
+    sb_period[carrier] = closed_packets(carrier, loop_samples);
+    sb_loop[carrier]   = loop_samples;
+  endfunction
+
   // Packets of the stream closed by the first `samples` input samples
   function automatic int closed_packets(input int carrier, input int samples);
     int count = 0;
+    int loops = 0;
+    if (sb_period[carrier] > 0) begin
+      loops   = samples / sb_loop[carrier];
+      samples = samples % sb_loop[carrier];
+    end
     while (count < sb_packets[carrier] && int'(sb_need[carrier * STREAM_PKTS + count]) <= samples)
       count++;
-    return count;
+    return loops * sb_period[carrier] + count;
+  endfunction
+
+  // End of the packets a frame can match
+  function automatic int packet_limit(input int carrier, input int first);
+    return sb_period[carrier] > 0 ? first + sb_period[carrier] : sb_packets[carrier];
   endfunction
 
   function automatic bit payload_matches(input int carrier, input int packet);
     int p    = payload_beats(sb_blocks[carrier]);
-    int base = carrier * STREAM_BEATS + packet * p;
+    int base = carrier * STREAM_BEATS + (sb_period[carrier] > 0 ? packet % sb_period[carrier] : packet) * p;
     for (int j = 0; j < p; j++)
       if (frame[2 + j] !== sb_beats[base + j]) return 1'b0;
     return 1'b1;
@@ -273,7 +300,7 @@
     sb_frames[carrier]++;
 
     first = sb_next[carrier];
-    for (int k = first; k < sb_packets[carrier]; k++) begin
+    for (int k = first; k < packet_limit(carrier, first); k++) begin
       if (payload_matches(carrier, k)) begin
         found = k;
         break;
@@ -281,7 +308,7 @@
       if (sb_mode[carrier] == SB_EXACT) break;
     end
     if (found < 0 && sb_mode[carrier] == SB_EXACT) begin
-      for (int k = first + 1; k < sb_packets[carrier]; k++)
+      for (int k = first + 1; k < packet_limit(carrier, first); k++)
         if (payload_matches(carrier, k)) begin
           fail($sformatf("carrier %0d: packets %0d to %0d of stream %0d missing, next received is %0d",
                          carrier, first, k - 1, sb_stream[carrier], k));
@@ -292,14 +319,14 @@
     end
     if (found < 0) begin
       int p = payload_beats(sb_blocks[carrier]);
-      int base = carrier * STREAM_BEATS + first * p;
+      int base = carrier * STREAM_BEATS + (sb_period[carrier] > 0 ? first % sb_period[carrier] : first) * p;
       for (int j = 0; j < p; j++)
-        if (first < sb_packets[carrier] && frame[2 + j] !== sb_beats[base + j]) begin
+        if (first < packet_limit(carrier, first) && frame[2 + j] !== sb_beats[base + j]) begin
           fail($sformatf("carrier %0d packet %0d of stream %0d: payload beat %0d is %h, expected %h",
                          carrier, first, sb_stream[carrier], j, frame[2 + j], sb_beats[base + j]));
           break;
         end
-      if (first >= sb_packets[carrier])
+      if (first >= packet_limit(carrier, first))
         fail($sformatf("carrier %0d: packet beyond the end of stream %0d", carrier, sb_stream[carrier]));
       sb_next[carrier] = first + 1;
       return;
@@ -480,6 +507,14 @@
       in_frame  = 1'b1;
       frame_len = 0;
       if (tx_data[15:14] == 2'b01 && tx_data[7:0] == expected) expected_seen = 1'b1;
+      if (tx_data[15:14] == 2'b01 && link_up && 8'(tx_data[7:0] - expected) >= 8'd128) begin
+        replay_starts++;
+        if (ack_at_replay > 0 && replay_starts == ack_at_replay) begin
+          burst_symbol  = SYM_ACK | 16'(tx_data[7:0]);
+          burst_count   = 1;
+          ack_at_replay = 0;
+        end
+      end
       if (nak_armed && tx_data[15:14] == 2'b01 && tx_data[7:0] == nak_seq) begin
         int latency = int'(cycle - nak_cycle - 1);
         nak_armed = 1'b0;
@@ -552,7 +587,11 @@
       end
 
       // return symbol
-      if (hold) begin
+      if (burst_count > 0) begin
+        rx_symbol <= burst_symbol;
+        rx_valid  <= 1'b1;
+        burst_count--;
+      end else if (hold) begin
         rx_symbol <= hold_symbol;
         rx_valid  <= 1'b1;
       end else if ((!queue_hold || release_count > 0 || release_rstack) && queue_head != queue_tail
@@ -601,6 +640,19 @@
     push(symbol);
   endfunction
 
+  // Frees held buffers at once and returns them in one CREDIT symbol,
+  // whether or not they are due
+  function automatic void grant(input int count);
+    if (count < 1 || count > free_count) begin
+      fail($sformatf("%0d buffers to grant, %0d held", count, free_count));
+      return;
+    end
+    free_count -= count;
+    used       -= count;
+    push(SYM_CREDIT | 16'(count));
+    credits_sent += count;
+  endfunction
+
   function automatic void link_reset_started();
     cut_allowed = 1'b1;
     link_up     = 1'b0;
diff -ruN a/tb/iqs_tb.sv b/tb/iqs_tb.sv
--- a/tb/iqs_tb.sv
+++ b/tb/iqs_tb.sv
@@ -2550,10 +2550,443 @@
     $display("FIGURE bchange_rounds %0d", bchange_rounds);
   endtask
 
+  // ==========================================================================
+  // registers +saturate: event counters past their limit
+  // ==========================================================================
+
+  localparam int          SAT_STREAM  = 5;        // B = 1 at step 0x1000, a packet every 8 samples
+  localparam int          SAT_T_FAST  = 2;        // TIMEOUT, bulk timeouts
+  localparam int          SAT_T_COUNT = 32;       // TIMEOUT, counted timeouts
+  localparam int          SAT_DROPS   = 65_279;   // packets a carrier in the bulk
+  localparam int          SAT_SPARE   = 20_000;   // packets a carrier beyond it while FRAMES runs
+  localparam int          SAT_CREDIT  = 32;       // modem buffers while FRAMES runs
+  localparam int          SAT_WRAP    = 65_536;   // frames at the wrap of the FRAMES low half
+  localparam logic [15:0] SAT_LIMIT   = 16'hFFFF;
+
+  // Same rule as event_counter() in the model
+  function automatic logic [15:0] event_counter(input longint events);
+    return events >= longint'(SAT_LIMIT) ? SAT_LIMIT : 16'(events);
+  endfunction
+
+  int sat_reads = 0;
+
+  task automatic sat_read(input logic [11:0] address, output logic [31:0] data);
+    reg_read(address, data);
+    sat_reads++;
+  endtask
+
+  task automatic expect_replays(input longint timeouts, input longint naks, input string what);
+    logic [31:0] data;
+    logic [31:0] expected = {event_counter(timeouts), event_counter(naks)};
+    sat_read(REG_REPLAYS, data);
+    $display("%0t saturate: REPLAYS %h after %0d timeouts and %0d NAKs taken (%s)", $realtime, data, timeouts,
+             naks, what);
+    if (data !== expected)
+      fail($sformatf("%s: REPLAYS reads %h, expected %h after %0d timeouts and %0d NAKs taken", what, data, expected,
+                     timeouts, naks));
+  endtask
+
+  task automatic expect_drops(input longint drops [4], input string what);
+    logic [31:0] data [4];
+    for (int c = 0; c < 4; c++) begin
+      sat_read(REG_DROP + 12'(4 * c), data[c]);
+      if (data[c] !== {16'h0, event_counter(drops[c])})
+        fail($sformatf("%s: DROP %0d reads %h, expected %h after %0d drops", what, c, data[c],
+                       event_counter(drops[c]), drops[c]));
+    end
+    $display("%0t saturate: DROP %h %h %h %h after %0d %0d %0d %0d drops (%s)", $realtime, data[0][15:0],
+             data[1][15:0], data[2][15:0], data[3][15:0], drops[0], drops[1], drops[2], drops[3], what);
+  endtask
+
+  // No credit and no frame unacknowledged, so the timer is stopped and a NAK
+  // of back frees nothing
+  task automatic sat_at_rest(input string what);
+    logic [31:0] data;
+    link_cycles(12);
+    sat_read(REG_CREDIT, data);
+    if (data[13:0] != 14'h0) fail($sformatf("%s: CREDIT reads %h, link not at rest", what, data));
+  endtask
+
+  // Symbol burst on the pins
+  task automatic sat_symbols(input logic [15:0] symbol, input int count);
+    @(posedge phy_clk);
+    #0.1;
+    u_modem.burst_symbol = symbol;
+    u_modem.burst_count  = count;
+    wait (u_modem.burst_count == 0);
+    link_cycles(4);
+  endtask
+
+  // NAK of back lies in front..back, so it is taken and counted
+  task automatic sat_naks(input int count, inout longint naks);
+    sat_symbols(SYM_NAK | 16'(u_modem.expected), count);
+    naks += count;
+  endtask
+
+  // One frame held unacknowledged, then ACKed as its copy `replays` starts.
+  // At SAT_T_COUNT every copy is sent whole and the ACK acts well before the
+  // next timeout, so exactly `replays` timeouts occur.
+  task automatic sat_outstanding(input int replays, inout longint timeouts, input string what);
+    int accepted_before = u_modem.accepted;
+    int waited = 0;
+    if (replays < 1) begin
+      fail($sformatf("%s: %0d timeouts to go", what, replays));
+      return;
+    end
+    u_modem.ack_hold      = 1'b1;
+    u_modem.replay_starts = 0;
+    u_modem.ack_at_replay = replays;
+    release_credit();
+    wait_count(u_modem.accepted, accepted_before + 1, $sformatf("%s: frame on the released credit", what));
+    while (u_modem.ack_at_replay != 0 && waited < 100 * (replays + 10)) begin
+      link_cycles(1);
+      waited++;
+    end
+    if (u_modem.ack_at_replay != 0) fail($sformatf("%s: %0d of %0d replays seen", what, u_modem.replay_starts, replays));
+    sat_at_rest(what);
+    if (u_modem.replay_starts != replays)
+      fail($sformatf("%s: %0d replays for %0d timeouts", what, u_modem.replay_starts, replays));
+    timeouts += replays;
+  endtask
+
+  task automatic sat_timeout_value(input int value);
+    timeout_value = 32'(value);
+    reg_write(REG_TIMEOUT, timeout_value);
+  endtask
+
+  // Fast timeouts up to a little below `target`, with the NAK field still.
+  // At SAT_T_FAST the window rewinds before the frame reaches the pins, so
+  // the frame is sent, and ACKed at its first replay, only at SAT_T_COUNT.
+  task automatic sat_timeouts_near(input int target, input longint naks, inout longint timeouts);
+    logic [31:0] data;
+    realtime last_time;
+    longint last_count = timeouts;
+    real rate = 0.0;
+    int waited = 0;
+    sat_timeout_value(SAT_T_FAST);
+    u_modem.ack_hold      = 1'b1;
+    u_modem.ack_at_replay = 0;
+    release_credit();
+    last_time = $realtime;
+    forever begin
+      real wait_ns;
+      sat_read(REG_REPLAYS, data);
+      if (data[15:0] !== event_counter(naks))
+        fail($sformatf("NAK field reads %h while timeouts run, expected %h", data[15:0], event_counter(naks)));
+      if (longint'(data[31:16]) < last_count) begin
+        fail($sformatf("timeout count fell from %0d to %0d", last_count, data[31:16]));
+        break;
+      end
+      if (int'(data[31:16]) >= target - 200) break;
+      if ($realtime > last_time) rate = real'(longint'(data[31:16]) - last_count) / ($realtime - last_time);
+      last_count = longint'(data[31:16]);
+      last_time  = $realtime;
+
+      // half the time left, 0.1 to 20 us
+      wait_ns = rate > 0.0 ? 0.5 * real'(target - 200 - int'(data[31:16])) / rate : 1000.0;
+      #(wait_ns < 100.0 ? 100.0 : wait_ns > 20000.0 ? 20000.0 : wait_ns);
+    end
+
+    u_modem.replay_starts = 0;
+    u_modem.ack_at_replay = 1;
+    sat_timeout_value(SAT_T_COUNT);
+    while (u_modem.ack_at_replay != 0 && waited < 2000) begin
+      link_cycles(1);
+      waited++;
+    end
+    if (u_modem.ack_at_replay != 0) fail("timeouts: no replay at the longer TIMEOUT");
+    sat_at_rest("timeouts stopped");
+
+    sat_read(REG_REPLAYS, data);
+    timeouts = longint'(data[31:16]);
+    if (int'(data[31:16]) >= target || int'(data[31:16]) < target - 1000)
+      fail($sformatf("timeouts stopped at %0d, not a little below %0d", data[31:16], target));
+    if (data[15:0] !== event_counter(naks))
+      fail($sformatf("NAK field reads %h after the timeouts, expected %h", data[15:0], event_counter(naks)));
+  endtask
+
+  // Further packets on every carrier at once, each one dropped
+  task automatic sat_drop_steps(input int count [4], inout longint drops [4], input string what);
+    for (int c = 0; c < 4; c++) begin
+      u_fe.stop_at(c, u_fe.sent[c] + 8 * count[c]);
+      drops[c] += count[c];
+    end
+    for (int c = 0; c < 4; c++) wait_samples_done(c);
+    dfe_cycles(40);
+    expect_drops(drops, what);
+  endtask
+
+  // The link at rest after the last frame that the credit allows
+  task automatic sat_frames_rest(input string what);
+    int previous;
+    do begin
+      previous = u_modem.accepted;
+      link_cycles(100);
+    end while (u_modem.accepted != previous);
+    sat_at_rest(what);
+  endtask
+
+  task automatic sat_frames_read(input string what);
+    logic [31:0] data;
+    sat_read(REG_FRAMES, data);
+    $display("%0t saturate: FRAMES %h after %0d frames taken (%s)", $realtime, data, u_modem.accepted, what);
+    if (data !== 32'(u_modem.accepted))
+      fail($sformatf("%s: FRAMES reads %h, the modem took %0d frames since the restart", what, data,
+                     u_modem.accepted));
+  endtask
+
+  // FRAMES across the wrap of its low half. Every carrier sends B = 1
+  // frames on full credit until the count is a little below 0x10000, then
+  // one frame is let through at a time, with FRAMES read at rest before and
+  // after each, up to 0x10002. The carriers keep overflowing their FIFOs,
+  // so every frame is a later packet of its stream, found by the scoreboard.
+  task automatic sat_frames(output int taken [4]);
+    int      first [4];
+    int      stalled = 0;
+    realtime start = $realtime;
+    for (int c = 0; c < 4; c++) first[c] = u_modem.carrier_frames[c];
+    sat_timeout_value(4096);
+    sat_frames_read("before the bulk");
+
+    u_modem.full_credit = SAT_CREDIT;
+    u_modem.ack_hold    = 1'b0;
+    u_modem.inject(SYM_CREDIT | 16'(SAT_CREDIT - u_modem.used));
+    #0.1;
+    u_modem.credit_hold = 1'b0;
+    while (u_modem.accepted < SAT_WRAP - 2 * SAT_CREDIT) begin
+      int previous = u_modem.accepted;
+      link_cycles(10);
+      if (u_modem.accepted != previous) stalled = 0;
+      else if ((stalled += 10) >= 1000) begin
+        fail($sformatf("FRAMES bulk: no frame taken in 1000 link cycles, %0d taken", previous));
+        break;
+      end
+    end
+    #0.1;
+    u_modem.credit_hold = 1'b1;
+    sat_frames_rest("FRAMES bulk done");
+    sat_frames_read("below the wrap");
+
+    while (u_modem.accepted < SAT_WRAP - 3) begin
+      int previous = u_modem.accepted;
+      int grants = SAT_WRAP - 3 - previous;
+      u_modem.grant(grants < u_modem.free_count ? grants : u_modem.free_count);
+      sat_frames_rest("FRAMES up to 0xFFFD");
+      if (u_modem.accepted == previous) break;
+    end
+    sat_frames_read("three below the wrap");
+    while (u_modem.accepted < SAT_WRAP + 2) begin
+      int previous = u_modem.accepted;
+      u_modem.grant(1);
+      wait_count(u_modem.accepted, previous + 1, "frame on a granted credit");
+      if (u_modem.accepted == previous) break;
+      sat_frames_rest("FRAMES stepped");
+      sat_frames_read("one frame at a time");
+    end
+    if (u_modem.accepted != SAT_WRAP + 2) fail($sformatf("FRAMES steps ended at %0d frames", u_modem.accepted));
+
+    for (int c = 0; c < 4; c++) taken[c] = u_modem.carrier_frames[c] - first[c];
+    $display("saturate: %0d frames across the FRAMES wrap, %0d %0d %0d %0d of carriers 0 to 3, in %0.1f us",
+             u_modem.accepted, taken[0], taken[1], taken[2], taken[3], ($realtime - start) / 1000.0);
+    for (int c = 0; c < 4; c++)
+      if (taken[c] < 16000) fail($sformatf("carrier %0d: %0d frames across the FRAMES wrap", c, taken[c]));
+  endtask
+
+  task automatic run_saturate();
+    logic [31:0] data;
+    longint naks;
+    longint timeouts;
+    longint drops [4];
+    int count [4];
+    longint total_naks = 0;
+    longint total_timeouts = 0;
+    longint drops_total [4];
+    logic [15:0] drop_before [4];
+    int received_before [4];
+    int taken [4];
+    int loop_samples;
+    int accesses_before = u_apb.accesses;
+    realtime start = $realtime;
+
+    phase("saturate: set-up");
+    u_modem.full_credit  = 1;
+    u_modem.return_delay = 4;
+    u_modem.drop_pct     = 0;
+    u_modem.measure_naks = 1'b0;
+    u_modem.credit_hold  = 1'b1;
+    u_modem.ack_hold     = 1'b0;
+    sat_timeout_value(4096);
+    pulse_link_reset(40.0);
+    wait_link_up(20000);
+    write_coefficients(stream_phases(SAT_STREAM));
+    for (int c = 0; c < 4; c++) assign_stream(c, SAT_STREAM, u_modem.SB_DROPS);
+    loop_samples = u_fe.zero_tail_prefix(0, 8 * stream_blocks(SAT_STREAM));
+    if (loop_samples == 0) fail("no loop point in the saturation stream");
+    for (int c = 0; c < 4; c++) begin
+      u_fe.loop(c, loop_samples);
+      u_modem.loop_stream(c, loop_samples);
+    end
+    ctrl_value = 32'h00F;
+    write_config();
+
+    // cleared by the dfe reset of the registers run
+    for (int c = 0; c < 4; c++) drops[c] = 0;
+    expect_drops(drops, "set-up");
+
+    // Every carrier takes a sample a cycle while the link side runs. The
+    // credit from the restart carries one frame and no more returns, so the
+    // FIFOs fill and every later packet is dropped. The end of the bulk is
+    // set once the frames of the FRAMES phase are known.
+    for (int c = 0; c < 4; c++) begin
+      u_fe.stop_at(c, 8 * (SAT_DROPS + SAT_SPARE));
+      u_fe.go(c, 1);
+    end
+    wait_count(u_modem.accepted, 1, "first frame after the restart");
+    sat_at_rest("set-up");
+
+    // NAKs first, so the timeouts later count with the NAK field full
+    phase("saturate: NAKs taken past the limit");
+    naks     = 0;
+    timeouts = 0;
+    expect_replays(timeouts, naks, "after link reset");
+    sat_naks(65534, naks);
+    expect_replays(timeouts, naks, "NAKs just below the limit");
+    sat_symbols(SYM_NAK | 16'(u_modem.expected + 8'd1), 3);
+    sat_symbols(SYM_NAK | 16'(u_modem.expected - 8'd1), 3);
+    expect_replays(timeouts, naks, "NAKs outside front..back, not counted");
+    sat_naks(1, naks);
+    expect_replays(timeouts, naks, "NAKs at the limit");
+    sat_naks(6, naks);
+    expect_replays(timeouts, naks, "NAKs past the limit");
+
+    phase("saturate: timeouts counted with the NAK field full");
+    sat_timeout_value(SAT_T_COUNT);
+    sat_outstanding(3, timeouts, "timeouts with the NAK field full");
+    expect_replays(timeouts, naks, "timeouts with the NAK field full");
+    total_naks     += naks;
+    total_timeouts += timeouts;
+    sat_read(REG_FRAMES, data);
+    if (data != 32'(u_modem.accepted)) fail($sformatf("FRAMES reads %0d, %0d frames closed", data, u_modem.accepted));
+
+    phase("saturate: link reset clears REPLAYS");
+    u_modem.ack_hold = 1'b0;
+    sat_timeout_value(4096);
+    for (int c = 0; c < 4; c++) begin
+      sat_read(REG_DROP + 12'(4 * c), data);
+      drop_before[c] = data[15:0];
+    end
+    pulse_link_reset(40.0);
+    wait_link_up(20000);
+    wait_count(u_modem.accepted, 1, "first frame after the restart");
+    sat_at_rest("after link reset");
+    naks     = 0;
+    timeouts = 0;
+    expect_replays(timeouts, naks, "after link reset");
+    for (int c = 0; c < 4; c++) begin
+      sat_read(REG_DROP + 12'(4 * c), data);
+      if (data[15:0] <= drop_before[c])
+        fail($sformatf("DROP %0d reads %0d after the link reset, %0d before", c, data[15:0], drop_before[c]));
+    end
+
+    // Timeouts next, so the NAKs later count with the timeout field full
+    phase("saturate: timeouts past the limit");
+    sat_timeouts_near(16'hFFFE, naks, timeouts);
+    expect_replays(timeouts, naks, "timeouts stopped below the limit");
+    sat_timeout_value(SAT_T_COUNT);
+    sat_outstanding(16'hFFFE - int'(timeouts), timeouts, "timeouts up to 0xFFFE");
+    expect_replays(timeouts, naks, "timeouts just below the limit");
+    sat_outstanding(1, timeouts, "timeouts at the limit");
+    expect_replays(timeouts, naks, "timeouts at the limit");
+    sat_outstanding(5, timeouts, "timeouts past the limit");
+    expect_replays(timeouts, naks, "timeouts past the limit");
+
+    phase("saturate: NAKs counted with the timeout field full");
+    sat_naks(5, naks);
+    expect_replays(timeouts, naks, "NAKs with the timeout field full");
+    total_naks     += naks;
+    total_timeouts += timeouts;
+
+    // The bulk gives each carrier SAT_DROPS packets besides its frames
+    phase("saturate: FRAMES across the wrap of its low half");
+    sat_frames(taken);
+    expect_replays(timeouts, naks, "after the FRAMES wrap");
+    for (int c = 0; c < 4; c++) begin
+      if (u_fe.sent[c] > 8 * (SAT_DROPS + taken[c]))
+        fail($sformatf("carrier %0d sent %0d samples before the FRAMES wrap ended", c, u_fe.sent[c]));
+      u_fe.stop_at(c, 8 * (SAT_DROPS + taken[c]));
+    end
+
+    // The link is at rest, so every packet closed from here on is dropped
+    phase("saturate: DROP of every carrier past the limit");
+    for (int c = 0; c < 4; c++) wait_samples_done(c);
+    dfe_cycles(40);
+    for (int c = 0; c < 4; c++) begin
+      sat_read(REG_DROP + 12'(4 * c), data);
+      drops[c] = longint'(data[15:0]);
+      count[c] = 65534 - c - int'(data[15:0]);
+    end
+    $display("%0t saturate: DROP %0d %0d %0d %0d after the bulk", $realtime, drops[0], drops[1], drops[2], drops[3]);
+
+    // The FIFO packets and the frames sent were not dropped
+    if (drops[0] < 64'(SAT_DROPS - 1000) || drops[1] < 64'(SAT_DROPS - 1000) || drops[2] < 64'(SAT_DROPS - 1000)
+        || drops[3] < 64'(SAT_DROPS - 1000) || count[0] < 1 || count[1] < 1 || count[2] < 1 || count[3] < 1) begin
+      fail("DROP after the bulk, expected a little below 0xFFFB on every carrier");
+    end else begin
+      // Carrier c lags c drops behind carrier 0, so every carrier is read
+      // at 0xFFFE, 0xFFFF and past it while the others are at other counts
+      sat_drop_steps(count, drops, "0xFFFE to 0xFFFB");
+      count = '{1, 1, 1, 1};
+      for (int step = 1; step <= 4; step++) begin
+        phase($sformatf("saturate: DROP of carrier %0d at the limit", step - 1));
+        sat_drop_steps(count, drops, $sformatf("carrier %0d at the limit", step - 1));
+      end
+      count = '{6, 6, 6, 6};
+      sat_drop_steps(count, drops, "every carrier past the limit");
+    end
+
+    // Every frame still arrives bit exact. The link reset lost one full FIFO
+    // on each carrier, uncounted, which is as many packets as the drain sends.
+    phase("saturate: drain, FRAMES and the clearing resets");
+    for (int c = 0; c < 4; c++) received_before[c] = u_modem.sb_received[c];
+    sat_timeout_value(4096);
+    u_modem.ack_hold    = 1'b0;
+    u_modem.credit_hold = 1'b0;
+    quiesce(4'b1111);
+    for (int c = 0; c < 4; c++) begin
+      int closed  = u_modem.closed_packets(c, u_fe.sent[c]);
+      int drained = u_modem.sb_received[c] - received_before[c];
+      $display("carrier %0d: %0d packets closed, %0d received, %0d of them in the drain", c, closed,
+               u_modem.sb_received[c], drained);
+      if (drained == 0) fail($sformatf("carrier %0d: no packet received in the drain", c));
+      if (longint'(closed - u_modem.sb_received[c] - drained) != drops[c])
+        fail($sformatf("carrier %0d: %0d packets closed, %0d received, %0d lost at the link reset, but %0d drops caused",
+                       c, closed, u_modem.sb_received[c], drained, drops[c]));
+    end
+    expect_replays(timeouts, naks, "after the drain");
+    sat_frames_read("at the end");
+
+    drops_total = drops;
+    #0.7;
+    dfe_rst_n = 1'b0;
+    #50.0;
+    dfe_rst_n = 1'b1;
+    poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release");
+    for (int c = 0; c < 4; c++) drops[c] = 0;
+    expect_drops(drops, "after dfe reset");
+    expect_replays(timeouts, naks, "after dfe reset");
+
+    $display("saturate: %0d NAKs taken, %0d timeouts, %0d %0d %0d %0d drops caused in %0.1f us", total_naks,
+             total_timeouts, drops_total[0], drops_total[1], drops_total[2], drops_total[3],
+             ($realtime - start) / 1000.0);
+    $display("saturate: %0d APB accesses, %0d of them counter reads", u_apb.accesses - accesses_before, sat_reads);
+  endtask
+
   initial begin
     automatic int seed = 1;
     automatic int limit_us = 400;
+    automatic bit saturate = $test$plusargs("saturate");
     void'($value$plusargs("test=%s", test_name));
+    if (saturate) limit_us = 2400;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("limit_us=%d", limit_us));
     void'($urandom(seed));
@@ -2571,7 +3004,10 @@
       "lowgear":   run_lowgear();
       "gearswitch": run_gearswitch();
       "resets":    run_resets();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        if (saturate) run_saturate();
+      end
       "replay":    run_replay();
       "blocks":    run_blocks();
       "protocol":  run_protocol();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,7 +5,6 @@
 +test=lowgear
 +test=gearswitch +testmode
 +test=resets +corners
-+test=registers
 +test=replay
 +test=blocks
 +test=protocol +symbols
@@ -13,3 +12,4 @@
 +test=blocks +seed=3
 +test=lowgear +seed=4
 +test=bchange +busy +clockstop
++test=registers +saturate
