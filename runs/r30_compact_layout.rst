.. ----------------------------------------------------------------------------
.. r30_compact_layout.rst : release 4.0 layout attempts and sign-off
.. ----------------------------------------------------------------------------

==========================================================
r30: release 4.0, channel straps, spare cells and sign-off
==========================================================

The measurement (run r29) met timing at every stage in the new outline and
left global-route overflow only at the top of two pin channels. The
layout of release 4.0 therefore keeps the measurement's outline and
placement density, changes the register-file grid at that cause and adds
the spare cells. Each attempt was judged at placement and global route
before detailed routing, on the flow's own timing (``lclk_hs_gated`` at
SS, ps) and on the overflow of the global route's first pass and of its
last, incremental pass after repair.

1. Attempts
===========

Attempt 1 widened the macro grid's keep-out by half a channel on each
macro's pin edge, so that the core M5 and M7 straps give way over the
whole channel. The straps then stopped 0.13 um above the macros' north
edge, inside the top gcell row of the channel, and the capacity of the
congested edges did not change (``capacity:11`` at x = 94.6 um, as in run
r29). The first pass overflowed 26 tracks on 25 edges.

Attempt 2 took the keep-out on to the first row above the macros
(0.15 um, the most that the rows allow, ``PDN-0008`` for more), so no
core strap enters a channel or its top gcell row. The first pass fell to
2 tracks on 2 edges, with +72.1 at placement and +28.5 after global
routing.

The floorplan check's spare rule then failed the placed design: all 112
spare flops had no clock (``spare clocks  112 flops off their area's
clock, first ['spare_00_flop0 on None in registers', ...]``), because the
spare script joined only pins of the signal type and a flop's clock pin
is of the clock type. Attempt 3 is attempt 2 with the spare flops on
their domains' roots. The flops then took part in timing-driven placement
and in the trees, and the first pass overflowed 13 tracks on 13 edges,
while the last pass left one edge over its adjusted capacity by one
track, with free tracks (release 3.0: 8 edges by 10).

Attempt 4 added soft placement blockages at 50% density over each channel
mouth, 4.05 um deep and a halo wider than the channel on each side, to
leave the turning buses more room. The first pass fell to 6 edges, but
the last pass left 4 edges over and the global-route slack fell from +61.9
to +40.2, so the blockages were dropped and attempt 3 is the release 4.0
layout.

.. table:: Attempts at placement and global route

   =========  ==========================  =========  =========  ===========  ===========  =========
   Attempt    Change                      Placement  Tree       Global       First pass   Last pass
                                                                route
   =========  ==========================  =========  =========  ===========  ===========  =========
   r29        measurement, no spares      +55.1      +1.5       +28.1        10 edges     14 edges
   1          keep-out over the channel   n/a        n/a        n/a          25 edges     n/a
              (spare clocks open)
   2          keep-out to the first row   +72.1      +44.7      +28.5        2 edges      n/a
              (spare clocks open)
   3          spare flops clocked         +68.6      +17.9      +61.9        13 edges     1 edge
   4          3 with mouth blockages      +78.8      +10.8      +40.2        6 edges      4 edges
   =========  ==========================  =========  =========  ===========  ===========  =========

The remaining edge lies at the top of the channel of FIFO pair 2
(x = 94.6 um, y = 35.3 um), over a core M5 strap that starts in the first
row above the channel and feeds the rows there. Detailed routing of
attempt 3 ended with no violation, +58.8 setup and +20.1 hold in the
flow's timing, so the sign-off found no violation for a scripted ECO
stage to fix, and none was run.

2. Spare cells and checks
=========================

The spare script placed 56 clusters (12 in the register area, 22 in the
link area, 22 in the front end), 504 cells. The floorplan check passes
with its spare rule on the placed and on the routed DEF (``spare clocks
112 flops, each on an ungated clock of its area``), and rejects
``tests/cases/spares_bad`` for each of its five faults. The placed and
routed netlists, spares in, are proved equivalent to the RTL
(``Verdict: EQUIVALENT`` for both). The release 1.0 to 3.0 layouts were
rebuilt with the changed scripts and their DEFs kept their SHA-256
(``make check_release_defs``).

