.. ----------------------------------------------------------------------------
.. interface.rst : Bindweed-IQS ports, registers and link protocol
.. ----------------------------------------------------------------------------

====================================
Bindweed-IQS interface specification
====================================

1. Design
=========

``bindweed_iqs`` receives four I/Q carriers on front-end buses in the
``dfe_clk`` domain and sends them as CRC-protected frames on a 16-bit
valid/ready link in the ``phy_clk`` domain. The modem answers on a 16-bit
return symbol port, also timed against ``phy_clk``. An APB slave in the
``pclk`` domain holds the configuration, the counters and the coefficient
table. This document gives what is seen at these ports. The architecture,
the algorithms and the sizes are given in the design specification
(*Bindweed-IQS multi-carrier I/Q serializer*), cited below by section.

Every input except ``phy_tx_ready`` is captured in a register, and every
output except ``phy_clk`` is driven from one.

2. Ports
========

The table lists every port. The reset column gives the value an output holds
while its own domain is in reset, from the third rising edge of the domain's
clock in reset (section 10). Inputs are ignored while their domain is in
reset. The clock periods are given in the design specification, section 2.

.. table:: Ports

   ==================  ===  =====  ========  =====  ==================================================
   Port                Dir  Width  Clock     Reset  Meaning
   ==================  ===  =====  ========  =====  ==================================================
   fe_cN_i (N = 0..3)  in   16     dfe_clk   -      I sample of carrier N, two's complement
   fe_cN_q             in   16     dfe_clk   -      Q sample of carrier N, two's complement
   fe_cN_valid         in   1      dfe_clk   -      a sample of carrier N is on the bus
   phy_clk             out  1      -         runs   link clock to the PHY, scan_clk in test mode
   phy_tx_data         out  16     phy_clk   0      transmit beat
   phy_tx_sop          out  1      phy_clk   0      beat 0 of a frame
   phy_tx_eop          out  1      phy_clk   0      last beat of a frame
   phy_tx_abort        out  1      phy_clk   0      abort beat, ends the frame in flight
   phy_tx_valid        out  1      phy_clk   0      a beat is offered
   phy_tx_ready        in   1      phy_clk   -      the PHY takes the beat (not registered)
   phy_rx_symbol       in   16     phy_clk   -      return symbol from the modem
   phy_rx_valid        in   1      phy_clk   -      phy_rx_symbol holds a symbol
   pclk                in   1      -         -      APB clock
   presetn             in   1      async     -      APB domain reset, active low
   apb_psel            in   1      pclk      -      APB select
   apb_penable         in   1      pclk      -      APB enable (access phase)
   apb_pwrite          in   1      pclk      -      APB write
   apb_paddr           in   12     pclk      -      byte address, bits 1:0 ignored
   apb_pwdata          in   32     pclk      -      write data
   apb_prdata          out  32     pclk      0      read data, zero for writes and errors
   apb_pready          out  1      pclk      0      transfer ends in this cycle
   apb_pslverr         out  1      pclk      0      transfer ends with an error
   dfe_clk             in   1      -         -      front-end clock
   dfe_rst_n           in   1      async     -      front-end domain reset, active low
   lclk_hs             in   1      -         -      link clock, high gear
   lclk_ls             in   1      -         -      link clock, low gear
   link_rst_n          in   1      async     -      link domain reset, active low
   scan_clk            in   1      -         -      test clock
   scan_en             in   1      scan_clk  -      scan shift enable
   test_mode           in   1      static    -      every domain on scan_clk, resets held released
   scan_in             in   8      scan_clk  -      scan chain inputs
   scan_out            out  8      scan_clk  -      scan chain outputs
   ==================  ===  =====  ========  =====  ==================================================

``phy_tx_ready`` drives the hold enable of the transmit output register
without a register of its own, so that a ready drop holds the beat in the
same cycle. The PHY must therefore drive it from a register clocked by
``phy_clk``, and the path is timed in both functional modes.

The APB slave follows AMBA 3 APB (``PREADY`` and ``PSLVERR``, no ``PPROT``
or ``PSTRB``). Every access is a 32-bit word access.

3. Front-end bus
================

