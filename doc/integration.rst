.. ----------------------------------------------------------------------------
.. integration.rst : Bindweed-IQS integration notes for the chip
.. ----------------------------------------------------------------------------

==============================
Bindweed-IQS integration notes
==============================

``bindweed_iqs`` is the multi-carrier I/Q link serializer of the
transceiver. It takes four I/Q carriers from the digital front end, frames
them with CRC-32 and sends them to the serial PHY on a 16-bit valid/ready
link, and it keeps each frame for replay until the modem acknowledges it.
The block is a flat hard macro in ASAP7 with one supply pair, about 50,000
cells and eight 128x64 register files. One layout is signed off in three
modes (high gear ``func_hs``, low gear ``func_ls`` and scan ``shift``) at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C), and release 1.2 adds scan
``capture`` as a fourth.

The ports, frames, protocol and registers are given in the interface
specification (*Bindweed-IQS interface specification*), and the architecture
in the design specification (*Bindweed-IQS multi-carrier I/Q serializer*).
Every figure from a layout run stands in a table that names the run. Run
r10 signed off the layout of release 1.0 (commit ``0bce8b7``). Release 1.1
changes the event counters by an ECO on that layout (run r13, section 10),
and release 1.2 signs off scan capture on the release 1.1 layout with a
small hold fix (run r16, section 11). The figures of sections 1 to 9 hold
for all three releases unless section 10 or 11 says otherwise.

1. Instantiation and placement
==============================

1.1 Outline
-----------

The outline is derived in the design specification, section 15.1, and is
frozen. Its figures and those of the abstract LEF are listed below.

.. table:: Outline

   =======================  =================================================  =====
   Figure                   Value                                              Run
   =======================  =================================================  =====
   Block outline (die)      171.504 x 108.81 um, 18,661.4 um2                  r10
   Core                     167.184 x 104.49 um, 387 rows, 3,096 sites         r10
   Margin, core to outline  2.16 um on every side                              r10
   Register files           8 of 8.36 x 33.6 um, in a row on the south edge    r10
   Cells and macros         10,681 um2, 61% of the core                        r10
   Abstract obstructions    M1 to M9 and the Vt layers, the whole outline      r10
   =======================  =================================================  =====

1.2 Pins
--------

Every signal pin stands on the outline, on M5 along the north edge and on
M4 along the west and east edges. The south edge has none. A pin shape is
0.024 um wide and reaches 0.4 um into the block. The groups below are placed
in the order given, west to east on the north edge and north to south on the
others, with bus bits in ascending order. Spans are pin centres in um from
the lower-left corner of the outline.

.. table:: Pin order (run r10)

   =====  =====  ===================================================  ====================
   Edge   Layer  Ports in order                                       Span (um)
   =====  =====  ===================================================  ====================
   north  M5     fe_c0_i, fe_c0_q, fe_c0_valid, then carriers 1 to 3  x 2.604 to 113.964
   north  M5     phy_clk                                              x 115.116
   north  M5     phy_tx_data, sop, eop, abort, valid, phy_tx_ready    x 116.508 to 144.684
   north  M5     phy_rx_symbol, phy_rx_valid                          x 146.076 to 168.636
   west   M4     pclk, presetn, apb_psel, penable, pwrite, paddr,     y 106.140 to 23.772
                 pwdata, prdata, pready, pslverr
   west   M4     scan_clk, scan_en, test_mode, scan_in, scan_out      y 22.764 to 4.668
   west   M4     dfe_clk, dfe_rst_n                                   y 3.660 to 2.652
   east   M4     lclk_hs, lclk_ls, link_rst_n                         y 61.644 to 47.148
   =====  =====  ===================================================  ====================

``make handoff`` writes the pin file ``bindweed_iqs.pins``, with one line
for each pin shape giving the port, its direction, edge, layer and the
centre of the shape in um. The 278 signal ports have one shape each. VDD and
VSS are listed once for each of their M9 stripes, with the edge ``area``.

1.3 Layers and blockages
------------------------

Signals are routed on M2 to M7 and the clock trees on M4 to M7. M1 carries
only the cells' own shapes and rails, and M8 and M9 carry only the supply
mesh. The abstract LEF (CLASS BLOCK) obstructs every metal layer, and the
threshold-voltage layers, over the outline, so the chip routes nothing
across the block and reaches it only at its pins.

1.4 Supply mesh
---------------

The power mesh of the chip lands on the M9 stripes of the block, which are
its supply pins, and connects to them on the same x positions. The M8 mesh
beneath them is obstructed. The straps below M8 are given in the design
specification, section 15.4. The pitch below is between stripes of one net,
so VDD and VSS alternate every 10.8 um on M9 and every 5.4 um on M8.

.. table:: Supply mesh (run r10, centres in um)

   =====  ==========  =====  =====  ==========================  =========================  ==================
   Layer  Direction   Width  Pitch  VDD                         VSS                        Span
   =====  ==========  =====  =====  ==========================  =========================  ==================
   M9     vertical    1.6    21.6   x = 16.96 + 21.6 k, k < 8   x = 6.16 + 21.6 k, k < 8   y 2.151 to 106.659
   M8     horizontal  1.6    10.8   y = 11.56 + 10.8 k, k < 9   y = 6.16 + 10.8 k, k < 10  x 3.888 to 168.96
   =====  ==========  =====  =====  ==========================  =========================  ==================

2. Clocks
=========

2.1 Clock pins
--------------

The block has five clock inputs. No phase or frequency relation is needed
between any two of them, because every crossing is synchronized (design
specification, section 3). The constraints give each clock the uncertainty
below (setup, then hold), and the jitter of the chip's clocks must fit
within it.

.. table:: Clocks

   ========  ==========  =========  =========  =============  ===========================
   Clock     Frequency   Period     Source     Uncertainty    Drives
   ========  ==========  =========  =========  =============  ===========================
   lclk_hs   1.0 GHz     1.000 ns   link PLL   30 ps, 8 ps    link domain in high gear
   lclk_ls   625 MHz     1.600 ns   link PLL   48 ps, 8 ps    link domain in low gear
   dfe_clk   491.52 MHz  2.0345 ns  front end  61.1 ps, 8 ps  front end, FIFO write sides
   pclk      100 MHz     10 ns      APB        300 ps, 8 ps   registers
   scan_clk  100 MHz     10 ns      tester     300 ps, 8 ps   scan flops in test mode
   ========  ==========  =========  =========  =============  ===========================

