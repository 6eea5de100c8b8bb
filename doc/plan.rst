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

This document gives the architecture and the algorithms. The ports, the
frame format, the link protocol as seen at the ports and the registers are
given in the interface specification (*Bindweed-IQS interface
specification*).

The units are listed below in data-flow order, with their cells after the
first synthesis (run r01, ``TAPS`` = 6, gates counted with the first
register they feed) for all copies together. Pipeline depths are the RTL's
and are stated in the unit sections.

.. table:: Units

   ==================  =========  ======  ======  ==============================================
   Unit                Clock      Copies  Cells   Function
   ==================  =========  ======  ======  ==============================================
   resampler           dfe_clk    4       28,518  polyphase fractional resampler, I and Q
   coefficient table   dfe_clk    1       3,589   16 x TAPS x 12-bit flop table, APB written
   compressor          dfe_clk    4       2,408   block floating point, 8 samples a block
   packer              dfe_clk    4       8,456   blocks into 64-bit words, whole packets
   carrier FIFO        both       4       1,656   one 128x64 macro, Gray pointers
   framer              lclk       1       3,124   round robin, header, CRC-32, ring writes
   replay ring         lclk       1       2,828   512x64 content ring, 32 frame positions
   link tracker        lclk       1       \-      symbols, credits, ACK, NAK, timeout, restart
   transmitter         lclk       1       1,363   64-bit words to 16-bit beats, abort beat
   clocks and resets   all        1       \-      gear mux, test muxes, reset synchronizers
   registers           pclk       1       1,670   APB slave and the two register bridges
   ==================  =========  ======  ======  ==============================================

The registers row counts the dfe bridge only. The remaining 1,880 cells of
the 55,492 in run r01, which include the units without a figure, are not
broken down.

The parameter ``TAPS`` sets the taps of every resampler (4 to 8) and
changes only the resamplers and the coefficient table. Its default is 5.
At 6 taps the design was 11% over the planned size, and a synthesis at 5
taps gave 50,262 cells (run r02), the nearest count to the plan within the
accepted range.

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
is two integrated clock gates (one per gear) and an OR gate. The gear select
is ``CTRL[8]`` in the pclk domain and is synchronized in ``lclk_hs`` only.

To go to the low gear, the high side shuts its gate and, once the gate is
shut, raises a handover flag. The flag is synchronized into ``lclk_ls`` and
opens the low gate. The low gate's enable is synchronized back into
``lclk_hs``. To go back, the handover falls, but only once the low gate has
been seen open, and the high gate reopens only once the low gate has been
seen shut again. A gate therefore opens only after the other has closed on
a low phase, so no mux output pulse is shorter than the faster half period.
A select that changes back during a switch lets the switch finish and then
causes one more.

``presetn`` is synchronized in ``lclk_hs`` by a reset synchronizer of its
own. From release 4.1 the select seen by the high side is ``CTRL[8]``
after a two-flop synchronizer and one more ``lclk_hs`` flop, which selects
the high gear while that reset is asserted. To the mux a reset is then a
select of the high gear: a switch under way finishes through the
handshake, and one that went to the low gear is followed by a switch back.
The reset asserts asynchronously, so it reaches the gate enables and the
handover only through that flop. ``presetn`` also returns ``CTRL[8]`` to
the high gear.

Apart from the handover flag the mux flops have no reset. The flag is
cleared once the reset has been asserted for 24 ``lclk_hs`` cycles,
counted by a chain of 24 flops that shifts in ones during the reset and is
cleared when it ends, so it needs no reset of its own. With both gear
clocks running a handover falls within ``4T + 3P`` of the reset (``T`` and
``P`` the ``lclk_hs`` and ``lclk_ls`` periods), at most 10 ``lclk_hs``
cycles at 1.2 GHz, so the clear finds the flag low and acts only on a mux
that starts unknown at power-up. The other mux flops follow within three
cycles of each gear clock. No mux flop is scanned. In releases 1.0 to 4.0
the reset cleared the handover at once (releases document, section 13.7).

Every gate opens on a rising edge of its own clock and closes on a falling
edge. From release 4.1 the limits below hold for any sequence of
``CTRL[8]`` writes and ``presetn`` pulses, with both gear clocks at a 50%
duty cycle.

.. table:: Gear-mux low times and phases at the mux output, release 4.1

   ============================================  ==============  ========  ========
   Interval                                      Bound           1.0 GHz   1.2 GHz
   ============================================  ==============  ========  ========
   low time, high gear to low gear               ``T/2 + 4P``    6.90 ns   6.82 ns
   low time, low gear to high gear               ``4T - P/2``    3.20 ns   2.53 ns
   low time, low gear reselected before the      ``4.5P``        7.20 ns   7.20 ns
   high gate reopens
   handover low after the reset asserts          ``4T + 3P``     8.80 ns   8.13 ns
   narrowest high or low phase                   ``T/2``         0.50 ns   0.42 ns
   ============================================  ==============  ========  ========

In the reselection row the low gate's enable falls on an ``lclk_ls``
rising edge and the gate shuts ``P/2`` later. The handover rises again more
than ``2T`` and at most ``3T`` after that edge, so between the first and
the second ``lclk_ls`` edges after it while ``P/2 < T < 2P/3``, as at both
rates. The synchronizer and the enable flop take the second edge and the
two after it, and the gate opens on the fifth edge, ``4.5P`` after it shut.
A directed simulation of the mux over ``lclk_ls`` phase and reselection
time reached 7.20 ns and no more at both rates (run r37).

``lclk`` leaves the block on ``phy_clk``, the PHY's parallel-side clock. The
PHY transmit and receive ports are timed against it, so a PHY on ``phy_clk``
sees the clock stop during a gear switch and loses no beat (interface
specification, section 7).

A test clock mux after the gear mux, and one at the root of each other
domain, selects ``scan_clk`` while ``test_mode`` is high. The gear-mux flops
stay on the gear clocks in every mode.

From release 2.0 each register-file port has a clock gate of its own, the
block's ICG wrapper, in the register-file wrapper. The FIFO write gate
runs on dfe_clk and the FIFO read gate and both gates of each replay bank
on the link clock, each enabled by its port's enable, with ``scan_en`` as
test enable (section 16). A port is then clocked only in the cycles in
which it reads or writes.

3. Crossings
============

Every crossing uses one of the schemes below.

.. table:: Crossings

   ==============================  ===================  ==================================
   Signal                          From, to             Scheme
   ==============================  ===================  ==================================
   FIFO words                      dfe_clk, lclk        macro, qualified by the pointers
   FIFO closed-packet count        dfe_clk, lclk        7-bit Gray count, two-flop sync
   FIFO read pointer               lclk, dfe_clk        8-bit Gray pointer, two-flop sync
   packer's applied B (4.1)        dfe_clk, lclk        4 bits a carrier, two-flop sync
   domain reset state              each to each         two-flop synchronizer
   bridge request                  pclk, dfe_clk/lclk   level, two-flop synchronizer
   bridge acknowledge              dfe_clk/lclk, pclk   level, two-flop synchronizer
   bridge command and snapshot     pclk, dfe_clk/lclk   held stable while request is high
   bridge read data                dfe_clk/lclk, pclk   held stable while acknowledge is high
   gear select                     pclk, lclk_hs        two-flop synchronizer
   gear handover                   lclk_hs, lclk_ls     two-flop synchronizer
   low gate enable                 lclk_ls, lclk_hs     two-flop synchronizer
   gear in use                     lclk_ls, pclk        two-flop synchronizer
   presetn for the gear mux        outside, lclk_hs     reset synchronizer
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

When the write side is reset, its Gray count returns to zero and several
bits can change at once. The reader normally sees the reset first through
its own synchronizer. If it does not, a frame started on the wrong count is
aborted by the flush that follows, and never reaches the link. When the
read side is reset, its Gray pointer returns to zero in the same way. The
FIFO contents are lost in either case, and no frame starts until the link
restart that follows a link reset has ended (section 9.6).

4. Modes
========

All four modes use one layout and one clock tree. The capture mode is
signed off from release 1.2 on.

.. table:: Modes

   =======  ======================================  ==============================================
   Mode     Case analysis                           Clocks timed
   =======  ======================================  ==============================================
   func_hs  test_mode 0, scan_en 0, low gate shut   lclk_hs, lclk_ls (mux flops), dfe_clk, pclk
   func_ls  test_mode 0, scan_en 0, high gate shut  lclk_ls, lclk_hs (mux flops), dfe_clk, pclk
   shift    test_mode 1, scan_en 1                  scan_clk, lclk_hs and lclk_ls (mux flops)
   capture  test_mode 1, scan_en 0                  scan_clk, lclk_hs and lclk_ls (mux flops)
   =======  ======================================  ==============================================

In test mode every reset synchronizer output is held inactive, so scan shift
and capture are not disturbed by the reset pins.

In capture the tester gives one ``scan_clk`` pulse with ``scan_en`` low. The
test muxes put the link, dfe and pclk trees on ``scan_clk``, so every scan
flop loads its functional input on that pulse. The synchronizer stages and
the reset synchronizers are not scanned, but they hang on the same trees
and take the same pulse. Each stage then loads the value of the other
domain's register, which is no longer asynchronous, so the crossings of
section 3 are ordinary ``scan_clk`` paths from one tree to another and are
timed for setup and hold with no exception. The reset synchronizer outputs
stay released whatever their stages hold.