Each carrier has its own bus with no ready. Every rising ``dfe_clk`` edge at
which ``fe_cN_valid`` is high carries one sample, and a sample can arrive at
every edge. The block never stalls the front end. A packet that finds no
room in its carrier FIFO is dropped whole and counted in ``DROP`` (design
specification, section 6.4).

Only the valid inputs are reset. The sample inputs are don't-care while
valid is low.

A carrier is active while its enable bit in ``CTRL`` is set, except carriers
2 and 3 while ``CTRL`` selects the low gear. The front end sees the state
that the dfe domain last took from the register bridge (section 9), which
the domain keeps through a dfe reset alone. Samples are ignored, and neither
buffered nor counted, while the carrier is inactive and while the dfe domain
is in reset. After a dfe reset alone, a sample at the first working
``dfe_clk`` edge (section 10) is taken, and the carrier runs on with the
configuration it had. After power-up, when ``presetn`` has been low as well,
every carrier is inactive until ``CTRL`` enables it.

When a carrier turns inactive, its samples still in the resampler pipeline,
its partial block and its open packet are discarded. Packets it has already
closed stay in its FIFO and are sent. When it turns active, it starts from
the reset state (delay line zero, ``pos`` zero), so the first sample taken
produces an output.

4. Link transmit port
=====================

A beat is transferred at a rising ``phy_clk`` edge at which ``phy_tx_valid``
and ``phy_tx_ready`` are both high. The rules below hold in every cycle
outside link reset.

* ``phy_tx_valid`` does not wait for ``phy_tx_ready``.
* Once ``phy_tx_valid`` is high, it stays high, and ``phy_tx_data``,
  ``phy_tx_sop``, ``phy_tx_eop`` and ``phy_tx_abort`` stay unchanged, until
  the beat is taken.
* ``phy_tx_valid`` can be low between any two beats, inside a frame as well
  as between frames, and the PHY must accept such gaps.
* ``phy_tx_sop`` marks beat 0 of a frame and ``phy_tx_eop`` its last beat.
  A frame has at least four beats, so the two are never high together. Both
  are low while ``phy_tx_valid`` is low.
* An abort beat has ``phy_tx_abort`` high, ``phy_tx_data`` zero and neither
  ``sop`` nor ``eop``. It is sent only to cut a frame in flight (``sop``
  sent, ``eop`` not) on a rewind (section 6.3), and the modem discards that
  frame. It follows the beat held in the output register at the rewind and
  is transferred by valid and ready like any beat. A frame whose ``eop`` is
  in the output register at the rewind is no longer in flight, so it is
  sent whole and no abort beat follows.

A link reset is the only exception. ``phy_tx_valid`` falls at the first
``phy_clk`` edge after ``link_rst_n`` falls, whether or not the beat was
taken, and a frame in flight is left without ``eop`` or abort beat. The next
frame is a restart frame, so the modem must discard an unfinished frame
when it sees a new ``sop``.

5. Frames
=========

5.1 Format
----------

A data frame is two header beats, the ``P`` payload beats of one packet and
two CRC beats. The beats are as follows.

.. table:: Data frame beats

   =========  ========  =====================================================
   Beat       Bits      Content
   =========  ========  =====================================================
   0          15:14     frame type, 01
   0          13:12     carrier
   0          11:8      block count B (1 to 8)
   0          7:0       sequence number
   1          15:8      payload beats ``P = ceil(148 B / 16)``
   1          7:0       frame count of this carrier, modulo 256
   2..P+1     15:0      packet bits 16j+15 .. 16j (j = beat - 2)
   P+2        15:0      CRC bits 15:0
   P+3        15:0      CRC bits 31:16
   =========  ========  =====================================================

The packet layout (blocks, mantissas and padding) and the frame length for
each B are given in the design specification, sections 6.3 and 6.4. The last
payload beat is padded with zeros.

Data frames are numbered from 0 after every restart, and the number
increases by one, modulo 256, for each data frame closed on any carrier. The
frame count of a carrier is the number of its data frames closed before this
one since link reset, modulo 256. A frame aborted while it is written takes
neither a sequence number nor a count. A replayed frame is identical to its
first transmission.

A restart frame has four beats: beat 0 is ``0x8000`` with the restart epoch
in bit 0 (section 6.5), beat 1 is ``0x0000``, and two CRC beats follow. It
carries no payload, takes no credit and no sequence number, and is not kept
for replay.