2.2 Gear switch
---------------

The link clock is the output of a glitch-free gear mux of two clock gates,
one on each gear clock. The gear select (``CTRL[8]``) is synchronized in
``lclk_hs`` only. A switch is a handshake between the two gates, in which
each gate opens only after a synchronizer in its clock has seen the other
shut. Both gear clocks must therefore run, without glitches, from the
``CTRL`` write until ``STATUS[8]`` shows the new gear, in either direction.

The PLL must keep both gear clocks running whenever the link is in use, and
must not stop one to select the other. ``lclk_hs`` must run in low gear as
well, because the next select and the reset of the gear mux by ``presetn``
are both taken in ``lclk_hs``. Apart from the handover flag the gear-mux
flops have no reset and settle within a few gear cycles once both clocks
run, so ``phy_clk`` is defined only after that. From release 4.1 the
handover is cleared only after ``presetn`` has been low for 24 ``lclk_hs``
cycles, and the mux is defined once ``presetn`` has been low for the time
given in section 4 with both gear clocks running.

2.3 phy_clk
-----------

``phy_clk`` forwards the link clock to the PHY from a buffer at a leaf of
the link tree. It follows ``lclk_hs`` in high gear, ``lclk_ls`` in low gear
and ``scan_clk`` in test mode. The PHY must clock its transmit and receive
registers on ``phy_clk`` and on neither gear clock. ``phy_clk`` stops during
a switch, so a PHY on it loses no beat, while a PHY on a gear clock loses or
repeats beats (*Bindweed-IQS design review*, section 2).

At a switch ``phy_clk`` keeps the old gear for a few cycles, stays low and
then runs in the new gear (interface specification, section 7). The figures
below come from simulations of the routed netlist without cell delays.

.. table:: Gear switch at phy_clk

   ============================  ========  ======  ===
   Figure                        Measured  Limit   Run
   ============================  ========  ======  ===
   Narrowest high or low phase   500 ps    500 ps  r10
   Longest low time at a switch  6,530 ps  10 ns   r10
   ============================  ========  ======  ===

The routed tree has unequal rise and fall delays, so the running clock loses
duty cycle on its way to the pin. The PHY must accept the high and low times
below, measured at the buffer that drives the ``phy_clk`` pin for a source
with a 50% duty cycle.

.. table:: phy_clk high and low times (ps, run r10)

   ====  =====  =====  =====
   Gear  Phase  SS     FF
   ====  =====  =====  =====
   high  high   512.9  505.4
   high  low    487.1  494.6
   low   high   813.5  805.9
   low   low    786.5  794.1
   ====  =====  =====  =====

2.4 Clock trees
---------------

Each domain has a tree of its own, from its test mux. Insertion is the
latest arrival at a register or macro clock pin from the clock pin, and skew
is the spread of the arrivals over those pins. The front-end inputs
(``fe_*``) must be valid at most 900 ps and held at least 0 ps after the
``dfe_clk`` edge. These budgets and those of the APB port (section 5) count
from the mean clock arrival at the registers, so a chip timed by hand adds
the clock latency of the block to them. The Liberty models carry it.

.. table:: Insertion delay and skew (ps, run r10)

   ======  ========  ============  ============  =======  =======
   Domain  Clock     Insertion SS  Insertion FF  Skew SS  Skew FF
   ======  ========  ============  ============  =======  =======
   link    lclk_hs   223.8         136.2         19.0     12.6
   link    lclk_ls   221.2         134.5         19.0     12.6
   dfe     dfe_clk   282.6         175.7         27.8     18.5
   pclk    pclk      \-            \-            3.9      3.0
   shift   scan_clk  \-            \-            39.6     28.4
   ======  ========  ============  ============  =======  =======

3. PHY interface timing
=======================

3.1 Budgets
-----------

The constraints of both functional modes count the PHY budgets from the
rising edge of ``phy_clk`` at its pin, as a generated clock on that port
(``lclk_hs_phy`` in func_hs, ``lclk_ls_phy`` in func_ls). Every input of the
block is taken to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to
drive 10 fF. The PHY is given the budgets below.

.. table:: PHY budgets at the pins, from phy_clk rising (ps)

   ====================================================  =========  ========
   Budget                                                High gear  Low gear
   ====================================================  =========  ========
   phy_tx_ready, phy_rx_* valid after the edge, at most  450        720
   phy_tx_ready, phy_rx_* held after the edge, at least  0          0
   phy_tx_* setup needed by the PHY                      400        640
   phy_tx_* hold needed by the PHY                       0          0
   ====================================================  =========  ========

The link also needs a modem round trip of 2.7 us or less, from a frame's
first beat on ``phy_tx_data`` to its ACK at the ``phy_rx_*`` pins, and
``TIMEOUT`` within the range that design specification section 12 gives
for the release and the link clock. The reset value of release 4.1 lies in
the 1.2 GHz range only.

3.2 Block timing at the pins
----------------------------

The figures of the block against ``phy_clk`` at its pin are given below. The
outputs are valid from their latest change after one rising edge until their
earliest change after the next. Setup and hold are those that the block
needs at its input pins, with the uncertainty of section 2.1 counted in.

.. table:: Block timing at the PHY pins (ps, run r10)

   ========================  ==========  ==========  ==========  ==========
   Figure                    func_hs SS  func_hs FF  func_ls SS  func_ls FF
   ========================  ==========  ==========  ==========  ==========
   phy_tx_* earliest change  98.0        45.0        98.0        45.0
   phy_tx_* latest change    208.0       117.1       226.0       135.0
   phy_tx_ready setup        374.2       214.1       392.2       232.1
   phy_tx_ready hold         -107.4      -50.9       -107.4      -50.9
   phy_rx_* setup            226.6       131.7       244.6       149.7
   phy_rx_* hold             -102.5      -42.7       -102.5      -42.7
   ========================  ==========  ==========  ==========  ==========