Both ports of every register file take ``scan_clk`` as well, the FIFO write
port from the dfe tree and its read port from the link tree. A write enabled
by the scanned write registers stores its word on the pulse, and a read
enabled by the scanned read registers loads the word stored before the
pulse. The macro has no timing arc between its ports.

The gear-mux flops are not scanned and stay on ``lclk_hs`` and
``lclk_ls``. The link tree takes ``scan_clk`` after the gear mux, so the
gear clocks reach no scanned register. The gear select (``CTRL[8]``) is a
scan flop, so shift loads it with chain data. A gear clock that runs then
starts a gear switch, and the gear-in-use synchronizer stage on
``scan_clk`` captures a value that changes asynchronously. The gear clocks
must therefore be stopped during shift and capture, or that stage must be
treated as unknown by the pattern generator. The gear select and the gear
in use cross between the gear clocks and ``scan_clk`` through two-flop
synchronizers, and these crossings are bounded as in the functional modes.

Capture at the functional clocks is not offered. The test muxes select
``scan_clk`` for every domain whenever ``test_mode`` is high, so no
functional clock reaches a scanned register in test mode.

The register-file gates of release 2.0 take ``scan_en`` as test enable.
In shift it is high, so every gate is open and both ports of every macro
take each ``scan_clk`` pulse, as in release 1.2. The port enables then
come from scan flops that hold chain data, so a macro may store chain
data on a shift pulse, which nothing observes. In capture ``scan_en`` is
low and each gate follows its port's enable, which the scanned registers
set. A port that the pattern enables is clocked on the capture pulse and
one that it does not enable sees no edge, which gives the accesses of
release 1.2, where an edge without its enable left the macro unchanged.

5. Resets
=========

The resets ``dfe_rst_n``, ``link_rst_n`` and ``presetn`` are active low and
asynchronous at the pins. Each passes a two-flop reset synchronizer in its
own domain, which asserts at once and releases on its own clock. Every
register with a reset is reset synchronously from that output. The gear-mux
flops (section 2), the restart epoch (section 9.6), the configuration
copies of the bridges (below), the synchronizer stages and the data
registers qualified by a valid flag, except the transmit output register,
are not reset by their own domain. What
the ports do during and after a reset of each domain alone is given in the
interface specification, section 10.

A carrier FIFO is flushed while either of its domains is in reset. Each side
holds its pointers and counts at zero while it sees the other side in reset
through a synchronizer. The reader then sees an empty FIFO and the writer
zero free words until both sides are out of reset. The packer drops the
packets that start during a flush, and the framer aborts a frame of that
carrier that is being written.

The dfe and link domains each hold a copy of the configuration, written by
the register bridge (section 10.1). A copy survives a reset of its own
domain and returns to the reset values only when the APB side is in reset
as well, as at power-up. In the first cycle after a domain reset the
domain's carrier enables are held low, and the domain then runs on with
the configuration it had. In the dfe domain this lets every packer apply
the ``B`` of the dfe copy as it does after a disable (section 6.4). From
release 4.1 the framer takes no ``B`` from the link copy, whose ``B``
serves only the idle status of the carriers. The bridge still sends the configuration
when the domain leaves reset, which after ``presetn`` alone gives the
domain the register values. The coefficient table is not part of the
configuration and is cleared by dfe reset.

6. Data path
============

6.1 Resampler
-------------

Each resampler holds a delay line ``x[0..TAPS-1]`` for I and for Q
(``x[0]`` the newest) and an output position ``pos`` in U4.12 format. Its
phase step ``step`` (U4.12, register ``STEP``) is at least 1.0, and a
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

The front-end pin register is followed by a four-stage pipeline, listed
below. Each tap has one multiplier for I and one for Q, so the resampler
accepts a sample in every dfe_clk cycle, and an output is valid four cycles
after its input.

.. table:: Resampler pipeline

   =====  ================================================================
   Edge   Action
   =====  ================================================================
   1      sample shifted into the delay line, row ``pos[11:8]`` registered
   2      products, each 16x12 product as the signed high byte and the
          unsigned low byte of the sample times the coefficient
   3      tap sums with the rounding constant 1024
   4      combine, shift by 11, saturate, output register
   =====  ================================================================

The clock gate is open while the carrier is active, for one more edge after
it turns inactive (which clears ``pos``, the delay line and the valid
pipeline), and during reset. An output still in the pipeline is lost if the
carrier turns inactive within three cycles after its input sample.

6.2 Coefficient table
---------------------

The table holds 16 phases of ``TAPS`` signed 12-bit coefficients and is
written over APB (``COEF``). Each phase row is a clock-gated group, enabled
by a write to that row or by reset. The table is cleared by dfe reset. It
has four combinational row ports, one for each resampler, and one APB read
port. A tap at or above ``TAPS`` reads zero and ignores writes.

A resampler registers its row at the edge that shifts the sample into the
delay line, one cycle after the pin register has captured the sample. An
output computed while its row is rewritten can therefore mix old and new
coefficients, so the carrier is disabled while its coefficients are
rewritten when exact results are needed.

6.3 Compressor
--------------

The compressor takes 8 consecutive output samples of its resampler as one
block. The exponent ``e`` is the smallest value in 0..7 for which every one
of the 16 values ``v`` (8 I and 8 Q) satisfies ``-256 <= (v >>> e) <= 255``.
Each mantissa is ``v >>> e`` (arithmetic shift, truncation), 9 bits. A block
is 148 bits, laid out as follows. Bit 3 of the exponent field is always 0.

.. table:: Block layout

   ==================  ======  =====================================
   Bits                Width   Field
   ==================  ======  =====================================
   3:0                 4       exponent ``e``
   4+18k+8 : 4+18k     9       I mantissa of sample k (k = 0..7)
   13+18k+8 : 13+18k   9       Q mantissa of sample k
   ==================  ======  =====================================

The samples are held in an 8-deep shift register on a clock gated by an
accepted sample, and the exponent is built as they arrive. The block is
valid in the cycle after the eighth sample. A partial block is discarded
when the carrier turns inactive.

6.4 Packer
----------

A packet is ``B`` consecutive blocks of one carrier (``B`` from 1 to 8,
register ``BLOCKS``). Its ``148 B`` bits are packed LSB first into
``W(B) = ceil(148 B / 64)`` 64-bit words, and the last word is padded with
zeros. Every packet starts on a word boundary.

.. table:: Packet sizes

   ===  =====  =============  ===========  ===========
   B    W(B)   Payload beats  Frame beats  Ring words
   ===  =====  =============  ===========  ===========
   1    3      10             14           4
   2    5      19             23           6
   3    7      28             32           8
   4    10     37             41           11
   5    12     47             51           13
   6    14     56             60           15
   7    17     65             69           18
   8    19     74             78           20
   ===  =====  =============  ===========  ===========

The packer fills a 208-bit accumulator and writes at most one word a cycle.
At the first block of a packet it checks the FIFO's free words. If fewer
than ``W(B)`` are free, which includes a FIFO being flushed, the whole
packet is dropped and counted in ``DROP``. Otherwise the words are written
as they fill, and the closed-packet count is advanced when the last word is
written, up to four cycles after the last block. Until then the packet is
open, and a flush or a disable discards it without counting it.

From release 4.1 the packer alone sets the ``B`` of each packet. It
applies the ``B`` of the dfe copy while the carrier is inactive (which
includes carriers 2 and 3 held off in low gear), no packet is open and the
FIFO is empty as the writer sees it. It returns to B = 8 at dfe reset and
takes the configured ``B`` in the first cycle after it, while the enables
are held low (section 5). The applied ``B`` of each carrier crosses to the
link clock through a two-flop synchronizer (section 3). The framer loads it
into its own register for the carrier in every cycle in which the carrier
has no packet waiting, and a frame keeps the ``B`` that this register held
when the frame started. The framer returns to B = 8 at link reset and
loads the packer's ``B`` in the first cycle after it.

The packer changes ``B`` only once the reader has taken every packet of
the old ``B``, or while the FIFO is flushed by a reset. The first packet
with the new ``B`` needs eight input samples, so its closed-packet count
changes at least eight dfe_clk cycles after the ``B``. The count then
passes a synchronizer of the same depth and one more register before the
packet is seen waiting, so the new ``B`` is in the framer's register first,
also when the link clock stops for a gear switch. A frame therefore
carries exactly one packet with the ``B`` with which it was packed, after
any order of ``BLOCKS`` writes, gear switches and resets. In releases 1.0
to 4.0 each domain applied a new ``B`` on its own (releases document,
section 13.7).

6.5 Carrier FIFO
----------------

The FIFO is one 128x64 macro. The write side keeps a binary word pointer
and a closed-packet count. The read side keeps a binary word pointer and its
own count of packets taken. The words available to the reader are
``(packets published - packets taken) x W(B)``, and the free words seen by
the writer are ``128 - (write pointer - synchronized read pointer)``. A
discard rolls the write pointer back to the last published word.

7. Frames
=========

7.1 Framing
-----------

The frame format and the CRC are given in the interface specification,
section 5. The framer serves the carriers round robin among those with a
whole packet waiting, whether or not they are enabled, so a disabled
carrier's FIFO drains. It writes one ring word a cycle, header first, and
the last two ring words wait for the CRC. A frame starts 11 cycles (B = 1)
to 27 cycles (B = 8) after the one before, so the framer is about four
times as fast as the link.