5.2 CRC
-------

The CRC is CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7, initial
value 0xFFFFFFFF, final inversion) over beats 0 to P+1, each beat sent low
byte first. It equals zlib's ``crc32`` over those bytes. Beat P+2 holds CRC
bits 15:0 and beat P+3 bits 31:16.

5.3 Examples
------------

The restart frame with epoch 0 is the byte string ``00 80 00 00``, and
``zlib.crc32`` gives 0xC071C49C over it. The four beats are listed below,
with those of epoch 1 (bytes ``01 80 00 00``, CRC 0x78CDA3F9) beside them.

.. table:: Restart frames

   ====  ========  ========  ===========
   Beat  Epoch 0   Epoch 1   Flags
   ====  ========  ========  ===========
   0     0x8000    0x8001    sop
   1     0x0000    0x0000
   2     0xC49C    0xA3F9
   3     0xC071    0x78CD    eop
   ====  ========  ========  ===========

A data frame of carrier 2 with B = 8, sequence number 5 and frame count 7
has ``P = 74`` payload beats and 78 beats in all. Its header is given below.

.. table:: Data frame header, carrier 2, B = 8, sequence 5, count 7

   ====  =======  ==========================================================
   Beat  Value    Fields
   ====  =======  ==========================================================
   0     0x6805   type 01, carrier 10, B 1000, sequence 0x05
   1     0x4A07   P = 0x4A (74), count 0x07
   ====  =======  ==========================================================

6. Link protocol
================

6.1 Receive symbols
-------------------

A symbol is taken at every rising ``phy_clk`` edge at which ``phy_rx_valid``
is high, one symbol a cycle. It is decoded as below. Bits not named in the
table are ignored and should be sent as zero.

.. table:: Receive symbols

   ===========  ======  =========================================================
   Bits 15:13   Name    Action
   ===========  ======  =========================================================
   00x          IDLE    none
   01x          ACK     ``[7:0]`` = s, frames up to and including s are received
   10x          NAK     ``[7:0]`` = s, frames before s are received, replay from s
   110          CREDIT  add ``[7:0]`` to the credit count, saturating at 255
   111          RSTACK  ``[12]`` epoch, ``[7:0]`` full credit of the modem
   ===========  ======  =========================================================

A symbol acts at the third ``phy_clk`` edge, counting the edge that samples
it (pin register, decode register, then the link state).

6.2 Frames in the ring
----------------------

Every closed data frame stays in the replay ring until it is acknowledged.
The frames in the ring are numbered front to back-1 (modulo 256). Those from
front to window-1 have been sent, and those from window to back-1 wait to be
sent. ``CREDIT[13:8]`` reads the number of frames sent and not yet
acknowledged (window - front).
A frame that is still being written is not in the ring, and it never reaches
the link.

6.3 ACK, NAK and timeout
------------------------

The rules below apply while the link is not restarting.

* ACK(s) with s in front..back-1 frees every frame from front to s, and
  front becomes s+1. If the window was behind the new front, it moves up to
  it. An ACK with s outside that range is ignored.
* NAK(s) with s in front..back frees the frames from front to s-1, and sets
  both front and window to s (a rewind). A NAK with s outside that range is
  ignored and is not counted.
* A timeout rewinds the window to front and frees nothing.
* A rewind cuts the frame in flight, if any, with one abort beat. Replayed
  frames use no credit.

From release 4.1 the timeout measures the age of the frame at front, the
oldest frame sent and not acknowledged, in ``phy_clk`` cycles from the
cycle in which its first word was started, which comes four cycles
before its first beat is on ``phy_tx_data`` when the link is idle and
``phy_tx_ready`` high, and earlier behind a frame still being sent. When
that age reaches ``TIMEOUT`` the block causes a timeout. An ACK does not
restart the timing: the next frame at front is timed from its own start,
up to 15 cycles late but never early. After a rewind the timing starts
again with the first replayed frame. A write of ``TIMEOUT`` takes effect
at once for the frame at front, and the values 0 and 1 cause a timeout in
the next cycle while a frame is outstanding. ``REPLAYS`` counts the NAKs
that act and the timeouts, each field saturating (section 8.2).