The changes count from the ``phy_clk`` edge at the pin, and setup from
before the next edge. A negative hold means that the input may change that
long before the edge. ``phy_clk`` leaves its buffer 43.5 ps (SS) and 24.7
ps (FF) after the mean arrival of the link registers, which the figures
include.

3.3 phy_tx_ready
----------------

``phy_tx_ready`` is the only input without a pin register. It reaches the
hold enable of the transmit output register combinationally, so that a ready
drop holds the beat in the same cycle, and its path inside the block is the
longest of the PHY inputs. The PHY must drive it straight from a register
clocked by ``phy_clk``.

4. Resets
=========

The three reset pins are asynchronous and active low. Each passes a two-flop
reset synchronizer, and the registers of the domain take their reset values
at the first rising edge of its clock after the pin falls. After the pin
rises the domain works again from the third edge. A pin must stay low for at
least 40 ns with the clocks running (interface specification, section 10).
From release 4.1 ``presetn`` must also stay low at power-up for at least
36 ``lclk_hs`` cycles with ``lclk_hs`` and ``lclk_ls`` running, because the
gear mux clears its handover flag only after 24 cycles of reset (design
specification, section 2). The 40 ns cover the 36 cycles for ``lclk_hs`` at
0.9 GHz or faster. A shorter ``presetn`` at power-up leaves the gear mux,
and with it ``phy_clk``, undefined.

.. table:: Reset pins

   ==========  =========================  ================================================
   Pin         Synchronized in            Resets
   ==========  =========================  ================================================
   dfe_rst_n   dfe_clk                    front end, coefficient table, DROP
   link_rst_n  link clock                 framer, ring, link tracker, transmitter, FRAMES,
                                          REPLAYS and CREDIT
   presetn     pclk, and lclk_hs for the  registers, and the gear returns to high
               gear mux
   ==========  =========================  ================================================

At power-up the chip proceeds as follows:

1. Hold the three reset pins low, and ``test_mode`` and ``scan_en`` low,
   while ``lclk_hs``, ``lclk_ls``, ``dfe_clk`` and ``pclk`` start.
2. Keep all three low together for at least 40 ns with the clocks running,
   and ``presetn`` for at least 36 ``lclk_hs`` cycles.
   The domains' configuration copies return to their reset values only when
   ``presetn`` is low together with their own reset.
3. Release the pins in any order. Each carrier FIFO stays flushed until both
   of its sides are out of reset, and the register bridge sends the
   configuration to each domain as it leaves reset (design specification,
   sections 5 and 10.1).
4. Write ``COEF``, ``BLOCKS``, ``STEP`` and ``TIMEOUT``, and ``CTRL`` last.
   The link sends restart frames until the modem answers RSTACK, after which
   ``STATUS`` reads 0x0000_000F.

Each reset may also be applied alone at any time. The ports then behave as
below.

.. table:: One domain in reset

   ==========  ===================================  ===================================================
   Reset       Ports of the domain                  Rest of the block
   ==========  ===================================  ===================================================
   dfe_rst_n   fe_* ignored                         Carrier FIFOs flushed, and a frame being written is
                                                    aborted. DROP and COEF end with PSLVERR and
                                                    STATUS[12] is set. The table must be written again.
   link_rst_n  phy_tx_valid falls at the next       Carriers keep running, and their new packets are
               phy_clk edge and a frame in flight   dropped and counted. FRAMES, REPLAYS and CREDIT
               ends without eop. phy_rx_* ignored,  end with PSLVERR and STATUS[13] is set. Restart
               phy_clk runs.                        frames follow the release.
   presetn     apb_prdata, apb_pready and           The dfe and link domains keep running with their
               apb_pslverr zero, APB ignored        configuration, and the gear returns to high.
   ==========  ===================================  ===================================================

In test mode the reset synchronizers hold their outputs inactive, so the
reset pins have no effect while ``test_mode`` is high.

5. APB port
===========

The APB slave follows AMBA 3 APB with PREADY and PSLVERR, without PPROT or
PSTRB. It has 12 address bits, of which bits 1:0 are ignored, and 32 data
bits, and all accesses are word accesses. Its inputs pass a pin register and
``apb_pready`` is registered. The register map and wait states are given in
the interface specification, sections 8 and 9, and the port is summarized
below.

.. table:: APB port

   ===================================  ====================================================
   Item                                 Value
   ===================================  ====================================================
   Inputs valid after the pclk edge     within 5,000 ps of the mean arrival at the registers
   Inputs held after the pclk edge      0 ps
   Setup and hold needed by the master  5,000 ps and 0 ps
   Wait states, pclk register           1
   Wait states, dfe or link register    7 or 8, and up to 16 around a reset of its domain
   PSLVERR                              dfe or link register while its domain is in reset
   ===================================  ====================================================

``ID`` at offset 0x000 reads 0x4951_5305 with the default of 5 taps, which
bring-up software can use to find the block.

6. Test
=======

While ``test_mode`` is high the test clock muxes put every domain on
``scan_clk``, the reset synchronizers hold their outputs inactive and
``phy_clk`` carries ``scan_clk``. Every functional register is a scan flop
in one of eight chains, each in one clock domain, so shift needs no lockup
latch. The synchronizer stages, reset synchronizers and gear-mux flops are
not scanned. An inverting chain delivers the complement of each bit shifted
in.

.. table:: Scan chains (run r10)

   ======  ===============  ================  =======  ==========  =========
   Chains  Inputs           Outputs           Domain   Flops       Inverting
   ======  ===============  ================  =======  ==========  =========
   0 to 3  scan_in[0] to 3  scan_out[0] to 3  dfe_clk  1,287 each  yes
   4       scan_in[4]       scan_out[4]       dfe_clk  1,288       no
   5       scan_in[5]       scan_out[5]       link     912         no
   6       scan_in[6]       scan_out[6]       link     913         yes
   7       scan_in[7]       scan_out[7]       pclk     431         yes
   ======  ===============  ================  =======  ==========  =========