The CRC unit takes 64 bits a cycle in two stages. When a frame's beat count
is not a multiple of 4, it is fed 0 to 3 zero beats ahead of beat 0 with a
matching preset, so every CRC word is whole. From release 3.0 the lead
beats, the word window of the CRC input and the indices of the first and
last CRC word are registered from the frame's block count in the cycle
after the start, before the word stream begins, so the data term of the
CRC is computed from registers.

A frame is aborted by any cycle, from its start to its close, in which the
FIFO of its carrier is flushed. A close in the same cycle wins. After a
close or an abort the framer waits two cycles before it uses the start
decision again.

The sequence number is 0 after link reset and advances by one at each
close, and an aborted frame takes none. Sequence numbers therefore never
skip a value and run in step with the ring indices (section 8).

The count of closed frames read as ``FRAMES`` wraps at 32 bits. From
release 3.0 it is kept as two 16-bit halves. A flag registered with the low
half is set while the low half holds 0xFFFF, and the high half advances on
that flag in the cycle in which the low half wraps, so the 32-bit value is
exact in every cycle.

7.2 Transmitter
---------------

The transmitter cuts each 64-bit ring word into four beats for the link,
whose rules are given in the interface specification, section 4. The words
from the ring wait in a four-word buffer, and the ring reader issues a read
only while fewer than four words are buffered or on their way, so the
buffer never overflows. The last word of a frame is cut at the frame's last
beat. Restart frames are placed only between data frames.

``phy_tx_ready`` drives the hold enable of the output register directly. A
one-beat skid buffer takes the selected beat when the output register
holds, and the beat selection stalls on the registered state of the skid
buffer and of the abort beat. The output register is loaded, in order of
priority, with a pending abort beat, the skid beat or the selected beat.
``phy_tx_sop`` and ``phy_tx_eop`` are loaded only with an accepted beat, so
they are low while the link is idle. From release 3.0 the value loaded into
the output register, and into the frame-in-flight flag kept with it, is
selected from registered state alone, and ``phy_tx_ready`` only chooses
between loading it and holding. Apart from that hold enable it drives only
the skid valid flag and the pending abort flag.

8. Replay ring
==============

The content ring holds 512 words of 64 bits in four banks (bank = word
address bits 8:7). A frame occupies consecutive ring words, four beats a
word, beat 0 in bits 15:0. The frame-position ring has 32 entries in flops,
each holding a frame's start word and its length in beats. Three indices
walk it, after the windowed packet buffer of the RapidIO IP library
(RioPacketBufferWindow, PacketBufferContinousWindow):

* front: the oldest unacknowledged frame,
* window: the next frame to send,
* back: the next free entry.

Sequence numbers run with the indices (section 7.1), so each index is kept
as the 8-bit sequence number of its frame, and its low 5 bits select the
entry. An entry therefore holds no sequence number.
From release 3.0 the length is kept as the number of words after the
first, less one, and the beat at which the last word ends, so the reader
loads its word count without an adder.

The framer writes one ring word a cycle and closes a frame by writing its
entry and advancing back. The reader sends only closed frames, from window
to back. A writer abort (the carrier FIFO is flushed while a frame is being
written) rolls the write pointer back to the end of the last closed frame,
and never reaches the link.

The framer starts a new frame only when all of the following hold: the
credit count is above zero, the content ring has room for 20 words, a
frame-position entry is free, and the link is not restarting. The decision
is registered, and the framer acts on it up to two cycles late. While a
frame is being written (the ring write pointer is past the end of the last
closed frame), the decision counts that frame's credit, entry and 20 words
as taken, so it needs a credit count above one, fewer than 31 entries held
and 40 free words. After a close or an abort the framer waits two cycles,
by which time the close has reached the credit count and the entry count,
and every frame spans at least four ring words, so an open frame is seen
in time. A decision taken from the credit count alone would still show the
credit of a frame that closes in this cycle, and the next frame could start
with none (counterexample CE5 of the interface specification, section
11.4). The sequence number and the credit are committed when the frame
closes, and not by an aborted frame.

From release 3.0 the decision takes its credit and entry conditions as
flags registered with the counts: credit above zero and above one with the
credit count, and fewer than 32 and fewer than 31 entries held with the
indices. Each flag is computed from the next value of its count, so it
equals the comparison on the registered count in every cycle and the
decision still follows the counts by one cycle.

The room is counted from the start of the front frame. When an acknowledge
frees a frame that the reader is still sending, its unread words stay
reserved until the reader has finished with it. From release 3.0 the two
conditions that choose the start word, an empty frame-position ring and a
front that has passed the frame being read, are flags registered from the
next indices.

9. Link protocol
================

9.1 Receive symbols
-------------------

The symbols and their actions are given in the interface specification,
section 6.1. A symbol is captured in the pin register, decoded into a
register in the next cycle, and applied to the indices, the credit count
and the timer in the cycle after that. ACK, NAK and CREDIT use the same
three stages.

9.2 Acknowledge
---------------

ACK and NAK act on any frame in the ring (front to back-1, and back for a
NAK), not only on the frames sent. After a timeout the window can lie behind
a frame whose first copy the modem has already received, and the ACK for
that copy must still free it (counterexample CE4). Both ranges are safe
because the 8-bit sequence number spans more than twice the 32 entries.

9.3 NAK and rewind
------------------

NAK(s) frees the frames before s, then rewinds the window to the front. A
frame in flight is ended by an abort beat, which waits until the beat held
in the output register is taken. The rewind flushes the read pipeline,
the transmitter's word buffer and the skid buffer. A replay uses no new
credit. The bound at the ports is given in the interface specification,
section 6.3.

.. table:: NAK pipeline

   =====  ================================================================
   Cycle  Action
   =====  ================================================================
   1      symbol captured in the pin register
   2      symbol decoded, NAK registered
   3      window rewound to front, abort beat into the output register
   4      ring read address registered at the bank pins
   5      bank read, data registered in the macro
   6      bank selected, word written into the transmitter's word buffer
   7      first replayed beat in the output register, phy_tx_valid high
   =====  ================================================================

9.4 Timeout
-----------

From release 4.1 a timeout is due when the frame at front has been out
for ``TIMEOUT`` link cycles, counted from the cycle in which the reader
started its first word. The window is then rewound to the front as for a
NAK, without freeing a frame. What the timeout measures at the ports is
given in the interface specification, section 6.3. ``TIMEOUT`` must
exceed the modem round trip, and for a timeout replay to fit the
workload's headroom it must not exceed it by much (section 12).

A 17-bit cycle count runs from link reset. Each frame position keeps the
count at which its frame was last started, in granules of 16 cycles, and
the age of the front frame is kept in a 16-bit counter. A frame started
while no other frame is outstanding becomes the front with an age of one
in the next cycle, so its timeout is exact. When an ACK leaves the front
on a frame already started, the age is loaded from that frame's position
in the second cycle after the ACK. It is taken from the end of the
granule, so it is 0 to 15 cycles less than the true age and the timeout
is never early. A rewind leaves no frame outstanding, and the age starts
again with the first replayed frame. In releases 1.0 to 4.0 every ACK
that freed a frame restarted a down-counter from ``TIMEOUT`` (releases
document, section 13.7).

.. table:: Timeout timing, counted from the start of the front frame

   ============  ==============================================================
   Cycle         Action
   ============  ==============================================================
   0             first word of the front frame started by the reader
   1             age of the front frame is one
   TIMEOUT       age reaches TIMEOUT, timeout registered
   TIMEOUT + 1   window rewound to front
   TIMEOUT + 2   first word of the replayed front frame started
   TIMEOUT + 6   first replayed beat in the output register (``phy_tx_ready``
                 high)
   ============  ==============================================================

When an ACK has moved the front, each cycle after the first is 0 to 15
cycles later. No timeout is registered in a cycle in which an ACK or NAK
acts or the window is rewound, nor in the cycle after an ACK moves the
front, while the age is loaded. The down-counter paces only the restart
frames (section 9.6).

The NAK and timeout counts read as ``REPLAYS`` saturate at 0xFFFF. From
release 3.0 each is kept as two bytes with two flags registered from the
next count, one for a low byte of 0xFF and one for the saturated count, so
the carry into the high byte and the saturation test start at registers.

9.5 Meeting requests
--------------------

The outcomes where requests meet on the link, the registers, the front end
and the resets are given in the interface specification, section 11.

9.6 Restart
-----------

After link reset the block sends restart frames until the modem answers
RSTACK with its full credit. The first restart frame is requested in the
first working cycle, and the next ones every ``TIMEOUT`` cycles. The block
then sets its credit count from the RSTACK and sends data frames from
sequence number 0. An RSTACK is taken in any cycle while restarting,
including the first working cycle after link reset, before any restart
frame has gone out. A restart frame still pending when an RSTACK ends the
restart is dropped. The modem's part, the frame format and the timing are
given in the interface specification, sections 5.1 and 6.5.

Restart frames carry a one-bit epoch in bit 0 of beat 0, and RSTACK in bit
12. The block takes only an RSTACK with its own epoch, and only while
restarting. The epoch flop has no reset, because it must survive link
reset. It toggles only on a link reset that begins outside a restart, and
keeps its value on one that begins during a restart. A modem answers every
copy of a repeated restart frame, so an answer can arrive after the restart
has ended or during a later restart (counterexamples CE1 to CE3). An epoch
toggled on every reset would alias after two resets in a row. Because the
return channel is in order, every answer to an earlier restart has been
received before the current one began, so one bit is enough.

