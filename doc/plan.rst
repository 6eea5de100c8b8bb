.. ----------------------------------------------------------------------------
.. plan.rst : Bindweed-IQS specification
.. ----------------------------------------------------------------------------

=========================================
Bindweed-IQS multi-carrier I/Q serializer
=========================================

1. Design
=========

Bindweed-IQS takes four I/Q carriers from the digital front end (DFE),
resamples and compresses each one, and sends them as CRC-protected packets
over a 16-bit valid/ready link to the serial PHY. Every packet stays in a
replay ring until the modem acknowledges it. The block is one flat level,
``bindweed_iqs``, of about 50,000 cells and eight 128x64 two-clock register
file macros in ASAP7, signed off at SS, 0.63 V, 100 C.

The data path is listed below in data-flow order. Pipeline depths are the
RTL's and are stated in the unit sections.

.. table:: Units

   ==================  =========  ======  ==============================================
   Unit                Clock      Copies  Function
   ==================  =========  ======  ==============================================
   resampler           dfe_clk    4       polyphase fractional resampler, I and Q
   coefficient table   dfe_clk    1       16 x TAPS x 12-bit flop table, APB written
   compressor          dfe_clk    4       block floating point, 8 samples a block
   packer              dfe_clk    4       blocks into 64-bit words, whole packets
   carrier FIFO        both       4       one 128x64 macro, Gray pointers
   framer              lclk       1       round robin, header, CRC-32, ring writes
   replay ring         lclk       1       512x64 content ring, 32 frame positions
   link tracker        lclk       1       symbols, credits, ACK, NAK, timeout, restart
   transmitter         lclk       1       64-bit words to 16-bit beats, abort beat
   clocks and resets   all        1       gear mux, test muxes, reset synchronizers
   registers           pclk       1       APB slave and the two register bridges
   ==================  =========  ======  ==============================================

The parameter ``TAPS`` sets the taps of every resampler (4 to 8, default 6).

2. Clocks
=========

The five clocks below are the only clocks of the design.

.. table:: Clocks

   ========  ====================  ==========  ================================
   Clock     Source                Period      Drives
   ========  ====================  ==========  ================================
   lclk_hs   link PLL, high gear   1.000 ns    link domain through the gear mux
   lclk_ls   link PLL, low gear    1.600 ns    link domain through the gear mux
   dfe_clk   front end             2.0345 ns   resamplers to FIFO write side
   pclk      APB                   10 ns       registers
   scan_clk  tester                10 ns       every register in shift
   ========  ====================  ==========  ================================

The link clock (``lclk``) is the output of the glitch-free gear mux. The mux
is two integrated clock gates (one per gear) and an OR gate. Each gate's
enable is synchronized in its own gear clock by two flops and is fed back
from the other side, so a gate opens only after the other gate has closed on
a low phase. No mux output pulse is therefore shorter than the faster half
period. The gear select comes from the ``CTRL`` register in the pclk domain.

``lclk`` leaves the block on ``phy_clk``, the PHY's parallel-side clock. The
PHY transmit and receive ports are timed against it, so a PHY on ``phy_clk``
sees the clock stop during a gear switch and loses no beat.

A test clock mux after the gear mux, and one at the root of each other
domain, selects ``scan_clk`` while ``test_mode`` is high. The gear-mux flops
stay on the gear clocks in every mode.

3. Crossings
============

Every crossing uses one of the schemes below.

.. table:: Crossings

   ==============================  ===================  ==================================
   Signal                          From, to             Scheme
   ==============================  ===================  ==================================
   FIFO words                      dfe_clk, lclk        macro, qualified by the pointers
   FIFO closed-packet count        dfe_clk, lclk        Gray count, two-flop synchronizer
   FIFO read pointer               lclk, dfe_clk        Gray count, two-flop synchronizer
   domain reset state              each to each         two-flop synchronizer
   bridge request                  pclk, dfe_clk/lclk   level, two-flop synchronizer
   bridge acknowledge              dfe_clk/lclk, pclk   level, two-flop synchronizer
   bridge command and snapshot     pclk, dfe_clk/lclk   held stable while request is high
   bridge read data                dfe_clk/lclk, pclk   held stable while acknowledge is high
   gear select                     pclk, lclk_hs/ls     two-flop synchronizer per gear
   gate feedback                   lclk_hs, lclk_ls     two-flop synchronizer per gear
   status bits                     dfe_clk/lclk, pclk   two-flop synchronizer, static
   reset pins                      outside, each        reset synchronizer
   ==============================  ===================  ==================================