Shift is timed with ``scan_clk`` at 10 ns. ``scan_in``, ``scan_en`` and
``test_mode`` must be valid within 5,000 ps of the edge, and ``scan_out``
gives the tester 5,000 ps of setup. ``scan_en`` drives a buffer tree of four
levels with at most 32 loads a net (design specification, section 15.6).

During test the chip must hold the following:

* ``test_mode`` high and static. The test muxes are plain AND-OR cells, so
  ``test_mode`` changes only while their clocks are stopped.
* ``scan_en`` high for shift and low for capture. Outside test mode it must
  stay low, because it drives the test enable of every clock gate, and if it
  were high both gates of the gear mux would open at once.
* The PHY and the APB master kept from acting on ``phy_clk``, ``phy_tx_*``
  and ``apb_*``, which toggle with ``scan_clk`` and the chains' contents.

The functional inputs are ignored in shift. After test the chip lowers
``test_mode`` and applies the three resets as at power-up.

Capture is a mode of its own from release 1.2 on (``capture.sdc``). The
tester lowers ``scan_en``, gives one ``scan_clk`` pulse and raises
``scan_en`` again before the next shift, each change at least 5,000 ps from
a ``scan_clk`` edge, with ``test_mode`` high and static throughout. Every
scan flop then loads its functional input, and the synchronizer stages, the
reset synchronizers and both ports of each register file take the same
pulse (design specification, section 4). At the pins capture has the
budgets of shift, for every port: the tester drives the front-end, PHY,
APB and scan inputs valid within 5,000 ps of the ``scan_clk`` edge and
holds them to the edge, and strobes every output, ``phy_tx_*``, ``apb_*``
and ``scan_out`` alike, with 5,000 ps of setup and none of hold. The
figures below are those of the signed-off layout.

.. table:: Capture timing of release 1.2 (run r16)

   ====================================  ==========  ==========
   Figure                                SS          FF
   ====================================  ==========  ==========
   Worst setup slack                     621.9 ps    775.7 ps
   Worst hold slack                      37.7 ps     5.2 ps
   scan_clk insertion, link tree (mean)  292.4 ps    185.9 ps
   scan_clk insertion, dfe tree (mean)   281.6 ps    172.4 ps
   scan_clk insertion, pclk tree (mean)  294.5 ps    180.5 ps
   ====================================  ==========  ==========

The gear clocks must be stopped, low, during shift and capture. The gear
select is a scan flop, so a running gear clock would start a gear switch
on shifted data, and the gear-in-use synchronizer stage on ``scan_clk``
would capture a changing value. The gear-mux flops are not scanned, and a
pattern generator should treat their outputs as unknown after test starts.
Capture at the functional clocks is not possible, since ``test_mode``
puts every domain on ``scan_clk``.

7. Power
========

The block has one supply domain, VDD and VSS, at 0.7 V nominal (0.63 V at SS
and 0.77 V at FF), with no power switch. Each register file is taken to draw
1.5 mW beyond what its typical Liberty gives. This is an estimate, and the
power and drop figures inherit it. Power is found at TT with the activity of
the bench's workload run, which has no cell delays, so glitch power is left
out.

.. table:: Power (func_hs, TT, run r10)

   ==============  =================================================
   Part            Power
   ==============  =================================================
   Block           59.5 mW
   Register files  50.6 mW, of which 38.6 from Liberty, 12.0 assumed
   Standard cells  8.9 mW
   ==============  =================================================

The static drop is found from ideal supplies on the 16 M9 stripes. It is the
drop inside the block, and the drop of the chip grid down to the stripes
comes on top of it. A chip budget must leave the block 0.9% a rail, and the
block's specification allows it up to 3%.

.. table:: Static drop (TT, run r10)

   ===========  ==============================================
   Figure       Value
   ===========  ==============================================
   VDD          0.77% (5.4 mV), at replay bank 1
   VSS          0.88% (6.2 mV), at replay bank 3
   Limit        3% each rail
   ===========  ==============================================

8. Hand-off views
=================

``make handoff`` writes the views to ``build/handoff/`` from the routed
layout and checks them against it (run r10). The views and their uses are
listed below.

.. table:: Hand-off views

   ====================  ================================  ================================================
   View                  File                              Use
   ====================  ================================  ================================================
   GDS                   bindweed_iqs.gds                  chip merge, DRC and LVS. The register files are
                                                           empty cells and need their own layout.
   Abstract LEF          bindweed_iqs.lef                  chip floorplan and routing
   Netlist               bindweed_iqs.v                    chip timing with the SPEF and gate-level
                                                           simulation. Taps and fillers are left out.
   Parasitics            bindweed_iqs.spef                 flat chip timing. The kit has one RC set, so
                                                           the file serves SS, TT and FF.
   Constraints           <mode>_<corner>.sdc for func_hs,  budgets and exceptions of the block in each mode
                         func_ls and shift at SS, TT and   and corner, standing alone (capture from release
                         FF                                1.2 on)
   Pin file              bindweed_iqs.pins                 pin positions for floorplan and bus planning
   Timing models         bindweed_iqs_func_hs_SS.lib and   chip timing with the block as one cell, in each
                         the same for func_hs and func_ls  gear at SS, TT and FF
                         at SS, TT and FF
   Routed database       bindweed_iqs.odb                  changes with the same router
   DEF                   bindweed_iqs.def                  the routed layout for flat extraction and views
   Run records           runs/                             the source of the layout figures in these notes
   ====================  ================================  ================================================

Each timing model was written in a timer session of its own mode and
corner, from the mode's constraints without the input drivers, and is held
to the routed timing of that mode and corner within 2 ps or 1% on 48 arcs
(clock to output, setup and hold at the PHY, front-end and APB ports, and
the forwarded clock). In run r10 the largest difference was 1.25 ps. The
forwarded clock is a combinational arc from ``lclk_hs`` (``lclk_ls``) to
``phy_clk``, behind which the chip defines ``phy_clk`` as a generated clock
on the instance's pin and times the PHY against it. The models carry no
derates, which move the checked arcs by up to 21.7 ps at SS, and give one
clock-to-output arc a port, up to 22.0 ps above the routed minimum, so
hold at the PHY from the models alone is optimistic. The pin windows of
section 3.2 come from the routed timing with derates.