In releases 1.0 to 4.0 the timer counts ``phy_clk`` cycles while the
window is ahead of front. It restarts on every ACK or NAK that frees a
frame and on every rewind, and when it reaches ``TIMEOUT`` it causes a
timeout. A write of ``TIMEOUT`` takes effect when that timer next
restarts.

With ``phy_tx_ready`` high, the first replayed beat is in the output register
(``phy_tx_valid`` high) after the seventh ``phy_clk`` edge, counting the edge
that samples the NAK. The bound is nine edges.

6.4 Credit
----------

The credit count is the number of modem buffers known to be free. A data
frame takes one credit when it closes. A frame starts only while the credit
count, after every earlier close and every credit received, is above zero,
so the last credit is never used by two frames. ``CREDIT`` symbols add to
the count. The count is readable in ``CREDIT[7:0]``.

6.5 Restart
-----------

The link restarts after every link reset, and ``STATUS[9]`` is set while it
does. While restarting, the block sends a restart frame with its epoch every
``TIMEOUT`` cycles, the first with its beat 0 loaded into the output
register at the second ``phy_clk`` edge after the first working edge
(section 10). It starts no data frame and ignores ACK, NAK and CREDIT. An
RSTACK with another epoch is ignored.

An RSTACK with the block's epoch ends the restart in any cycle while the
link is restarting, including the first working cycle after the link reset,
before any restart frame has been sent. The credit count is set to its
``[7:0]``, the next sequence number is 0 and data frames may start. A
restart frame whose beat 0 has entered the output register, or the skid
buffer behind it (design specification, section 7.2), at or before the edge
at which the RSTACK acts is sent whole, and a later one is not sent. An
RSTACK that arrives while the link is not restarting is ignored.

The epoch is a bit that link reset does not clear. A link reset that begins
while the link is not restarting toggles it, and one that begins during a
restart keeps it. Its value after power-up is not defined, and in a
four-state simulation it is unknown until a power-up value is given, so
the restart frames carry an unknown bit 0 until then.

A modem that receives a restart frame sets its expected sequence number to
0, frees every buffer and answers RSTACK with the frame's epoch and its full
credit. It answers every restart frame it receives, and the block ignores
the extra answers (section 11.4).

7. Gear switch
==============

A write of ``CTRL[8]`` changes the gear select when the access starts, not
when it ends. The switch is made by the glitch-free gear mux (design
specification, section 2) and is seen at ``phy_clk`` as follows.

* ``phy_clk`` keeps the old gear for a few of its cycles, then stays low,
  then runs in the new gear. It stays low for less than 10 ns.
* No high or low phase of ``phy_clk`` is shorter than half the
  ``lclk_hs`` period.
* The link logic sees only one longer cycle. Transmit beats and receive
  symbols follow the rules of sections 4 and 6 across the switch, and no
  beat is lost or repeated.
* ``STATUS[8]`` shows the gear in use, through a two-flop synchronizer.

From release 4.1 ``presetn`` selects the high gear at the mux as soon as
its ``lclk_hs`` synchronizer asserts. A switch to the low gear under way
finishes and is followed by a switch back, and the rules above hold for a
``presetn`` of any length at any moment.

The configuration sent with the ``CTRL`` write makes carriers 2 and 3
inactive in the low gear, with the effects of section 3. Their packets
already closed are sent in the low gear.

8. Registers
============

8.1 Map
-------

The map of release 4.1 is listed below. ``RW`` fields read back the last
value written, ``RO`` fields ignore writes. Bits not listed read zero and
ignore writes. In releases 1.0 to 4.0 ``TIMEOUT`` resets to 0x0000_1000.