The carrier FIFO crosses a Gray count of closed packets, not a word pointer,
from the write side to the read side. The count steps by one for each
packet, so exactly one bit changes at a time. The reader derives the words
available from the count and the carrier's packet size. A word pointer that
jumped by a whole packet would change several Gray bits at once, and a
reader sampling between them could see a count that was never written. The
read pointer steps by one word and is crossed as a Gray word pointer.

Each Gray bus must arrive within 400 ps of itself (skew) in both gears.

4. Modes
========

All three modes use one layout and one clock tree.

.. table:: Modes

   =======  =====================================  ===================================
   Mode     Case analysis                          Clocks timed
   =======  =====================================  ===================================
   func_hs  test_mode 0, scan_en 0, low gate shut  lclk_hs, lclk_ls (mux flops), dfe_clk, pclk
   func_ls  test_mode 0, scan_en 0, high gate shut lclk_ls, lclk_hs (mux flops), dfe_clk, pclk
   shift    test_mode 1, scan_en 1                 scan_clk, lclk_hs and lclk_ls (mux flops)
   =======  =====================================  ===================================

In test mode every reset synchronizer output is held inactive, so scan shift
and capture are not disturbed by the reset pins.

5. Resets
=========

The resets ``dfe_rst_n``, ``link_rst_n`` and ``presetn`` are active low and
asynchronous at the pins. Each passes a two-flop reset synchronizer in its
own domain. Every other register is reset synchronously from that output.
The table gives what a reset of one domain alone does.

.. table:: One domain in reset

   ==========  ======================================  =====================================
   Reset       Own domain                              Other domains
   ==========  ======================================  =====================================
   dfe_rst_n   resamplers, table (all zero),           every FIFO flushed; a frame being
               compressors, packers cleared; samples   written is aborted; APB accesses to
               at the pins ignored                     dfe registers end with PSLVERR; the
                                                       bridge restores the configuration
                                                       when the domain leaves reset
   link_rst_n  ring emptied, credit 0, next seq 0,     every FIFO flushed, open packets
               phy_tx_valid low, symbols ignored;      dropped; APB accesses to link
               the link restarts (section 9.6)         registers end with PSLVERR; the
                                                       bridge restores the configuration
   presetn     registers to their reset values, APB    keep running with their last
               ignored                                 configuration; nothing is sent
   ==========  ======================================  =====================================

A carrier FIFO is flushed while either of its domains is in reset. Each side
holds its pointers at zero while it sees the other side in reset through a
synchronizer, and the FIFO stays empty to the reader and full to the writer
until both sides are out of reset.

A port never accepts a transfer while the logic behind it is in reset. After
a reset ends, an access in the first cycle is served normally (an APB access
to a domain whose reset state has not yet reached pclk ends with PSLVERR).

6. Data path
============

6.1 Resampler
-------------

Each resampler holds a delay line ``x[0..TAPS-1]`` for I and for Q
(``x[0]`` the newest) and an output position ``pos`` in U4.12 format. Its
phase step ``step`` (U4.12, register ``STEP``) is at least 1.0; a
programmed value below 0x1000 is used as 0x1000. On every input sample the
resampler:

1. shifts the sample into the delay line,
2. if ``pos < 0x1000``, emits one output sample with phase ``p = pos[11:8]``
   and sets ``pos = pos + step - 0x1000``,
3. otherwise sets ``pos = pos - 0x1000``.

The output for each of I and Q is

.. code-block:: text

   y = sat16((sum over k of c[p][k] * x[k] + 1024) >>> 11)

with ``c[p][k]`` the signed 12-bit coefficient of phase ``p`` and tap ``k``,
and ``sat16`` saturating to -32768..32767. The delay line and ``pos`` are
zero after reset and whenever the carrier is inactive. A carrier is active
when its enable bit is set, except carriers 2 and 3 in low gear. An inactive
carrier's resampler is clock gated, its input samples are ignored, and its
partial block and open packet are discarded.

Each tap has one multiplier for I and one for Q, so the resampler accepts a
sample in every dfe_clk cycle.

6.2 Coefficient table
---------------------

The table holds 16 phases of ``TAPS`` signed 12-bit coefficients and is
written over APB (``COEF``). Each phase row is a clock-gated group, enabled
by a write to that row. The table is cleared by dfe reset. A resampler reads
its row in the cycle after it accepts a sample. An output that is being
computed while its row is written may use the old or the new value of each
coefficient, so software disables the carrier while it rewrites coefficients
when exact results are needed.

6.3 Compressor
--------------

The compressor takes 8 consecutive output samples of its resampler as one
block. The exponent ``e`` is the smallest value in 0..7 for which every one
of the 16 values ``v`` (8 I and 8 Q) satisfies ``-256 <= (v >>> e) <= 255``.
Each mantissa is ``v >>> e`` (arithmetic shift, truncation), 9 bits. A block
is 148 bits, laid out as follows.