3. Sign-off
===========

The whole sign-off of ``signoff/bindweed_iqs_compact.toml`` ran on the
layout of commit ``f33f6dd`` with ``--record`` (out ``compact_full``, 23
minutes) and ended::

   SIGNOFF PASS bindweed_iqs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A few lines of the report::

   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        7 of 7 items passed
   setup/func_hs/SS 0.059791 ns (at least 0), phy_rx_symbol[7] to u_tracker.rx_value[7]$_DFF_P_/D
   drop/VDD 0.43029 % (at most 3), 3.01 mV at clkbuf_2_3__f__009425_ (109.674, 47.79)
   drop/VSS 0.57829 % (at most 3), 4.05 mV at clkbuf_2_3__f__009425_ (109.674, 47.52)

The record check is not applicable in a recording run. The grid change
was measured on the routed layout: the drop was 0.45% on VDD and 0.43% on
VSS with the release 3.0 grid in the measurement (run r29), and is 0.43%
and 0.58% with the straps out of the channels. The worst point of both
rails moved to another link clock buffer (x = 109.7 um, y = 47.8 um),
above the first ring bank and away from the channels. The placement
changed with the spare cells as well, so the run does not separate the
two causes of the rise on VSS. Both rails stay within the block's share
of 0.9%. The grid of attempt 1 never reached routing and
was not measured. The figures
against release 3.0's are given in the table (sign-off figures; own
checks from ``make compact_checks`` and ``compact_enables``).

.. table:: Release 4.0 against release 3.0

   ================================  ======================  ======================
   Figure                            Release 3.0 (r24)       Release 4.0
   ================================  ======================  ======================
   Die area                          18,661.4 um2            15,967.0 um2
   Routed utilization                61.7%                   72.8%
   Setup slack at SS                 +48.8 ps                +59.8 ps
   Hold slack at FF, four modes      +20.7 ps                +19.3 ps
   Power at the workload (TT)        23.46 mW                23.57 mW
   Static drop, VDD / VSS            0.40% / 0.35%           0.43% / 0.58%
   Wire length                       340,627 um              313,195 um
   Clock skew, worst domain          29.4 ps                 31.0 ps
   lclk insertion, high / low        234.9 / 233.8 ps        238.7 / 240.3 ps
   dfe_clk insertion                 301.6 ps                298.8 ps
   Gray pointer bus skew             107.7 ps                104.5 ps
   SLVT share                        1.98%                   2.19%
   Gate enables, setup SS / hold FF  +267.9 / +49.7 ps       +288.3 / +98.9 ps
   Link clock low phase at SS        402.2 ps                403.2 ps
   Mutants, all / control            26/30, 19/20 (r27)      26/30, 19/20
   Coverage, lines / branches        99.80% / 99.76% (r27)   99.80% / 99.76%
   ================================  ======================  ======================

Every own check passed on the routed layout: the floorplan check with the
spare rule (``0 checks failed``), scan shift through all eight chains
(``SCAN PASS``), the four-state reset simulation (``XPROP PASS``), the gear
switch at 833.3 ps with 10 fs precision on the synthesized and routed
netlists (416.650 ps both ways, ``GEAR PASS``), the clock targets with the
spare flops among the sinks, the Gray pointer skew in both gears, the SLVT
share, the PHY port report against ``lclk_hs_phy`` and ``lclk_ls_phy``
(``CLOCK TARGETS PASS``) and the gate enables at SS and FF in four modes
(``GATE ENABLES PASS``), with the cases of the floorplan and gear-switch
checks. The link clock's low phase in the tree is 403.2 ps at SS against
the 416.65 ps half period, a report item as in release 3.0. The hand-off
(``make compact_handoff``) passed its view checks and wrote the spare
list of 504 cells.

4. What this run did not check
==============================

The sign-off DRC ran on 36 of the die's 176 windows, as the command draws
them. The default mutant draw leaves the survivors of release 3.0 (1, 7, 14
and 27 of 30, 97 of 20), since the RTL and bench are unchanged. No
metal-only change was made on the spares, so their use rests on the list
and the procedure of the specification, section 15.8.