.. table:: Register map

   ================  =======  ======  ===========  ======  ============================================
   Offset            Name     Access  Reset        Domain  Fields
   ================  =======  ======  ===========  ======  ============================================
   0x000             ID       RO      -            pclk    [31:0] 0x4951_5300 + TAPS
   0x004             CTRL     RW      0x0000_0000  pclk    [3:0] carrier enable, [8] low gear
   0x008             BLOCKS   RW      0x0000_8888  pclk    [4c+3:4c] B of carrier c
   0x00C             TIMEOUT  RW      0x0000_0D20  pclk    [15:0] timeout and restart interval, cycles
   0x010 + 4c        STEP     RW      0x0000_1000  pclk    [15:0] phase step of carrier c, U4.12
   0x020             STATUS   RO      see text     pclk    [3:0] idle, [8] gear, [9] restarting,
                                                           [12] dfe in reset, [13] link in reset
   0x030 + 4c        DROP     RO      0            dfe     [15:0] packets dropped by carrier c
   0x040             FRAMES   RO      0            link    [31:0] data frames closed
   0x044             REPLAYS  RO      0            link    [15:0] NAKs taken, [31:16] timeouts
   0x048             CREDIT   RO      0            link    [7:0] credit count, [13:8] frames sent
   0x400 + 4(8p+k)   COEF     RW      0            dfe     [11:0] coefficient of phase p, tap k
   ================  =======  ======  ===========  ======  ============================================

Every other address (0x024 to 0x02C, 0x04C to 0x3FC and 0x600 to 0xFFC)
reads zero, ignores writes and never ends with PSLVERR. A read has no side
effect on any register.

8.2 Fields and side effects
---------------------------

``ID`` identifies the block and gives ``TAPS`` in its low byte.

``CTRL``, ``BLOCKS``, ``TIMEOUT`` and ``STEP`` are the configuration
registers. They live in the pclk domain and are read there, so a read
returns the last value written whether or not the domains have taken it. A
write updates the register when the access starts and then sends the whole
configuration to both the dfe and the link domain (section 9). The access
ends when both have taken it or are in reset. The domains use the
configuration as follows.

* ``CTRL[3:0]`` enables carrier c with bit c. The link domain serves a
  carrier's waiting packets whether or not it is enabled.
* ``CTRL[8]`` selects the low gear (section 7).
* ``BLOCKS`` sets B per carrier. A nibble outside 1 to 8 keeps the old value
  of that carrier, and the other nibbles are written. From release 4.1 the
  dfe domain takes up a new B while the carrier is idle there, that is
  inactive (disabled, or carrier 2 or 3 in the low gear) with no packet
  open and its FIFO empty, and the link domain frames each packet with the
  B with which the dfe domain packed it. A ``BLOCKS`` write while the
  carrier is enabled is allowed (case A7), and the old B stays in use
  until the carrier is next idle. To start a carrier with a new B, software
  disables the carrier, writes ``BLOCKS``, waits until ``STATUS[c]`` is set
  and then enables the carrier. A frame keeps the B with which it started,
  so the cycle of the take-up is not visible at the ports. In releases 1.0
  to 4.0 each domain takes up the new B on its own, which misframes the
  packets of a carrier after the sequences listed in the releases
  document, section 13.7.
* ``TIMEOUT`` sets both the replay timeout and the restart interval, in
  link cycles. It must exceed the modem round trip, or the timeouts repeat
  before the first acknowledge returns and the FIFOs can overflow. From
  release 4.1 it must also not exceed the round trip by more than the
  workload's headroom allows, or a replay after a lost frame and NAK
  overflows the FIFOs (design specification, section 12). A write of the
  restart interval takes effect at the next restart frame.
* ``STEP`` sets the resampler phase step. It reads back as written, but a
  value below 0x1000 is used as 0x1000.

``STATUS`` bit c (c = 0..3) is set when carrier c is disabled in the
configuration that both domains last took, its FIFO is empty with no frame
of the carrier being written, and the B of that configuration is in use in
both domains. From release 4.1 the link domain uses the B that the dfe
domain applied, so the bit is set only once that B has reached the link
domain. In the low gear ``STATUS[2]`` and ``STATUS[3]`` follow ``CTRL`` as
in the high gear, so a carrier that ``CTRL`` enables keeps its bit clear. After ``presetn`` alone
``CTRL`` reads zero, but a carrier that the domains still run keeps its bit
clear. ``STATUS[8]`` is set while the low gear is in use and ``STATUS[9]``
while the link restarts. ``STATUS[12]`` and ``STATUS[13]`` are set while the
dfe and the link domain are in reset, as seen in the pclk domain through a
synchronizer. After all three resets and the first restart, ``STATUS``
reads 0x0000_000F.