.. table:: Block layout

   ==================  ======  =====================================
   Bits                Width   Field
   ==================  ======  =====================================
   3:0                 4       exponent ``e``
   4+18k+8 : 4+18k     9       I mantissa of sample k (k = 0..7)
   13+18k+8 : 13+18k   9       Q mantissa of sample k
   ==================  ======  =====================================

6.4 Packer
----------

A packet is ``B`` consecutive blocks of one carrier (``B`` from 1 to 8,
register ``BLOCKS``). Its ``148 B`` bits are packed LSB first into
``W(B) = ceil(148 B / 64)`` 64-bit words, and the last word is padded with
zeros. Every packet starts on a word boundary.

.. table:: Packet sizes

   ===  =====  ============  ===========  ===========
   B    W(B)   Payload beats  Frame beats  Ring words
   ===  =====  ============  ===========  ===========
   1    3      10            14           4
   2    5      19            23           6
   3    7      28            32           8
   4    10     37            41           11
   5    12     47            51           13
   6    14     56            60           15
   7    17     65            69           18
   8    19     74            78           20
   ===  =====  ============  ===========  ===========

At the first block of a packet, the packer checks the FIFO's free words (its
own write pointer against the synchronized read pointer). If fewer than
``W(B)`` are free, the whole packet is dropped and the carrier's drop
counter (``DROP``) counts it. Otherwise the words are written as they fill,
and the closed-packet count is advanced when the last word is written.

A new ``B`` is applied in each domain only while the carrier is disabled
and, as that domain sees it, the FIFO is empty and no packet is open.
``STATUS`` shows when both domains have applied it.

6.5 Carrier FIFO
----------------

The FIFO is one 128x64 macro. The write side keeps a binary word pointer
and a closed-packet count. The read side keeps a binary word pointer and its
own count of packets taken. The words available to the reader are
``(packets published - packets taken) x W(B)``.

7. Frames
=========

7.1 Format
----------

A frame is a sequence of 16-bit beats: two header beats, the payload beats
of one packet, and two CRC beats.

.. table:: Frame beats

   =========  ========  =====================================================
   Beat       Bits      Content
   =========  ========  =====================================================
   0          15:14     frame type (01 data, 10 restart)
   0          13:12     carrier
   0          11:8      block count B
   0          7:0       sequence number
   1          15:8      payload beats ``P = ceil(148 B / 16)``
   1          7:0       frame count of this carrier, modulo 256
   2..P+1     15:0      payload bits 16j+15 .. 16j of the packet (j = beat - 2)
   P+2        15:0      CRC bits 15:0
   P+3        15:0      CRC bits 31:16
   =========  ========  =====================================================

The payload's last beat is padded with zeros. The CRC is CRC-32 of IEEE
802.3 (reflected, initial value 0xFFFFFFFF, final inversion) over the bytes
of beats 0 to P+1, each beat low byte first. It equals zlib's ``crc32`` over
those bytes.

A restart frame has four beats: beat 0 is 0x8000, beat 1 is 0x0000, and two
CRC beats. It carries no payload and needs no credit.

7.2 Link transfer
-----------------

A beat is transferred on a rising ``phy_clk`` edge with ``phy_tx_valid`` and
``phy_tx_ready`` both high. ``phy_tx_sop`` marks beat 0 and ``phy_tx_eop``
the last CRC beat. An abort beat has ``phy_tx_abort`` high, ``phy_tx_data``
zero and neither ``sop`` nor ``eop``. It ends the frame in flight, which the
modem discards. ``phy_tx_valid`` never falls before its beat is taken, and
data and flags are held while ready is low.

8. Replay ring
==============

The content ring holds 512 words of 64 bits in four banks (bank = word
address bits 8:7). A frame occupies consecutive ring words, four beats a
word, beat 0 in bits 15:0. The frame-position ring has 32 entries in flops,
each holding a frame's start word, its length in beats and its sequence
number. Three indices walk it, after the windowed packet buffer of the RapidIO
IP library (RioPacketBufferWindow, PacketBufferContinousWindow):

* front: the oldest unacknowledged frame,
* window: the next frame to send,
* back: the next free entry.

The framer writes one ring word a cycle and closes a frame by writing its
entry and advancing back. The reader sends only closed frames, from window
to back. A writer abort (the carrier FIFO is flushed while a frame is being
written) rolls the write pointer back to the end of the last closed frame,
and never reaches the link.