In a four-state simulation the epoch is unknown at power-up, so restart
frames carry an unknown bit 0 and the link does not come up until the
epoch is given a power-up value (a random start, for example).

10. Registers
=============

The APB slave has 12 address bits and 32 data bits. Its inputs pass a pin
register, and ``apb_pready`` is registered. A transfer is started by its
setup phase, or by an access phase without a finished response, so an
access phase that is under way when ``presetn`` ends is still answered.
Registers of the pclk domain are answered by the slave itself. Registers of
the dfe and link domains are reached through a register bridge, and the
access waits until the bridge answers. The register map, the access timing
and PSLVERR are given in the interface specification, sections 8 and 9.

10.1 Register bridge
--------------------

Configuration registers live in the pclk domain. A write to one of them
sends the whole configuration to both the dfe and the link domain, and the
access ends when both have taken it. The dfe domain receives the enables,
``B`` and the steps, with carriers 2 and 3 disabled in low gear. The link
domain receives the enables, ``B`` and ``TIMEOUT``. The gear select goes to
the gear mux directly (section 2).

Each bridge is a four-phase handshake with level request and acknowledge,
each through a two-flop synchronizer, and the command and configuration
held stable while the request is high. The held command has no reset, so a
pclk reset cannot change it under a request that the destination may still
take. The destination accepts a request only after it has seen the request
low since its own reset ended. The source raises a request only when it
sees the acknowledge low, and ends the access with PSLVERR when it sees the
destination in reset. A reset of either side therefore creates no
transfer.

A destination that has not taken a configuration since its reset gets one
unprompted. An access that is already waiting when the destination leaves
reset goes first, once, so that a read just after the reset returns the
state that the reset left. A configuration write serves for both. Because
the destination's copy survives its own reset (section 5), the resent
configuration changes it only when the registers were written, or reset by
``presetn``, while the domain was in reset.

11. Ports
=========

Directions, widths, clocks and reset values of the ports are given in the
interface specification, section 2. The ports are placed as below.

.. table:: Pin placement

   ========================================  ==========================
   Ports                                     Edge
   ========================================  ==========================
   fe_cN_i, fe_cN_q, fe_cN_valid (N = 0..3)  north, west part, in order
   phy_tx_data                               north, after front end
   phy_tx_sop, eop, abort, valid, ready      north
   phy_clk                                   north, before phy_tx_data
   phy_rx_symbol, phy_rx_valid               north, east end
   pclk, presetn, apb_*                      west
   scan_clk, scan_en, test_mode              west
   scan_in, scan_out                         west
   dfe_clk, dfe_rst_n                        west
   lclk_hs, lclk_ls, link_rst_n              east
   ========================================  ==========================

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
a modem round trip of 2.7 us or less.

When a frame and its NAK are both lost, the timeout takes the place of the
first round trip. From release 4.1 the timeout is due ``TIMEOUT`` cycles
after the lost frame was started (section 9.4), so room returns

.. code-block:: text

   t_room = TIMEOUT + RTT + 25 cycles

after that start, where 25 cycles covers the stamp granule (up to 15),
the rewind and read of the replay (5), the acknowledge (3) and the room
decision (2). The ring and the FIFOs together hold L / R + 2.47 us =
5.73 us of the workload from the start of the lost frame, less the time
that frame waited in the ring before it was started. The four carriers
deliver their packets together every 520.8 ns, so a frame can wait behind
up to three others, and the FIFOs fill in steps of one packet. A directed
simulation of the rated workload therefore sets the limit (run r35): no
FIFO overflows when the timeout comes no later than 2.877 us after the
lost frame was started at 1.0 ns, and 2.911 us at 833.3 ps.

``TIMEOUT`` must exceed the modem round trip, or the window is rewound
again and again before the first acknowledge returns, and the replays take
the link time that the carriers need. With ``TIMEOUT`` at 400 cycles and a
2.7 us round trip, the repeated timeouts overflow the FIFOs in low gear.
The timer counts the round trip from the start of the frame, which leads
its first beat at the port by four cycles or more, and the acknowledge
acts 3 cycles after it reaches the pins, so
``TIMEOUT`` must be at least the round trip in cycles plus 15. Any time
that ``phy_tx_ready`` is low between the start and the first beat adds to
the round trip that the timer sees. The timer counts link cycles and the
gear can change without a new write, so both bounds are set by the
high-gear period. The table gives the range for a 2.7 us round trip.

.. table:: TIMEOUT for a 2.7 us round trip in high gear, release 4.1

   ==========  ==========  =============  =============
   Period      RTT         TIMEOUT least  TIMEOUT most
   ==========  ==========  =============  =============
   1.0 ns      2,700       2,715          2,861
   833.3 ps    3,240       3,255          3,478
   ==========  ==========  =============  =============

The upper figures are the simulated limits less the timeout pipeline and
the stamp granule (16 cycles). The reset value of release 4.1, 3,360
cycles (2.8 us at 833.3 ps), lies in the range at 833.3 ps. At 1.0 ns it
must be written to a value in that period's range before the carriers
are enabled. In releases 1.0 to 4.0 the timeout came one round trip later
and the reset value was 4,096 (releases document, section 13.7).

The 32 frame entries limit the frames in flight. In high gear the carriers
produce 61.44 / B M frames/s, so 32 entries cover a 2.7 us round trip for
B of 6 or more. In low gear (30.72 / B M frames/s) they cover 2.7 us for B
of 3 or more. Below these, the link is paced by the modem's acknowledges
and the FIFOs may overflow after a NAK, which ``DROP`` counts.

13. Verification
================

The testbench runs the RTL against a modem model, a front-end model and an
APB master. The modem checks every beat against the expected packets of
the reference model, so each run ends with every packet either received
once, in order and bit exact, or counted in ``DROP``. A run is chosen by
name (``test=NAME``), and the runs are listed below.

.. table:: Bench runs

   ==========  ===================================================================
   Run         Coverage
   ==========  ===================================================================
   workload    Four carriers at 122.88 Msps in high gear, with ready drops, NAKs
               and a long PHY stall. Reports the link throughput
               (``link_beats_per_kcycle``) and the largest NAK-to-replay time
               (``nak_replay_cycles``).
   lowgear     Carriers 0 and 1 in low gear, with 2 and 3 enabled but inactive.
               Ready drops, NAKs and CRC errors, and no packet dropped.
   gearswitch  Three switches each way under traffic, with a PHY stall or heavy
               ready drops at the switch. Checks the phy_clk period in each gear,
               the narrowest pulses and the longest low time at a switch. With
               ``testmode`` it first runs the APB slave and both register
               bridges on ``scan_clk`` (ID, a COEF write and read-back, DROP,
               FRAMES and a configuration write), checks that the APB outputs
               change only at rising ``scan_clk`` edges, holds ``scan_en`` high
               for 16 ``scan_clk`` pulses, and applies the three resets as at
               power-up. In the release 4.1 bench ``gearcut`` then starts a
               ``CTRL`` = 0x100 write and drops ``presetn`` for 50 ns at 9.0
               to 15.0 ns by 0.5 ns after the pclk edge that samples its
               setup phase. Each step must keep every ``phy_clk`` low phase
               below 10 ns and every phase at least half the ``lclk_hs``
               period, return to the high gear and pass traffic after it.
   resets      Each reset alone in mid-traffic: ``presetn`` during a ``CTRL``
               write, held through the reset by the master and dropped by it,
               dfe reset at random instants while the framer is busy, and link
               reset with a frame in flight and the modem not reset, once with
               an RSTACK in the first working cycle. Checks PSLVERR, accesses in
               the first cycle, the configuration and the restart. A link reset
               with a packet open on every carrier checks that the flush
               discards the open packets without counting them in ``DROP``.
               ``presetn`` and then a link reset with carriers 0 and 1 still
               running checks that their ``STATUS`` idle bits stay clear. With
               ``corners`` it adds writes withdrawn in the last cycle of
               ``presetn``, each configuration register once; DROP and FRAMES
               reads cut by their domain's reset 4, 12 and 20 ns after the
               setup phase, which must end with PSLVERR; the dfe reset
               released in 2.5 ns steps around a DROP read, where a read
               waiting at the release must go ahead of the resent
               configuration; a CTRL write stepped across the end of a link
               reset, which the link domain must take, where some step must
               wait behind the resent configuration (more than 8 wait states)
               between plain steps on both sides; every carrier at B = 4
               through a dfe reset; and a dfe reset stepped across the writing
               of a carrier 3 frame, which must arrive whole or not at all.
   registers   Reset values, every field, invalid B, address bits 1:0, read-only
               and unmapped addresses, every ``COEF`` entry, credit saturation
               and PSLVERR in each domain's reset. A second read of the whole
               coefficient table, with random PWDATA on the reads, checks that a
               read has no side effect. In the release 1.1 bench the run is
               ``test=registers,saturate``: it then takes all four carriers past
               65,536 dropped packets and the link past 65,535 NAKs and
               65,535 timeouts, reads ``DROP`` and ``REPLAYS`` below, at and
               past 0xFFFF, and checks the other counters, ``FRAMES`` and
               every frame. From the release 3.0.1 bench it also closes
               65,538 data frames of B = 1 from all four carriers while the
               ``DROP`` bulk runs and reads ``FRAMES`` at rest from 0xFFFD
               to 0x10002, one frame at a time, and at the end.
   replay      NAK during a replay, timeout during a replay, credit at zero, ACKs
               of frames not in the ring, and a NAK at the largest round trip in
               each gear and after each switch.
   blocks      Change of B with packets waiting, a carrier disabled in the middle
               of a packet, and FIFO overflow behind a PHY stall. All four
               carriers at one sample a cycle with B = 2 overflow their FIFOs,
               and ``DROP`` must stay exact past 64 and every payload received
               exact, and the frames must serve the four carriers strictly in
               turn. All four are then disabled while taking samples and
               enabled again on a fresh stream.
   protocol    The directed cases of the model counterexamples CE1 to CE5
               (interface specification, section 11.4). With ``symbols`` it
               adds a symbol on the cycle after an ACK, an ACK of frames made
               unsent by a rewind while the PHY stalls, and the replay period
               at TIMEOUT 0x5555 and 0x2AAA, which must differ by exactly the
               difference of the two values. In the release 4.1 bench it
               ends with an ACK sweep at TIMEOUT 256: an ACK that frees all
               three frames out, and then one that frees only the front,
               at 244 to 251 cycles after the first beat. Up to the last
               delay at which the first kind avoids a timeout, the second
               must leave ``REPLAYS``, the abort beat and the frames at the
               modem unchanged.
   bchange     Change of B on carrier 0 at every link cycle of the last frame
               with the old B, for B = 8 to 1, 1 to 4 and 4 to 8, with the
               disable before or after the ``BLOCKS`` write (288 rounds).
               Checks every packet bit exact and that ``STATUS[0]`` stays clear
               while the last old packet waits. With ``busy`` it first writes
               ``BLOCKS`` while carriers 0 and 2 send, with empty FIFOs between
               packets, and every packet must keep the old B. With
               ``clockstop`` it then applies a dfe reset while ``dfe_clk`` is
               stopped. The reset asserts without a clock edge (section 5), so
               the FIFOs are flushed and a packet waiting there for credit is
               never sent and takes no credit. In the release 4.1 bench
               ``bkeep`` then runs the five B cases of the design review's
               finding E1, each from the power-up resets, with streams of
               B = 1, 2 and 4 at one sample in eight dfe_clk edges: a
               ``BLOCKS`` write while enabled followed by the low gear, a dfe
               reset or a link reset, and ``presetn`` with and before a link
               reset. Every frame must carry the next blocks of its carrier's
               stream with zero padding, with the old or the new B.
   ==========  ===================================================================