``DROP`` counts the packets of a carrier dropped for lack of FIFO room,
including those that start while the FIFO is flushed by a reset of the link
domain. A packet discarded open, by a disable or a flush, is not counted.
A packet dropped for lack of room is counted at its first block, also when
a disable or flush cuts it later.
The counter is cleared by dfe reset and saturates as the event counters
rule below says.

``FRAMES`` counts data frames closed since link reset. Aborted frames,
replays and restart frames are not counted. ``REPLAYS`` and ``CREDIT`` are
described in section 6. All three are cleared by link reset, and ``CREDIT``
takes the RSTACK value when the restart ends. ``FRAMES`` wraps from
0xFFFF_FFFF to 0.

Event counters (the change of release 1.1). Each ``DROP`` counter and both
``REPLAYS`` fields (NAKs taken, timeouts) saturate: an event that finds its
counter at 0xFFFF leaves it at 0xFFFF, and the counter stays there until the
reset that clears it (dfe reset for ``DROP``, link reset for ``REPLAYS``).
Below 0xFFFF every event still adds one in the cycle it is counted, so a
counter reads the number of its events since reset, or 0xFFFF once 65,535 or
more have occurred. Each counter saturates on its own: a full NAK count does
not stop the timeout count, or the other way round, and a full ``DROP`` of
one carrier does not touch the others. ``FRAMES`` keeps wrapping. Reset
values, domains and read timing are those of release 1.0, which wraps every
one of these counters from 0xFFFF to 0.

``COEF`` holds the signed coefficient of phase p (0 to 15) and tap k (0 to 7)
of every resampler. A tap k at or above ``TAPS`` reads zero and ignores
writes. A write changes one coefficient at a dfe_clk edge while the
resamplers run (case A1 of section 11.2). Dfe reset clears the whole table,
and the bridge does not restore it.

9. APB timing
=============

An access to a pclk register is answered by the slave itself. An access to
a dfe or link register, and a configuration write, crosses to the other
domain through a register bridge, which is a four-phase handshake with
two-flop synchronizers in both directions. ``apb_pready`` is registered, so
even a pclk register answers with one wait state. The table counts the wait
states, that is the access-phase cycles with ``apb_pready`` low.

.. table:: Wait states

   ====================================================  ===========  =======
   Access                                                Wait states  PSLVERR
   ====================================================  ===========  =======
   pclk register or unmapped address                     1            never
   DROP, COEF, FRAMES, REPLAYS or CREDIT                 7 or 8       no
   the same, domain in reset as ``STATUS`` shows         4            yes
   the same, domain entering reset during the access     up to 16     yes
   bridged access up to 1 us after a reset pin rises     up to 16     no
   configuration write, both domains running             7 or 8       never
   configuration write, both domains in reset            4            never
   ====================================================  ===========  =======

A bridged access just after a reset can wait while the bridge sends the
configuration to the domain that has left reset. The eighth wait state
occurs when a synchronizer samples its input close to a clock edge, or when
the link clock stops for a gear switch during the access. A configuration
write with one domain in reset takes the time of the other.

An access to a dfe or link register ends with ``apb_pslverr`` high when its
domain is in reset as seen in the pclk domain, or enters reset before it
answers. A write that ends with PSLVERR has no effect, and a read returns
zero. A configuration write never ends with PSLVERR, because a domain that
misses it receives the whole configuration when it leaves reset.

10. Resets
==========

Each reset pin is asynchronous and active low, and passes a two-flop reset
synchronizer in its own domain. The domain's registers take their reset
values at the first rising edge of its clock after the pin falls. After the
pin rises, the synchronizer releases at the second edge, and the third edge
is the first at which the domain works (one edge later when the rise is
close to an edge). A transfer at a port in that first working cycle is
served normally.

A reset pin must stay low for at least 40 ns, four periods of the slowest
functional clock (``pclk``). The other domains see a reset through their
own synchronizers, and a shorter pulse could be missed by one of them, so
that the two sides of a carrier FIFO would not flush together.

A pin that is already low when the clock starts, as at the start of a
simulation, has no falling edge. Its synchronizer is then cleared by the
first clock edge and the registers by the second. Outputs are therefore
specified at their reset values from the third rising edge of the domain's
clock in reset.

The table gives what the ports do when one domain alone is in reset.