The block's mode SDCs count the port budgets from the mean clock arrival
at the registers, which a helper of the sign-off finds over the routed
tree. The hand-off SDCs stand alone: each mode is timed at each corner in
a session of its own, and the SDC of that mode and corner is written with
each budget's reference pin (the register nearest the mean) written out
and no file sourced. The pin nearest the mean differs between corners, and
an SS file timed at FF moves slack by up to 2.7 ps, so a chip timer reads
the file of its own corner (``func_hs_SS.sdc`` at SS, and so on). Each
written SDC is then timed in a fresh session and its worst slack of every
path group, its 200 worst endpoints a group and every endpoint reached
from a port or a generated clock must equal those of the source SDC within
0.01 ps. The largest difference was 0.0000 ps for every mode and corner of
releases 1.0 to 2.0 (run r20). The written SDCs keep the source's Tcl
variables and have been read by OpenROAD and OpenSTA only.

9. Known weaknesses and estimates
=================================

The points below are open or rest on estimates. A figure that is given in an
earlier section is referred to by its section.

.. table:: Known weaknesses

   =====================  ===========================================================  ===========================
   Weakness               Consequence                                                  Figure
   =====================  ===========================================================  ===========================
   Register-file views    Typical timing views only, derated by 10% early and late,    every figure through them
                          and black boxes for DRC and LVS. DRC and LVS of the chip
                          need their real layout.
   Register-file power    1.5 mW a macro beyond its Liberty is assumed, and the        section 7
                          static drop rests on it.
   DRC sample             The sign-off's DRC checks 40 of the die's 198 windows a      six draws passed, run r10
                          run, and a window that no draw reached is unchecked.
   LVS                    The kit has no LVS deck. Metal and vias were traced to the   run r10
                          cells' pins, and no device was extracted.
   Mutant survivors       26 of 30 mutants and 19 of 20 in control logic are caught,   run r10
                          and the survivors are explained in the design
                          specification, section 13.
   Restart epoch flop     No reset by design. Restart frames carry an unknown bit 0    \-
                          in four-state simulation until the flop is given a
                          power-up value.
   Link clock duty cycle  The narrowest phy_clk phase is below the 500 ps that the     section 2.3
                          gear mux keeps. No limit applies to it.
   Skew at clock gates    Counting the clock gates' own pins, the dfe_clk spread is    159.5 ps at SS, run r10
                          far above the skew of section 2.4.
   Resampler placement    No placement region is used. Carrier 3's resampler sits in   run r07
                          the link third, and a try with carrier bands routed worse.
   Timing models          No derates, and one clock-to-output arc a port (section 8).  section 8
   Equivalence            Compared with scan_en and test_mode low only, and without    1,648 of 27,880 points on
                          scan_out. Some compare points rest on random cycles.         random cycles, run r10
   Capture                Timed from release 1.2 on (section 6). Releases 1.0 and 1.1  section 6
                          leave it untimed, and their PHY receive registers miss
                          capture hold at FF by up to 4.0 ps.
   =====================  ===========================================================  ===========================

10. Release 1.1
===============

10.1 Register change
--------------------

In release 1.1 each ``DROP`` counter and both ``REPLAYS`` fields saturate
at 0xFFFF, where release 1.0 wraps them to 0 (interface specification,
section 8.2). ``FRAMES`` keeps wrapping. Reset values, domains and APB read
timing are unchanged, so software that reads the counters needs no change
other than treating 0xFFFF as "65,535 or more".

10.2 Layout and views
---------------------

The change was made as an ECO on the routed layout of release 1.0: 450
cells were added and 289 removed, no released cell moved, and ports, pins,
outline, placement and clock tree are unchanged (run r13). The views below
were written again from the ECO layout by ``make eco_handoff`` and checked
against it as in section 8. The abstract and the pin file were compared
with release 1.0's and are identical, and so are the source constraints.

.. table:: Hand-off views of release 1.1

   ====================  ==========  ==========================================================
   View                  Changed     Note
   ====================  ==========  ==========================================================
   Abstract LEF          no          byte for byte that of release 1.0
   Pin file              no          byte for byte that of release 1.0
   Constraints           no          the source SDCs of release 1.0; the written ones differ only
                                     in reference pins, the means moving by 0.05 to 0.34 ps
   GDS                   yes         new cells and wires beside the six counters
   Routed database, DEF  yes         the ECO layout
   Netlist               yes         cells ``eco_cell_*`` and repair cells added
   Parasitics            yes         1,127 nets rerouted
   Timing models         yes         written again; held to the ECO's routed timing as in
                                     section 8
   Run records           yes         run r13 added
   ====================  ==========  ==========================================================

The block's timing at its pins is that of release 1.0: the PHY pin windows
of section 3.2 and the clock insertion of section 2.4 came out the same in
run r13, within 0.3 ps. Inside the block the worst setup slack at SS is
+56.9 ps (a NAK counter bit) and the worst hold slack at FF +15.8 ps, both
met (run r13).

11. Release 1.2
===============

11.1 Capture mode
-----------------

Release 1.2 adds the scan capture mode to the sign-off (section 6). The
functions, registers and ports are those of release 1.1.

11.2 Layout and views
---------------------

Timed on the release 1.1 layout, capture missed hold at FF on six PHY
receive registers of the link tracker, fed straight from ``phy_rx_symbol``,
by up to 4.0 ps (run r16). Every crossing between the dfe, link and pclk
trees met hold by 24 ps or more. The fix was made as an ECO on the routed
layout of release 1.1: eleven BUFx2 delay cells, one before each receive
register with less than 5 ps of capture hold, placed beside the register.
No released cell moved, 22 nets were rerouted, and ports, pins, outline,
placement and clock trees are unchanged. ``make capture_handoff`` wrote and
checked the views below from that layout.