The framer starts a new frame only when all of the following hold in the
same cycle, from registered values: the credit count is above zero, the
content ring has room for 20 words, a frame-position entry is free, and the
link is not restarting. The decision is registered, so a packet is released
one cycle after the credit count that allows it. The sequence number and
the credit are committed when the frame closes, and not by an aborted frame.
Carriers are served round robin among those with a whole packet waiting.

9. Link protocol
================

9.1 Receive symbols
-------------------

Each 16-bit receive symbol with ``phy_rx_valid`` high is decoded as below.

.. table:: Receive symbols

   ===========  ======  =====================================================
   Bits 15:13   Name    Action
   ===========  ======  =====================================================
   00x          IDLE    none
   01x          ACK     frames up to and including seq ``[7:0]`` are received
   10x          NAK     frames before seq ``[7:0]`` are received, rewind to it
   110          CREDIT  add ``[7:0]`` to the credit count (saturates at 255)
   111          RSTACK  answer to a restart frame, credit count = ``[7:0]``
   ===========  ======  =====================================================

9.2 Acknowledge
---------------

ACK(s) frees every outstanding frame whose sequence number is s or older
(modulo 256, within the window). An ACK for a frame that is not outstanding
is ignored.

9.3 NAK and rewind
------------------

NAK(s) frees the frames before s, then rewinds the window to the front. A
frame in flight is ended by an abort beat, which waits until the beat held
in the output register is taken. The first replayed beat follows within 9
link cycles of the NAK symbol at the pins with ``phy_tx_ready`` high. A
replay uses no new credit.

.. table:: NAK pipeline

   =====  ================================================================
   Cycle  Action
   =====  ================================================================
   1      symbol captured in the pin register
   2      symbol decoded, NAK registered
   3      window rewound to front, abort beat into the output register
   4      ring read address registered at the bank pins
   5      bank read, data registered beside the banks
   6      bank select registered
   7      first replayed beat in the output register, phy_tx_valid high
   =====  ================================================================

9.4 Timeout
-----------

While frames are sent and unacknowledged, a timer counts link cycles and
restarts on every ACK that frees a frame. When it reaches ``TIMEOUT`` the
window is rewound to the front as for a NAK, without freeing a frame.

9.5 Meeting requests
--------------------

* ACK and NAK never share a cycle, because one symbol arrives a cycle.
* A NAK during a replay rewinds again to the front.
* A NAK during a writer abort rewinds the reader only, and the two do not
  interact, because the reader never reaches an unclosed frame.
* A credit that arrives in the cycle a frame starts counts from the next
  cycle, and the frame uses the registered count.

9.6 Restart
-----------

After link reset the block sends restart frames, one every ``TIMEOUT``
cycles, until it receives RSTACK. Until then it ignores ACK, NAK and CREDIT,
and starts no data frame. A modem that receives a restart frame sets its
expected sequence number to 0, frees every buffer and answers RSTACK with
its full credit. The block then sets its credit count from the RSTACK and
sends data frames from sequence number 0.

10. Registers
=============

The APB slave has 12 address bits and 32 data bits. Registers of the pclk
domain answer in the access phase. Registers of the dfe and link domains are
reached through a register bridge, and the access waits (``apb_pready`` low)
until the bridge answers. Unmapped addresses read zero and ignore writes.

.. table:: Register map

   ==============  ========  =====  ======  ==================================================
   Offset          Name      Reset  Domain  Fields
   ==============  ========  =====  ======  ==================================================
   0x000           ID        -      pclk    RO, 0x4951_5300 + TAPS
   0x004           CTRL      0      pclk    [3:0] carrier enable, [8] low gear
   0x008           BLOCKS    8888h  pclk    [4c+3:4c] B of carrier c (1 to 8)
   0x00C           TIMEOUT   4096   pclk    [15:0] replay timeout and restart interval, cycles
   0x010 + 4c      STEP      1000h  pclk    [15:0] phase step of carrier c, U4.12
   0x020           STATUS    -      pclk    RO, see below
   0x030 + 4c      DROP      0      dfe     RO, [15:0] packets dropped by carrier c
   0x040           FRAMES    0      link    RO, [31:0] data frames closed
   0x044           REPLAYS   0      link    RO, [15:0] NAKs taken, [31:16] timeouts
   0x048           CREDIT    0      link    RO, [7:0] credit count, [13:8] frames outstanding
   0x400 + 4(8p+k)  COEF      0      dfe     [11:0] coefficient of phase p, tap k (k < TAPS)
   ==============  ========  =====  ======  ==================================================