.. table:: One domain in reset

   ==========  ================================  ====================================================
   Reset       Ports in reset                    Other ports and domains
   ==========  ================================  ====================================================
   dfe_rst_n   fe_* ignored                      Every carrier FIFO is flushed and a frame being
                                                 written is aborted. Frames already in the ring are
                                                 sent. DROP and COEF end with PSLVERR, and STATUS[12]
                                                 is set.
   link_rst_n  phy_tx_* at reset values,         The carriers keep running, and their new packets are
               phy_rx_* ignored, phy_clk runs    dropped and counted. A packet open when the flush
                                                 begins is discarded and not counted, with its blocks
                                                 that follow the flush, so the packet boundaries keep
                                                 their place. FRAMES, REPLAYS and CREDIT end with
                                                 PSLVERR, and STATUS[13] is set.
   presetn     apb_prdata, apb_pready and        The dfe and link domains keep the configuration they
               apb_pslverr zero, APB ignored     last took and keep running. The gear returns to high.
   ==========  ================================  ====================================================

The state after each reset, once the domain works again, is given below.

.. table:: After reset

   ==========  ========================================================================
   Reset       State
   ==========  ========================================================================
   dfe_rst_n   The coefficient table and DROP are zero, and the table must be written
               again. The carriers run on with the configuration they had (section 3).
   link_rst_n  The ring is empty, and the credit count, FRAMES and REPLAYS are zero.
               The link domain keeps its configuration, the FIFOs are released once
               the dfe side sees the reset end, and the link restarts (section 6.5).
   presetn     Every register holds its reset value, and the first access is served
               normally.
   ==========  ========================================================================

The dfe and link domains keep their configuration through a reset of their
own, and take the reset values only when ``presetn`` is low as well, as at
power-up. The bridge sends the configuration again when a domain leaves
reset, so a domain reset after ``presetn`` alone gives that domain the
values that the registers then hold.

After ``presetn`` alone the registers hold reset values while the other
domains run with their old configuration. The next configuration write sends
every register, including those still at their reset values. When the old
configuration differs from the reset values only in ``CTRL``, rewriting
``CTRL`` continues the carriers without a break. Otherwise software rewrites
every configuration register, ``CTRL`` last, and the carriers stop from the
first write until ``CTRL`` is written.

11. Meeting requests
====================

The tables give the outcome wherever two requests can meet on one address
or resource. Each case has an identifier for the tests that cover it.

11.1 Link
---------

The cases of the link are listed below.

.. table:: Link cases

   ====  ==========================================  ======================================================
   ID    Case                                        Outcome
   ====  ==========================================  ======================================================
   L1    ACK and NAK in one cycle                    Impossible, because one symbol arrives a cycle.
   L2    ACK, then NAK in the next cycle             Applied in order, one cycle apart. The NAK's range is
                                                     checked against the front that the ACK left.
   L3    NAK during a replay                         Rewinds again to s, and the replay restarts from s.
   L4    NAK while an abort beat waits for ready     Rewinds again with no second abort beat, because no
                                                     frame is in flight after the first.
   L5    NAK while a frame being written is          Independent, because the reader never reaches the
         aborted by a FIFO flush                     frame being written and the abort never reaches the
                                                     link.
   L6    timeout and NAK in one cycle                One rewind, to s, which frees the frames before s.
                                                     Both REPLAYS fields count.
   L7    credit arriving in the cycle a frame        The start was allowed by the count before, and the
         starts                                      new credit counts for the next start decision.
   L8    the frame with the last credit closes and   The next frame waits for a CREDIT symbol.
         another is offered in the next cycle
   L9    RSTACK while not restarting                 Ignored.
   L10   ACK of a frame not in the ring              Ignored.
   L11   ACK of a frame in the ring but not sent     Frees up to it, and the window moves up to the new
         since a rewind                              front.
   L12   ready low when a rewind cuts a frame        The held beat is sent first, then the abort beat.
   L13   link reset with the modem not reset         The frame in flight ends without eop. The ring, the
                                                     FIFO contents and the symbols in transit are lost,
                                                     and restart frames follow until RSTACK.
   ====  ==========================================  ======================================================

11.2 Registers and configuration
--------------------------------

The cases of the APB slave and the register bridges are listed below.