In the release 4.1 bench the second replay run adds ``lostframe``: four
carriers at 122.88 Msps with B = 8, ``TIMEOUT`` at 3,360 cycles and a modem
that acknowledges each frame 2.7 us after its first beat, returns credit
at once and, after 12 us, loses one data frame with its NAK and ignores the
later frames until the lost one comes again. No packet may be dropped or
lost.

The replay, blocks and lowgear runs are also repeated with other seeds.
From the release 3.0.1 bench the registers run with ``saturate`` is listed
last, because it is the longest (1.34 ms of simulated time, 20 s of the
31 s that the twelve runs take together on the RTL), so that a mutant
which a short run catches fails before it. The bench's time in the design
files stays at 40 s for that reason.

Every wait and limit of the bench that stands for a time follows the
high-gear period given with ``period_ns``, and the low gear stays at
1.6 ns. The pulse check of the gearswitch run takes exactly half the
faster gear period (416.65 ps at 833.3 ps, 500 ps at 1.0 ns), and the run
prints the narrowest pulses and the last period to 10 fs. A bench built at
1 ps cannot hold 416.65 ps edges and runs at 834 ps. The modem model counts its return delay in link cycles of either gear, so the
replay run sets the high-gear round trip from the period and lets the
symbols queued with it go out before a switch to low gear.

In the release 2.0 bench the register-file model also checks the clock
gates of section 16.1 on every run. In each cycle of its port's clock, a
port must take one rising edge if its enable or ``scan_en`` was high before
the edge and none if both were low. The clock of a FIFO write port is
dfe_clk, or ``scan_clk`` while ``test_mode`` is high, and every other port
runs on the link clock (section 2). Any other count stops the run with an
error that names the port. The check starts once the power-up reset has
acted and pauses while ``test_mode`` switches. At the end of a run each of
the sixteen ports must have been checked, and a port must have been
enabled in some cycle if its traffic ran, as listed below.

.. table:: Ports that must have been enabled

   ======================  ===============================================================
   Ports                   Traffic that requires an enabled cycle
   ======================  ===============================================================
   FIFO write and read     a frame of the FIFO's carrier accepted by the modem
   ring bank write, read   385 ring words of accepted frames in one link epoch, which
                           span all four banks wherever they start (section 8)
   all sixteen             16 pulses with ``scan_en`` high, in the gearswitch run with
                           ``testmode``
   ======================  ===============================================================

On a netlist the ``scan_en`` pulses shift the scan chains, so no register
content is judged until the power-up resets that follow.
``make gating_gate_mutants`` runs the release 2.0 bench on the hand mutants
below, each a patch in ``gating/mutants`` on the release 2.0 RTL. It passes
only if every mutant stops a run with the gate check's error and the
unchanged RTL passes every run.

.. table:: Hand mutants of the register-file gates

   ==============================  ===================================================
   Patch                           Change
   ==============================  ===================================================
   ``write_gate_enable_high``      write gate enable tied high in the wrapper
   ``read_gate_enable_high``       read gate enable tied high in the wrapper
   ``gate_enables_swapped``        write and read gate enables swapped in the wrapper
   ``write_gate_test_enable_low``  write gate test enable tied low in the wrapper
   ``fifo_gate_crossed``           FIFO 1 write gate enabled by FIFO 0's write enable
   ==============================  ===================================================

The checks below run on netlists and on the layout, in addition to sign-off.
The scan shift, reset and gear-switch checks run on the placed netlist, and
on the routed one at sign-off.

.. table:: Netlist and layout checks

   =============  ===================================================================
   Check          Coverage
   =============  ===================================================================
   scan shift     Patterns shifted through every scan chain in shift mode. A copy
                  with one flop bypassed and two chains crossed must fail on
                  exactly those chains.
   reset          Four-state run from an unknown start through power-up and then
                  each reset alone. No control output may be unknown after the
                  power-up reset, on the RTL, the synthesized netlist and the
                  placed netlist. Data outputs are reported. A copy of the
                  transmitter without the reset of ``phy_tx_valid`` must fail.
   gear switch    The gearswitch run on the synthesized and placed netlists, each
                  from a zero start and two random starts, at a given high-gear
                  period (1.0 ns unless another is given). The narrowest
                  ``phy_clk`` pulse must be half the faster gear period (500 ps
                  at 1 GHz), high and low.
   clock targets  On the routed layout in each mode: skew and insertion delay of
                  each clock domain, the narrowest link clock pulses, the skew of
                  each Gray bus at its synchronizer and the share of SLVT cells,
                  against the targets of the status table (*Bindweed-IQS*,
                  section 1).
   =============  ===================================================================

The carry of ``FRAMES`` from bit 15 to bit 16 is checked by the sign-off
bench itself (registers run with ``saturate``). Its wrap at 2^32 is
checked on the RTL alone and outside sign-off, because it needs the
counter preset near the wrap, which a sign-off bench may not do. A bound module sets the counter to 0xFFFF_FFF9 once after the
first link reset, and the workload run with ``frames_preload`` then reads
``FRAMES`` before the first data frame, after each of 12 frames, six on
each side of the wrap, and after the link reset that follows, which must
clear it. Each read must equal the preset plus the frames that the modem
has taken, modulo 2^32. A copy whose counter stops at 0xFFFF_FFFF and a run
without the preset must fail.

The sign-off's mutation run draws 30 mutants over all modules and 20 in
control logic. On the release 2.0 sources the bench catches 26 and 19 of
the default draw, and draws of other mutants (``--seed`` 2 to 6) review
it (runs r17 and r21). A survivor gets a directed phase where the
specifications make its change visible at the ports. Otherwise it gets a
miter of the release 2.0 RTL against the mutant (``make mutant_proofs``,
``checks/mutants``), in the smallest hierarchy that could hide it, with an
unbounded proof attempt and a bounded run where that does not close. Only
a closed unbounded proof counts as a proof, and a counterexample in a part
of the block shows only that part's difference.

The table gives every survivor of the six draws on the release 2.0
sources and its answer (run r21). Depths are steps of the miter, which
are clock cycles in a single-clock miter and single clock changes in one
with several clocks.