.. table:: Hand-off views of release 1.2

   ====================  ==========  ==========================================================
   View                  Changed     Note
   ====================  ==========  ==========================================================
   Abstract LEF          no          byte for byte that of release 1.1
   Pin file              no          byte for byte that of release 1.1
   Constraints           added       capture SDCs; the three mode SDCs of release 1.1 unchanged
   GDS                   yes         eleven delay cells and their wires beside the tracker
   Routed database, DEF  yes         the release 1.2 layout
   Netlist               yes         cells ``capture_hold_*`` added
   Parasitics            yes         22 nets rerouted
   Timing models         yes         written again; held to the routed timing as in section 8
   Run records           yes         run r16 added
   ====================  ==========  ==========================================================

The delay cells add about 30 ps at SS to the PHY receive inputs inside the
block. Their worst setup slack in high gear went from 323.3 ps to 297.7 ps,
and the receive budgets of section 3 are unchanged. The worst
setup and hold slack of the functional modes are those of release 1.1
(+56.9 ps at SS, +15.8 ps at FF, run r16).

12. Release 2.0
===============

12.1 Gated register-file clocks
-------------------------------

Release 2.0 puts a clock gate in front of each register-file clock pin,
enabled by the port's own enable, so that a macro port is clocked only in
the cycles in which it reads or writes (design specification, section 16).
The functions, registers, ports, modes and budgets are those of release
1.2. The gates change nothing at the block's pins. What they do in each
mode is given in the table.

.. table:: Register-file gates by mode

   =======  ==============================================================================
   Mode     Macro clock pins
   =======  ==============================================================================
   func_hs  each port clocked by the link clock or dfe_clk in its enabled cycles only
   func_ls  as func_hs, on the low-gear link clock
   shift    ``scan_en`` high opens every gate, so every port takes each ``scan_clk`` pulse
            and may store chain data, as in release 1.2
   capture  each gate follows its enable from the scanned registers, so a port that the
            pattern enables is clocked on the capture pulse and the others see no edge
   =======  ==============================================================================

A pattern generator that modelled the register files of release 1.2 as
acting only with ``wen_in`` or ``ren_in`` high needs no change. A model
that clocked them on every pulse must gate them with the port enables in
capture.

12.2 Power
----------

Power was found as in section 7, at TT with the activity of the bench's
workload run, on the routed release 2.0 netlist (run r19). The register
files keep the 1.5 mW a macro assumed beyond their Liberty, which is now
most of their figure. The groups are given beside those of release 1.2.

.. table:: Power at the workload (func_hs, TT)

   ========================  ============  ============
   Group                     Release 1.2   Release 2.0
   ========================  ============  ============
   Block                     59.47 mW      22.80 mW
   Register files            50.61 mW      14.00 mW
   Clock network             2.55 mW       2.41 mW
   Sequential cells          4.94 mW       4.95 mW
   Combinational cells       1.37 mW       1.44 mW
   Leakage                   1.06 mW       1.06 mW
   ========================  ============  ============

The register files' 14.00 mW is 12.00 mW assumed, about 1.04 mW of their
data pins and 0.95 mW of gated clock pins, which the enable duty at the
workload predicted before the layout (run r19, section 1). The static drop
at this power is 0.34% on the worse rail (run r19), against 0.88% for
release 1.2. A workload with more traffic draws more: the gated clock pins
take 2.69 mW for each link-clock port and 1.32 mW for each dfe_clk port
at full duty, 37.6 mW at most.

12.3 Layout and views
---------------------

Release 2.0 is a new layout on the outline, pins, pin order, floorplan,
macro places and power grid of release 1.2, routed by the block's flow
with its capture mode repaired as well. ``make gating_handoff`` writes and
checks its views, and shows the abstract and the pin file equal to release
1.2's.

.. table:: Release 2.0 against release 1.2 (SS unless stated)

   =============================  ==============  ==============  ==========
   Figure                         Release 1.2     Release 2.0     Limit
   =============================  ==============  ==============  ==========
   Setup slack                    +56.9 ps        +57.1 ps        0 or more
   Hold slack, FF                 +15.8 ps        +19.9 ps        0 or more
   Capture hold slack, FF         +5.2 ps         +18.9 ps        0 or more
   Skew per domain, macro pins    39.7 ps         24.7 ps         80 ps
   lclk insertion, high gear      223.8 ps        234.7 ps        380 ps
   lclk insertion, low gear       221.3 ps        233.1 ps        380 ps
   dfe_clk insertion              282.9 ps        300.0 ps        350 ps
   Gate enables, setup            \-              +427.5 ps       0 or more
   Gate enables, hold (FF)        \-              +97.6 ps        0 or more
   Cells placed                   56,657          57,272          \-
   Signal wire                    310,191 um      341,116 um      \-
   =============================  ==============  ==============  ==========

The PHY budgets of section 3 hold as before; the worst PHY setup slack
against ``phy_clk`` is +132.1 ps at SS (``phy_tx_ready``) and the worst
hold +52.2 ps at FF (outputs). The timing models and the pin windows of
section 3.2 are those of the release 2.0 hand-off, written from its routed
layout. Release 2.0 was signed off in run r19 (SIGNOFF PASS, 28 checks
passed, power 22.80 mW) and again from a fresh clone in run r20, where
``signoff run --release`` passed as well.

13. Release 3.0
===============

13.1 Link clock
---------------

Release 3.0 runs the link at 1.2 GHz in high gear: ``lclk_hs`` has a
period of 833.3 ps, with the 30 ps setup and 8 ps hold uncertainty of
section 2.1. The low gear stays at 625 MHz, and ``dfe_clk``, ``pclk`` and
``scan_clk`` are unchanged. The function, the registers, every cycle count
of the interface specification, the ports, the pin file and the abstract
are those of release 2.0, so nothing changes at the block's pins but the
frequency of ``lclk_hs`` and of ``phy_clk`` in high gear. ``make
speed_handoff`` shows the abstract and the pin file equal to release
2.0's. ``TIMEOUT`` must be above 3,240 cycles for a 2.7 us round trip; the
reset value meets it.