.. table:: Register cases

   ====  ==========================================  ======================================================
   ID    Case                                        Outcome
   ====  ==========================================  ======================================================
   A1    APB write to COEF while a resampler reads   Each output uses the old or the new value of each
         that row                                    coefficient. A coefficient written at the edge that
                                                     registers the row is read old.
   A2    APB access to a dfe or link register while  PSLVERR after 4 wait states, with no effect.
         that domain is in reset
   A3    dfe or link reset during a bridged access   PSLVERR when the bridge sees the reset.
   A4    configuration write while a domain is in    Ends without error. The domain takes the whole
         reset                                       configuration when it leaves reset.
   A5    APB write while a configuration transfer    The write waits until the transfer under way (a
         is under way                                resend after a domain reset) has finished, and the
                                                     later configuration wins.
   A6    presetn during a configuration transfer     An access can still end at the first pclk edge
                                                     after presetn falls. From that edge until the
                                                     domain works again (section 10), apb_pready stays
                                                     low, and a master that holds the access is
                                                     answered after it. Each domain
                                                     takes the whole new configuration or none of it.
                                                     The next bridged access waits until the cut
                                                     handshake has returned and makes no extra transfer.
   A7    change of B while the carrier is enabled    The register reads the new value, and both domains
                                                     keep the old B until the carrier is idle.
   A8    read of a configuration register just       Returns the written value, which the domains may not
         after its write                             yet use.
   ====  ==========================================  ======================================================

11.3 Front end, gear and resets
-------------------------------

The cases of the front end, the gear switch and the resets are listed below.

.. table:: Front-end, gear and reset cases

   ====  ==========================================  ======================================================
   ID    Case                                        Outcome
   ====  ==========================================  ======================================================
   G1    gear switch during a frame                  The frame continues with no beat lost or repeated.
   G2    gear switch during a replay                 The replay continues, and the NAK latency counts
                                                     link cycles.
   G3    switch to low gear with carriers 2 and 3    Their open packets are discarded and their closed
         enabled                                     packets are sent.
   F1    carrier disabled in the middle of a packet  The open packet is discarded and not counted. The
                                                     packets closed before it are sent.
   F2    carrier enabled again                       It starts from the reset state of section 3.
   F3    dfe reset while a frame of that carrier is  The frame is aborted in the ring and never sent. It
         written                                     takes no sequence number, credit or frame count.
   F4    link reset alone                            As L13. The dfe side drops and counts packets until
                                                     the FIFOs are released.
   F5    presetn alone                               The link and the carriers keep running. The link
                                                     switches to high gear if it was in low gear.
   ====  ==========================================  ======================================================

11.4 Protocol model cases
-------------------------

The protocol models found the cases below against the protocol as first
stated. The outcome is the one that the rules of section 6 give. The
directed tests for these cases belong to the protocol run of the bench
(design specification, section 13).

.. table:: Model counterexamples

   ====  ==========================================  ======================================================
   ID    Case                                        Outcome
   ====  ==========================================  ======================================================
   CE1   The restart frame is sent twice, and the    The second RSTACK arrives after the restart and is
         modem answers both.                         ignored. The credit keeps the first answer.
   CE2   As CE1, then one data frame and a link      The stale RSTACK carries the old epoch and is
         reset. The stale answer arrives during the  ignored, so the block stays in restart.
         new restart.
   CE3   As CE2, with two link resets in a row.      The second reset comes during the restart and keeps
                                                     the epoch, so the stale answer still mismatches.
   CE4   Frame 0 is sent twice after two timeouts.   ACK(0) acts because frame 0 is in the ring, and
         The modem answers ACK(0) to the first copy  NAK(1) acts because 1 lies in front..back.
         and NAK(1) to the bad second copy.
   CE5   Credit is 1, a frame closes and the next    The next frame waits for a CREDIT symbol, because a
         is offered in the very next cycle.          start decision never misses a close.
   ====  ==========================================  ======================================================

The directed test for CE1 to CE3 resets the link, lets the block send two
restart frames, answers the first, lets one data frame go, resets the link
twice and then delivers the stale answer. The block must stay in restart.
The answer to the new restart frame then sets the full credit and sequence
number 0, and the ACK and CREDIT of the old frame, arriving during the
restart, are ignored.