``STATUS`` holds: [3:0] carrier idle (disabled, FIFO empty and the
programmed B applied in both domains), [8] gear in use, [9] link restarting,
[12] dfe domain in reset, [13] link domain in reset. A coefficient with
``k >= TAPS`` reads zero and ignores writes. A write of B outside 1 to 8
keeps the old value.

10.1 Register bridge
--------------------

Configuration registers live in the pclk domain. A write to one of them
sends the whole configuration (enables, B, steps, gear, timeout) to both
the dfe and the link domain, and the access ends when both have taken it.
Each bridge is a four-phase handshake with level request and acknowledge,
each through a two-flop synchronizer, and the command and configuration
held stable while the request is high. The destination accepts a request
only after it has seen the request low since its own reset ended. The
source raises a request only when it sees the acknowledge low, and ends the
access with PSLVERR when it sees the destination in reset. A reset of
either side therefore creates no transfer. When a destination leaves reset,
its bridge sends the configuration again, so the domain resumes with the
configuration it had.

11. Ports
=========

Every input except ``phy_tx_ready`` is captured in a register, and every
output except ``phy_clk`` is driven from one.

.. table:: Ports

   ========================================  ===  ========  =======  ==========================
   Port                                      Dir  Width     Clock    Edge
   ========================================  ===  ========  =======  ==========================
   fe_cN_i, fe_cN_q, fe_cN_valid (N = 0..3)  in   16,16,1   dfe_clk  north, west part, in order
   phy_tx_data                               out  16        phy_clk  north, after front end
   phy_tx_sop, eop, abort, valid             out  1 each    phy_clk  north
   phy_tx_ready                              in   1         phy_clk  north
   phy_clk                                   out  1         -        north, before phy_tx_data
   phy_rx_symbol, phy_rx_valid               in   16, 1     phy_clk  north, east end
   pclk, presetn                             in   1         -        west
   apb_psel, penable, pwrite                 in   1 each    pclk     west
   apb_paddr, apb_pwdata                     in   12, 32    pclk     west
   apb_prdata                                out  32        pclk     west
   apb_pready, apb_pslverr                   out  1 each    pclk     west
   scan_clk, scan_en, test_mode              in   1 each    -        west
   scan_in, scan_out                         in/out  8      scan_clk west
   dfe_clk, dfe_rst_n                        in   1         -        west
   lclk_hs, lclk_ls, link_rst_n              in   1         -        east
   ========================================  ===  ========  =======  ==========================

12. Throughput and modem round trip
===================================

In high gear four carriers at 122.88 Msps and B = 8 give 1.92 M packets/s
each, so the link carries 4 x 1.92 M x 78 = 599 M beats/s, 59.9% of the
1,000 M beats/s of the link. In low gear two carriers need 299.5 M beats/s,
47.9% of 625 M beats/s. Each carrier fills its FIFO at 1.92 M x 19 =
36.5 M words/s. The framer fills the ring at R = 153.6 M words/s in high
gear and 76.8 M words/s in low gear.

After a NAK the framer keeps admitting frames until the ring is full. Room
returns only when the first replayed frame is acknowledged, one modem round
trip (RTT) after the replay starts. The FIFOs fill while the framer waits.
With L = 500 usable ring words (25 frames of 20 words) the framer stalls for

.. code-block:: text

   t_stall = 2 RTT + 87 cycles - L / R

where 87 cycles covers the NAK pipeline, one frame and the acknowledge. A
FIFO holds at most one open packet (19 words) besides the words waiting,
so the headroom is (128 - 19 - 19) words / 36.5 M words/s = 2.47 us. The
table gives the largest round trip for which no FIFO overflows.

.. table:: Largest modem round trip at B = 8

   ======  ===========  =========  ===========  ============
   Gear    R (M words)  L/R (us)   87 cycles    RTT max (us)
   ======  ===========  =========  ===========  ============
   high    153.6        3.26       87 ns        2.78
   low     76.8         6.51       139 ns       4.42
   ======  ===========  =========  ===========  ============

A NAK right after a switch to high gear is bounded by the high-gear figure.
Right after a switch to low gear the ring may still hold high-gear frames,
which drain at the low-gear rate, so the high-gear figure applies to both
gears whenever the gear can change. The integration notes therefore require
a modem round trip of 2.7 us or less. A timeout in place of the NAK adds the
timeout period to the round trip.

The 32 frame entries limit the frames in flight. In high gear the carriers
produce 61.44 / B M frames/s, so 32 entries cover a 2.7 us round trip for
B of 6 or more. In low gear (30.72 / B M frames/s) they cover 2.7 us for B
of 3 or more. Below these, the link is paced by the modem's acknowledges
and the FIFOs may overflow after a NAK, which ``DROP`` counts.