The PHY budgets of section 3.1 stay as they are in picoseconds, counted
from ``phy_clk`` at its pin (450 ps in and 400 ps out in high gear, 720
and 640 ps in low gear), so the PHY keeps its own timing at the higher
rate. ``phy_tx_ready`` then has 353.3 ps inside the block to the hold
enable of the output register, and the block's registers on the transmit
side sit under their pins. A gear switch never gives ``phy_clk`` a phase
shorter than half the faster gear period, 416.65 ps at 1.2 GHz (500 ps
for the 1.0 GHz releases).

.. table:: Block timing at the PHY pins, release 3.0 (ps, layout of run r24, check of run r34)

   ========================  ==========  ==========  ==========  ==========
   Figure                    func_hs SS  func_hs FF  func_ls SS  func_ls FF
   ========================  ==========  ==========  ==========  ==========
   phy_tx_* earliest change  99.0        39.9        99.0        39.9
   phy_tx_* latest change    244.2       127.2       262.2       145.2
   phy_tx_ready setup        336.0       202.7       354.0       220.7
   phy_tx_ready hold         -147.2      -73.7       -147.2      -73.7
   phy_rx_* setup            285.5       156.3       303.5       174.3
   phy_rx_* hold             -134.2      -58.5       -134.2      -58.5
   ========================  ==========  ==========  ==========  ==========

The figures count as in section 3.2, with the uncertainty included and
the period of the mode's link clock (833.3 ps in func_hs, 1,600 ps in
func_ls).
``phy_clk`` leaves its buffer 48.3 ps (SS) and 27.5 ps (FF) after the mean
arrival of the link registers.

13.2 Power and supply drop
--------------------------

The workload of section 7 fills about half of the high gear at 1.2 GHz
(four carriers at B = 8). Power was found as before, at TT with the
activity of the workload run on the routed release 3.0 netlist (run r24),
and the static drop from ideal supplies on the M9 stripes.

.. table:: Power and static drop at the workload, release 3.0

   ========================  =============  ===============  ===========
   Figure                    Release 2.0    Release 3.0      Limit
   ========================  =============  ===============  ===========
   Block power (TT)          22.80 mW       23.46 mW         30 mW
   Register files            14.00 mW       13.97 mW         \-
   Clock network             2.41 mW        2.66 mW          \-
   Static drop, VDD          0.34%          0.40% (2.8 mV)   3%
   Static drop, VSS          0.24%          0.35% (2.5 mV)   3%
   ========================  =============  ===============  ===========

The block draws 0.66 mW more than release 2.0 at the same workload, about
3% more supply current, mostly in the clock network and the registers,
which switch 1.2 times as often. The register files follow the sample
rate and stay as they were. A chip budget for the block's share of the
drop limit must be built on the release 3.0 figures. The
register files' 1.5 mW each beyond their Liberty is assumed, as in
section 7, and the figures inherit it.

13.3 Layout and views
---------------------

Release 3.0 is a new netlist and a new layout on the outline, pins, pin
order, floorplan, macro places and power grid of release 2.0, taken
through the whole flow at 833.3 ps (run r24). Its views are those of
section 8, written by ``make speed_handoff`` with the release 3.0
constraints, one SDC a mode and corner. The timing models of release 3.0,
like the earlier ones, carry no derate: the model writer sets derates
aside, and a Liberty arc has one table for early and late analysis, which
a 5% derate each way cannot share. A chip timer that uses the models must
therefore derate the block's cell itself (``set_timing_derate -cell_delay
-early 0.95 -late 1.05`` on its instance, and 0.90 and 1.10 on arcs that
pass a register file, which has a typical view only), or time the block
flat from its netlist and SPEF with the release 3.0 SDC of each mode and
corner, which carries every derate.

14. Release 4.0
===============

14.1 Outline and pins
---------------------

Release 4.0 is the release 3.0 block in the area that the chip's
floorplan gives it. The function, the registers, the clocks, every cycle
count of the interface specification and the timing of sections 2 and 13
are those of release 3.0. The outline, the pin positions and the abstract
are new, so the chip takes the release 4.0 LEF and pin file. Every port
keeps its edge, layer and order.

.. table:: Outline and pins, release 4.0 against release 3.0

   ========================  =========================  =========================
   Figure                    Release 3.0                Release 4.0
   ========================  =========================  =========================
   Die                       171.504 x 108.81 um,       158.544 x 100.71 um,
                             18,661.4 um2               15,967.0 um2
   North edge, front end     132 pins, M5               132 pins, M5, 0.768 um
                                                        pitch from x = 2.556 um
   North edge, PHY           39 pins, M5                39 pins, M5, 1.296 um
                                                        pitch to x = 155.724 um
   West edge                 104 pins, M4               104 pins, M4, y = 2.604
                                                        to 98.076 um
   East edge                 3 pins, M4                 3 pins, M4, y = 43.644
                                                        to 57.084 um
   Supply pins               16 M9 straps               14 M9 straps (7 a net)
   ========================  =========================  =========================

The front-end pins stand over the west two thirds of the north edge and
the PHY pins over the east third, as before. ``bindweed_iqs.pins`` in the
hand-off gives every position.

14.2 Power and supply drop
--------------------------

The workload of section 7 and the 1.2 GHz link give the power below (TT,
the activity of the workload run on the routed release 4.0 netlist, run
r30), and the static drop is found from ideal supplies on the block's M9
straps. The block's share of the chip's drop limit is 0.9% a rail (section
7). The release 4.0 sign-off holds the drop to that share as a goal, and
the chip's own grid down to the M9 straps comes on top.

.. table:: Power and static drop at the workload, release 4.0

   ========================  ===============  ===============  ===============
   Figure                    Release 3.0      Release 4.0      Limit
   ========================  ===============  ===============  ===============
   Block power (TT)          23.46 mW         23.57 mW         30 mW
   Register files            13.97 mW         13.97 mW         \-
   Clock network             2.66 mW          2.70 mW          \-
   Static drop, VDD          0.40% (2.8 mV)   0.43% (3.0 mV)   0.9% share, 3%
   Static drop, VSS          0.35% (2.5 mV)   0.58% (4.1 mV)   0.9% share, 3%
   ========================  ===============  ===============  ===============