.. table:: Survivors of the mutant draws

   ========================================  ==============  ========  ==================================================
   Mutant                                    Draws           Answer    Test, proof or reason left open
   ========================================  ==============  ========  ==================================================
   ring bank read enable, reset and          default 1       proof     Ring and transmitter, every output equal in
   rewind term stuck at 0                                              every cycle (unbounded, 132 s)
   ring read start ignores a rewind          s2 94           proof     As above (unbounded, 120 s)
   dfe reset synchronizer, stage 2 not       s2 19           test      bchange with ``clockstop``: a dfe reset with
   reset                                                               ``dfe_clk`` stopped must flush the FIFOs
   dfe bridge deferred flag stuck at 0,      default 7,      open      Bridge alone: difference at step 50 (35) with a
   or never set                              s4 108                    second command waiting at the first start after
                                                                       a deferred access. APB registers and both
                                                                       bridges: none to step 23 (21).
   dfe bridge write data loaded without a    s6 102          open      Bridge alone: difference at step 33. APB
   take                                                                registers and both bridges: none to step 22.
   link bridge takes again while             s6 108          open      Bridge alone: difference at step 39. APB
   acknowledging                                                       registers and both bridges: none to step 21.
   link bridge snapshot reloaded every       s6 97           open      Bridge alone: difference at step 29. With the
   cycle                                                               APB registers only by breaking the APB protocol
                                                                       (step 23).
   row 3 coefficient gate on row 0's         default 14      open      Row 3 takes a COEF write half a dfe_clk cycle
   inverted clock                                                      early (step 13), and the moment a write takes
                                                                       effect is not specified.
   packer 0 room for B = 7 read as 19        default 26      open      Differs at 17 or 18 free words (step 9), which
   words                                                               whole packets never leave, and the free count
                                                                       that the write side sees at a packet start is
                                                                       not specified.
   packer 0 takes up B in the first          s6 30           open      ``STATUS[c]`` rises one dfe_clk cycle earlier
   inactive cycle with a packet open                                   (step 9), a moment that the interface leaves
                                                                       free (interface specification, section 8.2).
   framer idle ignores the frame being       default 98,     open      ``STATUS[c]`` rises a few link cycles earlier
   written                                   s3 96                     (step 10), a moment left free as above.
   gear reset synchronizer, stage 2 not      s2 108,         open      A ``presetn`` that meets a handover can add a
   reset                                     s4 105                    low-gear ``phy_clk`` pulse (step 19). The pulses
                                                                       at a reset are not specified.
   framer holdoff runs 2 to 0                s2 23           open      After an aborted frame the next may start one
                                                                       cycle earlier (framer and ring, step 12, with
                                                                       the credit free).
   ring open-frame flag stuck at 0           s4 95           open      Ring alone: difference at step 9. Framer and
                                                                       ring: none to step 29.
   CRC lead-beat count loaded without valid  s5 95           open      CRC alone: difference at step 8. Framer: none
                                                                       to step 16.
   framer read state not cleared by link     s2 90           open      Framer: none to step 16.
   reset
   framer tail loaded at stream index W      s3 0            open      Framer: none to step 16.
   ========================================  ==============  ========  ==================================================

No miter holds the link tracker, the transmitter or the front-end data
path, and the APB inputs of the register miter follow no protocol, so a
difference found in a part may still be hidden at the ports. The open
survivors are those of the bars' allowance, which every draw meets
(run r21, section 3).

From release 3.0.1 the bench closes 65,538 frames in the registers run
with ``saturate``, which catches the survivor 8 of release 3.0's default
draw, and the default draw on the release 3.0 sources gives 26 of 30 over
all modules and 19 of 20 in control logic (run r27). Each remaining
survivor has a miter of the release 3.0 RTL against the mutant (``make
speed_mutant_proofs``, run r26), and the table gives the answers.

.. table:: Survivors of the default draw on the release 3.0 sources

   ========================================  =====  ========  ==================================================
   Mutant                                    Draw   Answer    Test, proof or reason left open
   ========================================  =====  ========  ==================================================
   ring bank read enable, reset and          1      proof     Release 3.0 ring and transmitter, every output
   rewind term stuck at 0                                     equal in every cycle (unbounded, run r26)
   dfe bridge deferred flag stuck at 0       7      open      As release 2.0's default 7. Bridge alone:
                                                              difference at step 45. APB registers and both
                                                              bridges: none to step 22.
   ``FRAMES`` high half never steps          8      test      registers with ``saturate``: ``FRAMES`` read
   (``closing`` stuck at 0 in its logic)                      after each frame across 0x10000 (run r27)
   row 3 coefficient gate on row 0's         14     open      As release 2.0's default 14 (step 13).
   inverted clock
   packer 0 room for B = 7 read as 19        27     open      As release 2.0's default 26 (step 8): the free
   words                                                      count seen at a packet start is not specified,
                                                              and whole packets of 17 words never leave 17 or
                                                              18 free.
   framer idle ignores the frame being       97     open      As release 2.0's default 98 (step 10):
   written (control)                                          ``STATUS[c]`` rises a few link cycles earlier,
                                                              once the FIFO is empty, which the interface
                                                              specification (section 8.2) allows.
   ========================================  =====  ========  ==================================================

The review draws of seeds 2 to 6 on the release 3.0 sources with the
release 3.0.1 bench meet the sign-off's bars, and seed 6 misses the
review bar of 85% in control logic with 16 of 20 (run r27). The table
gives their survivors. Those in ring and transmitter logic that release
3.0 changed, and the resampler's, have miters on the release 3.0 sources
(run r27, ``r27_draw_miters``), and the others repeat release 2.0
survivors in logic that release 3.0 left as it was.

.. table:: Survivors of the review draws on the release 3.0 sources

   ========================================  ==============  ========  ==================================================
   Mutant                                    Draws           Answer    Test, proof or reason left open
   ========================================  ==============  ========  ==================================================
   ring read start ignores a rewind          s2 94           proof     Release 3.0 ring and transmitter, every output
                                                                       equal in every cycle (unbounded)
   transmitter ``next_in_flight`` low at a   s4 91, s6 92    open      Transmitter at the ports: a rewind in the cycle
   skid beat (term stuck at 1 or 0)                                    after a held beat leaves ends the frame without
                                                                       its abort beat (step 11). The bench has no run
                                                                       that aims a NAK at that cycle yet.
   resampler 0 gate enable with ``active``   s3 30           open      The sample of the first dfe_clk cycle of an
   inverted                                                            enable is lost (step 15). The cycle in which a
                                                                       carrier turns active is not visible at the
                                                                       ports, so no run can expect that sample.
   ring ``front_ahead`` ignores the sign of  s3 2            open      Ring alone: difference at step 12 with frames of
   the lead                                                            fewer than four words. Framer and ring: none to
                                                                       step 27.
   ring open-frame flag stuck at 0           s4 98           open      Ring alone: difference at step 8. Framer and
                                                                       ring: none to step 27, nor in a longer run.
   framer holdoff runs 2 to 0                s2 24           open      As release 2.0's s2 23 (framer and ring,
                                                                       step 12).
   framer read state not cleared by link     s2 90           open      As release 2.0's s2 90.
   reset
   gear reset synchronizer, stage 2 not      s2 107, s4 110  open      As release 2.0's s2 108.
   reset
   framer tail loaded at stream index W      s3 0            open      As release 2.0's s3 0.
   framer idle ignores the frame being       s3 96           open      As the default draw's 97.
   written
   packer 0 takes up B with a packet open    s6 30           open      As release 2.0's s6 30.
   link bridge snapshot reloaded every       s6 97           open      As release 2.0's s6 97.
   cycle
   dfe bridge write data loaded without a    s6 102          open      As release 2.0's s6 102.
   take
   link bridge takes again while             s6 108          open      As release 2.0's s6 108.
   acknowledging
   ========================================  ==============  ========  ==================================================

The two transmitter survivors are the one release 3.0 change in the
review draws that a directed test could reach, and they are left for the
next bench release.

Two Murphi models, checked with rumur outside CI (``make model``), cover the
protocol. The message model holds the block, the
modem and the two in-order channels, and checks in-order delivery of exactly
the closed frames, ring ownership, credit conservation, deadlock and the
return to a quiet link once faults stop. The cycle model holds
the ring indices, the return symbol pipeline,
the read pipeline, the skid buffer and the abort beat. It checks that the
reader reads only closed, unacknowledged words, that no beat is lost or
repeated across a ready drop, that abort beats are sent exactly when a
frame is cut, and that no frame starts without credit. It finds the NAK
latency of section 9.3 to be exactly 7 cycles with ready high.

14. What the models leave out
=============================

The message model treats frames as whole messages and leaves out beats,
timing and pipelines, IDLE symbols, corrupted return symbols, the carrier
FIFOs and the interleaving of carriers, the content ring (room is counted
in frames only), the timeout period, a reset of the modem or of both ends,
and the modem's own ring. It is checked with 3 frame entries, sequence
numbers modulo 4, 2 modem buffers and channels of 2 messages, and larger
variants up to 4 entries, 3 buffers and 3-message channels.

The cycle model leaves out the timeout, link reset and restart, sequence
numbers and the modem beyond a ghost, corrupted return symbols, more than
one symbol a cycle, bank conflicts and the real bank organization, the
carrier side beyond one word a cycle with any close or flush, frames longer
than 3 words, and the timing of ready beyond any cycle. Its NAK latency is
not checked when ready drops in between. It is checked with 3 entries, 4
ring words, frames of up to 2 words of 2 beats and 2 modem buffers, and
variants up to 4 entries and 8 words.

These parts are covered by the bench runs of section 13 only.

15. Floorplan, power and clock trees
====================================

15.1 Outline
------------

The outline follows from the synthesis at TAPS = 5 (run r02): 7,177 um2 of
standard cells by their LEF sizes and eight macros of 8.36 x 33.6 um, or
2,247.2 um2. At the starting utilization of 54% the core needs 17,451 um2.
A 1.6:1 rectangle on the site grid then gives the core below, with a
2.16 um margin to the die on every side. Detailed placement raised the
utilization to 59%, and the clock trees and repairs to 61.1% (run r10).