The worst drop of both rails lies at a link clock buffer in the link area
(x = 109.7 um, y = 47.8 um). The clock network draws 0.04 mW more than
in release 3.0, and its trees have 112 more sinks, the spare flops. The
register files' assumed 1.5 mW each carries over from section 7.

14.3 Spare cells
----------------

The block carries 56 clusters of spare cells for a later metal-only
change, each an inverter, a buffer, a NAND2, a NOR2, an AOI21, an OAI22,
two plain flops and a tie cell (design specification, section 15.8). Every
input is tied low and every output is open, so the spares draw leakage
only and change no function: the equivalence proofs of the placed and
routed netlists hold with them in. Their flops are clocked by the tree
and count among its sinks in every skew and insertion figure.

``bindweed_iqs.spares`` in the hand-off lists each spare's name, master,
place and orientation, and for each flop its leaf net and, in each gear
(modes ``func_hs`` and ``func_ls``), its clock and rise arrival at the
clock pin (late at SS, early at FF), which a change's timing starts from.
A link-area flop is on ``lclk_hs`` in the high gear and on ``lclk_ls`` in
the low gear, behind the same leaf; in the r30 layout its arrivals in the
two gears differ by 1.6 ps or less at SS and 0.4 ps at FF (run r32). The list is joined from one timer
session a mode and corner by ``flow/spare_list_merge.py``, which stops
unless every session lists the same cells on the same places and leaf
nets, with an arrival for every flop. A metal-only change may rewire M2 to M7 and the vias
below them. The cells, the power grid, the pins and the clock trees stay
as they are, and the changed block needs its own sign-off.

14.4 Layout and views
---------------------

Release 4.0 is the release 3.0 netlist on a new floorplan, grid and layout
(run r30). Its views are those of section 8, written by ``make
compact_handoff`` with the release 3.0 constraints, one SDC a mode and
corner, and the spare list. The timing models carry no derates, as in
section 13.3, which says what a chip timer must add.

15. Release 4.1
===============

15.1 Changes at the pins
------------------------

Release 4.1 is the release 4.0 block with three faults mended (design
review, section 7). The outline, the pins and their positions, the
clocks and the timing budgets are those of release 4.0: the routed DEFs
of both releases have the same die and the same pin section. The chip
sees the changes below.

.. table:: Release 4.1 against release 4.0 at the pins

   ==================================  ====================================  ====================================
   Item                                Release 4.0                           Release 4.1
   ==================================  ====================================  ====================================
   B after a change while enabled,     may misframe a carrier's packets      every frame carries one packet with
   a gear switch or a reset                                                  the B it was packed with
   phy_clk at presetn during a switch  low for up to 10.5 ns                 below 10 ns, the switch finishes and
                                                                             one back follows
   presetn at power-up                 40 ns                                 40 ns and 36 ``lclk_hs`` cycles
   Timeout                             TIMEOUT after the last freeing ACK    TIMEOUT after the front frame's
                                                                             start
   TIMEOUT reset value                 0x1000 (4,096 cycles)                 0x0D20 (3,360 cycles)
   ==================================  ====================================  ====================================

``TIMEOUT`` must be above 3,240 cycles for a 2.7 us round trip at 833.3
ps, and for a replay after a lost frame and NAK to fit the workload's
headroom it must be 3,255 to 3,478 cycles (design specification, section
12). The reset value meets both.

15.2 Timing, power and supply drop
----------------------------------

The PHY budgets of section 3.1 apply unchanged. The figures of the block at
the PHY pins, from the clock-target check of the routed layout (run r35),
are given below, counted as in section 13.1.

.. table:: Block timing at the PHY pins, release 4.1 (ps, run r35)

   ========================  ==========  ==========  ==========  ==========
   Figure                    func_hs SS  func_hs FF  func_ls SS  func_ls FF
   ========================  ==========  ==========  ==========  ==========
   phy_tx_* earliest change  129.0       54.3        129.0       54.3
   phy_tx_* latest change    242.5       127.4       260.5       145.4
   phy_tx_ready setup        330.1       200.3       348.1       218.3
   phy_tx_ready hold         -130.8      -67.7       -130.8      -67.7
   phy_rx_* setup            256.7       140.9       274.7       158.9
   phy_rx_* hold             -141.6      -60.3       -141.6      -60.3
   ========================  ==========  ==========  ==========  ==========

``phy_clk`` leaves its buffer 36.6 ps (SS) and 20.9 ps (FF) after the mean
arrival of the link registers.

The power and static drop below come from the sign-off of run r35, at TT
with the activity of the workload run and from ideal supplies on the M9
straps, as in section 14.2.

.. table:: Power and static drop at the workload, release 4.1

   ========================  ===============  ===============  ===============
   Figure                    Release 4.0      Release 4.1      Limit
   ========================  ===============  ===============  ===============
   Block power (TT)          23.57 mW         24.75 mW         30 mW
   Register files            13.97 mW         13.97 mW         \-
   Clock network             2.70 mW          3.04 mW          \-
   Static drop, VDD          0.43% (3.0 mV)   0.44% (3.1 mV)   0.9% share, 3%
   Static drop, VSS          0.58% (4.1 mV)   0.50% (3.5 mV)   0.9% share, 3%
   ========================  ===============  ===============  ===============

The 1.2 mW more than release 4.0 come mostly from the 516 flops that the
mends add, 463 of them for the send stamps of the timeout, and from their
clock tree.

15.3 Layout and views
---------------------

Release 4.1 is a new netlist and layout in the release 4.0 outline, with
its grid and its 56 spare clusters (run r35). Its views are those of
section 14.4, written by ``make respin_handoff`` with the release 3.0
constraints, one SDC a mode and corner, and the spare list of both gears.
The chip takes the release 4.1 views, whose pins stand where release
4.0's do.