.. table:: Outline

   ==================  ============================================
   Figure              Value
   ==================  ============================================
   Core                167.184 x 104.49 um (3,096 sites, 387 rows)
   Die                 171.504 x 108.81 um
   Ratio               1.6, wide edge north
   Signal layers       M2 to M7, clock trees on M4 to M7
   Supply layers       M1, M2 rails, M5 to M7 straps, M8 and M9 mesh
   ==================  ============================================

15.2 Macros and regions
-----------------------

The data enter at the north-west and leave at the north-east, so the north
band is kept for logic and all eight macros stand in one row along the
south edge, flush with it. Every macro pin lies on the macro's west edge on
M4, so the macros are placed in pairs, the first mirrored (MY) and the
second not (R0), with their pin edges facing a 6.0 um channel. The channel
holds the read-data and address registers and the hold buffers of both
macros, and its rows are removed so that it carries routing only. Other
sides keep a 1.5 um halo, which makes a pair 22.72 um wide. The four FIFO
pairs start at x = 69.4 um and end at 117.9 um, astride the boundary
between the front-end area (the west two thirds) and the link area, so
that their long wires stay on the 2 ns side. The four replay banks end
flush with the east edge of the core, under the link logic.

No placement region is used, because the placer's regions exclude every
cell outside their group and the first attempt stopped with no legal
place for the rest. Without them the resamplers do not keep strictly to
the north-west band under their pins: in run r06 the registers of carrier
0's resampler centre at y = 37 um, below carrier 1's, and carrier 3's
centre at x = 139 um, inside the link third and east of its own pins.
The front end fills about three quarters of the core.

A second attempt (run r07) fenced each carrier's capture registers,
resampler, compressor and packer, with the logic that drives only them,
into a full-height band under the carrier's pins for the global placement
alone, and left the coefficient table, the FIFO logic and the shared logic
free. Every chain then lay under its own pins, but the coefficient table
and the DFE register bridge spread across the front end and the write
sides of FIFOs 2 and 3 moved up to 55 um from their macros. At global
route the wire length rose by a quarter (415,970 to 521,292 um), the
overflow from 2 to 20 edges, and the worst Gray count slack fell from 94
to 61 ps, while dfe_clk gained nothing. The placer therefore stays free.

15.3 Pins
---------

The north edge carries, west to east, the front-end bus of carriers 0 to 3
(I, then Q, LSB first, then valid), phy_clk, the PHY transmit port and the
PHY receive port, on M5 over the west two thirds for the front end and the
east third for the PHY. APB, test, dfe_clk and dfe_rst_n pins stand on the
west edge on M4, and the link clocks and link_rst_n on the east edge, next
to the link tree's root.

15.4 Power grid
---------------

The register files draw most of the block's power: the sign-off counts
7.0 mW for each (its Liberty power and the 1.5 mW of the limits), about
10 mA a net, so the grid is sized at the macros. The rails follow the rows
on M1 and M2. Straps on M5 to M7 and a mesh on M8 and M9 carry the supply
down. The core M5 straps are 0.312 um wide, so that every M5 to M6 via has
five cuts (run r04). Each register file has its own straps as well: four
M5 straps a net land on its M4 supply bars and two M7 straps a net take
the current up to M8 through full via stacks, while the core M6, M8 and
M9 straps stay whole over it. M8 runs at half the M9 pitch, so that each
macro has three M8 straps a net above it (run r09). The static drop is
then 0.77% on VDD and 0.88% on VSS (run r10) against a limit of 3%.

.. table:: Straps

   =====  ==========  =========  =========================================
   Layer  Width (um)  Pitch      Connection below
   =====  ==========  =========  =========================================
   M1,M2  0.018       row        cell rails
   M5     0.312       5.4        M2
   M6     0.288       5.4        M5
   M7     0.544       10.8       M6, cut pitch 0.078 um
   M8     1.6         10.8       M7
   M9     1.6         21.6       M8, cut pitch 0.114 um; block supply pins
   =====  ==========  =========  =========================================

Over each register file the core M5 and M7 straps give way to the macro's
own, placed from its lower-left corner.

.. table:: Register-file straps

   =====  ==========  =========  ==========  =================================
   Layer  Width (um)  Pitch      Offset      Connection below
   =====  ==========  =========  ==========  =================================
   M5     0.312       2.09       0.52        the macro's M4 bars, core M6 above
   M7     0.544       4.18       1.045       core M6, cut pitch 0.078 um
   =====  ==========  =========  ==========  =================================

Tap cells stand every 25 um in each row, within the 30 um that the kit
allows.

15.5 Clock trees
----------------

Each domain has its own tree from its test mux: the link tree from the
link test mux after the gear mux, the dfe_clk tree and the pclk tree. The
trees use SLVT buffers under a BUFx16f root with wire values of M5. The
register files' clock pins are taken off before the trees are built and
then each hang on a buffer of their own, fed from the net one level above
the nearest leaf, so that they arrive with the registers. The PHY clock
buffer is a leaf of the link tree.

In release 2.0 each register-file clock pin is driven by its gate
(section 16), whose clock pin is taken off in the same way and hung on the
same feed net. The gate is moved beside the macro pin and swapped for an
SLVT ``ICGx8DC``, which takes about 30 ps at SS into the macro pin, close
to the leaf buffer that it stands in for. The wrapper's ``ICGx2`` RVT cell
took 97 ps with 152 ps of slew, which would have put the macro pins about
60 ps behind the registers. The routed figures of release 2.0 are given
in section 16.

The gear mux, the link test mux and the link reset synchronizers are held
in a strip 8 um deep beside the link clock pins during global placement,
so that the link tree starts at the east edge (run r08). The gear OR gate,
the link test mux and the PHY clock buffer are swapped for SLVT cells and
a BUFx4f before the tree is built, because their RVT cells widened the high
pulse by 21 ps at SS. The figures of the routed trees are given in the
table (run r10, SS unless stated).

.. table:: Routed clock trees

   ================================  ==================  ===========
   Figure                            Measured            Limit
   ================================  ==================  ===========
   Skew per domain, worst mode       39.6 ps             80 ps
   lclk insertion, high gear         223.8 ps            380 ps
   lclk insertion, low gear          221.2 ps            380 ps
   dfe_clk insertion                 282.6 ps            350 ps
   Gray bus spread, worst            98.1 ps             400 ps
   Narrowest high-gear pulse (SS)    486.8 ps            reported
   ================================  ==================  ===========

The last row is the duty-cycle distortion of the running link clock
through the tree, from unequal rise and fall delays, and is reported beside
the 500 ps that the gear mux keeps in a simulation without delays.

15.6 Scan
---------

Every functional register is an SDFH scan flop, swapped in after the
floorplan and stitched by location after global placement. The reset
synchronizers, the synchronizer stages and the gear-mux flops stay plain.
The eight chains each stay in one clock domain, so shift needs no lockup
latch.

.. table:: Scan chains

   ========  ======  =====================
   Domain    Chains  Flops a chain
   ========  ======  =====================
   dfe_clk   5       1,287 to 1,288
   lclk      2       912 to 913
   pclk      1       431
   ========  ======  =====================

scan_en drives a buffer tree of four levels with at most 32 loads a net.
From release 2.0 it is also the test enable of the sixteen register-file
gates, so shift clocks every macro port on each pulse, and in capture each
port follows its own enable (section 4).

In capture (section 4) the three trees carry ``scan_clk`` from their test
muxes, and paths between them are timed like any other. The trees were
built for their functional clocks, and their ``scan_clk`` insertion differs
by little, as the table shows (run r16, FF, mean over each tree's register
and register-file clock pins).

.. table:: scan_clk insertion in test mode

   ==========  =====  ==========  ==========
   Tree        Sinks  Mean (FF)   Mean (SS)
   ==========  =====  ==========  ==========
   link        1,907  185.9 ps    292.4 ps
   dfe_clk     6,518  172.4 ps    281.6 ps
   pclk        465    180.5 ps    294.5 ps
   ==========  =====  ==========  ==========

Every crossing of section 3 meets hold in capture by 24 ps or more at FF.
The only misses on the release 1.1 layout were the PHY receive registers
of the link tracker, fed straight from their pins. The tester's inputs are
counted from the mean ``scan_clk`` arrival over all trees, which the large
dfe tree pulls below the link tree's, so the link registers are clocked
about 10 ps after the input may change. Release 1.2 puts one BUFx2 delay
cell before each of the eleven that had less than 5 ps of hold, beside its
register.

15.7 Release 4.0 outline
------------------------

Release 4.0 puts the release 3.0 netlist in the block area that a chip's
floorplan gives it, 16,000 um2 at most. The 54% starting utilization of
section 15.1 stays the outline rule of releases 1.0 to 3.0. The outline of
release 4.0 follows from the area instead: a 1.6:1 core on the site grid
with the 2.16 um margin, as large as the die allows. The release 3.0
synthesis (7,205.6 um2 of cells by their LEF sizes and 2,247.2 um2 of
macros) then starts at 63.6% of the core.

.. table:: Release 4.0 outline

   ========================  =============================================
   Figure                    Value
   ========================  =============================================
   Core                      154.224 x 96.39 um (2,856 sites, 357 rows),
                             14,865.7 um2
   Die                       158.544 x 100.71 um, 15,967.0 um2
   Starting utilization      63.6% (release 3.0: 54.1%)
   Placed, routed            70.0%, 72.8% (run r30)
   Floorplan check window    60% to 80% placed (release 1.0 to 3.0: 50% to
                             70%)
   Placement density         0.78 (release 3.0: 0.62)
   ========================  =============================================

The window of the floorplan check keeps the rule of the earlier releases,
4 points below the starting utilization to 16 above it, and each release's
check takes its own window. The placer reported a minimum feasible density
of 0.73 for the release 3.0 cells in this core, and 0.78 leaves the
timing-driven placement room to spread cells, as 0.62 did over 0.59 in
release 3.0. Pins keep their order and edges (section 15.3) on the shorter
edges, and the macro row keeps its arrangement (section 15.2). It spans
99.9 um of the 154.2 um core, and the ring row (48.4 um) fits in the link
third (51.4 um).

A measurement decided the layout changes (run r29): the release 3.0
netlist and settings placed and routed in this outline met timing at every
stage, and every global-route overflow lay at the top of two pin channels.
Each channel carried a core M5 strap and part of a core M7 strap, which fed
no cell there. From release 4.0 the register-file grid keeps the core M5
and M7 straps out of the pin channels, up to the first row above the
macros, and the core M6 straps stay whole over the macros. The static drop
is 0.58% at most (run r30), within the block's share of 0.9% a rail
(integration notes, section 14).

Release 4.1 keeps this outline, grid, spare cells and placement density.
Its netlist starts at 65.5% and places at 72.2%, inside the release 4.0
window of 60 to 80%. Its clock-tree stage feeds each register-file gate
beside the nearest leaf at the tree's full depth, because a leaf that the
tree builder hangs near the root is balanced by its own load and a gate
fed beside it arrives far ahead of the registers (run r35).

15.8 Spare cells
----------------

Release 4.0 carries spare cells, so that a later change can be made in
the metal layers alone. They come in identical clusters of nine cells on a
regular grid over the standard-cell area. The mix follows the cell
histogram of the netlist: the most used inverter, buffer, two-input NAND
and NOR, AOI and OAI, two plain flops of the master that the registers have
before the scan swap, and a tie cell.

.. table:: Spare cluster

   ======================  ======  =======================================
   Master                  Count   Reason
   ======================  ======  =======================================
   INVx1_ASAP7_75t_R       1       10,749 of 50,465 synthesized cells
   BUFx2_ASAP7_75t_R       1       3,015 of the routed release 3.0 buffers
   NAND2x1_ASAP7_75t_R     1       408
   NOR2x1_ASAP7_75t_R      1       519
   AOI21x1_ASAP7_75t_R     1       241 of 256 AOI cells
   OAI22x1_ASAP7_75t_R     1       529 of 703 OAI cells
   DFFHQNx1_ASAP7_75t_R    2       8,821 of 8,910 registers
   TIELOx1_ASAP7_75t_R     1       ties every logic input of the cluster
   ======================  ======  =======================================

A cluster is 4.374 um long in one row and 1.18 um2. One per cent of the
50,465 synthesized cells is about 505, so the block has 56 clusters, 504
cells and 112 flops. Control logic is where a functional change is
likeliest, so the grid is denser in the register block and the link area.
The areas are taken in order of priority as fractions of the core, and a
grid point falls to the first area that holds it.

.. table:: Spare areas

   ==========  ============================  =======  ============  ========
   Area        Place (fractions of core)     Clock    Pitch (um)    Clusters
   ==========  ============================  =======  ============  ========
   Registers   x 0 to 0.25, y 0.48 to 0.70   pclk     9.72 x 8.1    12
   Link        x 0.667 to 1                  link     12.96 x 10.8  22
   Front end   x 0 to 0.667                  dfe_clk  21.6 x 16.2   22
   ==========  ============================  =======  ============  ========

The register area is the register block beside the APB pins (run r29
placed ``u_regs`` at x 4 to 37 um, y 50 to 63 um). A grid point whose
cluster would leave its row, meet a tap or the macro halos, or enter the
link clock root fence or the PHY port-register band of section 15.2 moves
east along its row or is dropped. The clusters are placed, fixed and kept
from every repair before global placement (the tap stage), and their cells
are named ``spare_NN_role``. The scan swap and stitch pass over every cell
named ``spare_``, so no spare is a scan flop or in a chain.

Every logic input of a cluster is on the net of its own tie cell, and every
output is open. The spare flops' clock pins are joined to the root of the
domain whose area they stand in, the output of that domain's test mux
(section 2), before the trees are built. The tree builder then makes them
sinks like any register, on ungated leaves, so no resampler, table-row or
register-file gate stops them. The flops have no reset pin; their data
pins are tied low. The floorplan check holds the placed design to this:
every spare input on its cluster's tie cell, every spare fixed, none
swapped or in a chain, every spare flop on an ungated leaf of its area's
domain, and none in a fence. The hand-off lists each spare with its master
and place, and each flop with its leaf net and, in each gear, its clock and
rise arrival (late at SS, early at FF; both gears from release 4.0.1). The
spare areas are written once, in the release's layout settings, and the
floorplan check reads them from there.

A metal-only change may change M2 to M7 and the vias V1 to V7: the routes,
and the tie and pin connections of the spares. Everything under M1, the
cells' M1, the placement, the power grid (M1 and M2 rails and the M5 to M9
straps), the pins and the clock trees down to every leaf net stay frozen.
A spare flop joins the function by cutting its D pin from the tie net,
connecting D to the new logic and QN to its loads, and keeps its clock pin
on its leaf. Its setup is timed against the listed late arrival at SS and
its hold against the early one at FF, in each gear where it is a link
flop, and a hold miss takes a spare buffer
of a nearby cluster. A spare gate is used in the same way, with its unused
inputs left on the tie net, and an inverted function takes the inverter of
the cluster. The change then needs a new route of the touched nets, the
block's sign-off and its own equivalence proof against the changed RTL.

16. Register files and their clocks
===================================

Each of the eight memories is one 128x64 two-clock register file
(``fakeregfile_128x64``) inside the register-file wrapper, with a write
port and a read port of its own. Whole words are written, so the write mask
is tied high. A read loads the addressed word into the output register on
the read clock's rising edge when ``ren_in`` is high, and the project's
macro model holds the read data while ``ren_in`` is low.

.. table:: Register-file ports

   =========================  ============  ===========  ==============================
   Instance                   Write clock   Read clock   Enables
   =========================  ============  ===========  ==============================
   ``u_fifo0..3.u_memory``    dfe_clk       lclk         packed word, framer read
   ``u_ring.u_bank0..3``      lclk          lclk         framer word, registered issue
   =========================  ============  ===========  ==============================

16.1 Gated clocks
-----------------

Release 1.2 clocks every macro pin on every edge, and each pin draws
1.345 pJ on each edge by its Liberty, enabled or not. From release 2.0 the
wrapper holds one clock gate for each port, the block's ICG wrapper, the
write gate enabled by the write enable and the read gate by the read
enable. Both enables still drive ``wen_in`` and ``ren_in``, so the macro
sees exactly the accesses of release 1.2. With the read clock stopped the
read data is held whatever the macro does on an edge without ``ren_in``.
The test enable is ``scan_en``, as for every other gate (section 4 gives
shift and capture). Nothing else in the function changes.

The gate checks its enable one gate delay ahead of the macro pin, so every
enable must arrive that much earlier than at ``wen_in`` or ``ren_in``. The
FIFO write enable is combinational from the packer's word valid, the FIFO
read enable from the framer, the ring write enable from the framer's word
and the bank bits of the write pointer, and the ring read enable is
registered in the ring's read issue. The routed layout times the enables
of the sixteen gates in every mode (run r19).

.. table:: Gate enables, routed (run r19, worst of the sixteen gates)

   ==========  ====================  ==================
   Mode        Setup at SS           Hold at FF
   ==========  ====================  ==================
   func_hs     +427.5 ps             +97.6 ps
   func_ls     +1,009.5 ps           +97.6 ps
   shift       +8,859.6 ps           +97.6 ps
   capture     +8,859.6 ps           +97.6 ps
   ==========  ====================  ==================

16.2 Power
----------

At free-running clocks each pin draws 2.69 pJ a cycle, 2.69 mW on the
high-gear link clock and 1.32 mW on dfe_clk. The twelve link-clock pins
(four FIFO read ports and both ports of the four ring banks) and the four
FIFO write pins draw 37.6 mW in all, the bulk of release 1.2's 59.5 mW.

The workload fills about 60% of the high gear. One carrier at 122.88 Msps
gives 1.92 M packets/s of eight blocks, each 18.5 words of 64 bits stored
as 19, since a packet starts on a word boundary, so 36.5 M words/s. A FIFO
write port is then enabled in about 7.4% of dfe_clk cycles and a FIFO read
port in about 3.7% of link cycles. The framer writes about 153.6 M ring
words/s (20 words a packet) and the transmitter reads them back once, so
each ring bank port is enabled in about 3.8% of cycles on average, in
bursts. Clocked only when enabled, the sixteen pins draw about 1.6 mW and
the block about 23.5 mW.

The workload as run holds a start-up before traffic, and over the whole
run the measured duties are 0.56 to 0.65 of these (run r19, section 1):
4.23% for FIFO writes, 2.08% for FIFO reads, 2.22% for ring writes and
2.47% for ring reads. The gated pins then draw 0.95 mW, the register files
14.0 mW (12.0 mW of it the assumed 1.5 mW a macro beyond Liberty) and the
block 22.9 mW expected, against a goal of 30 mW, which still holds if the
gated pins draw five times the estimate.
