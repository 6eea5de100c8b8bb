.. ----------------------------------------------------------------------------
.. r32_spares_handoff.rst : release 4.0.1, spare list and drop comparison
.. ----------------------------------------------------------------------------

=========================================================
r32: release 4.0.1, spare list in both gears, drop causes
=========================================================

Release 4.0 left three items of its spare cells open (releases document,
section 13.6): the spare list gave the flops' clock arrivals in the high
gear only, the spare areas were written twice (in the layout settings and
again for the floorplan check), and the rise of the VSS drop from 0.43% to
0.58% was not separated between the grid change and the spare cells. This
run answers them on commit ``2ed2a87``. The release 4.0 layout, netlist,
constraints and sign-off do not change: ``make compact`` on a new build
folder rebuilt the routed DEF with the SHA-256 of release 4.0
(``04c8bcd9...``) in 1 min 48 s.

1. Spare list in both gears
===========================

``flow/spare_list.tcl`` now runs once for each mode and corner (``func_hs``
and ``func_ls`` at SS and FF, four timer sessions of one corner each), and
``flow/spare_list_merge.py`` joins the four lists into
``bindweed_iqs.spares``. For each flop the list gives the leaf net and, in
each gear, the clock and the rise arrival at the clock pin, late at SS and
early at FF. The merge stops unless the four sessions list the same cells
with the same masters, places and leaf nets, every flop has a clock and an
arrival in every session and no other cell has one, and it stops on any
line it does not parse. ``make compact_spare_list_case`` gives it
``tests/cases/spare_list_bad`` (three cells of the four lists, the
low-gear FF list without the arrival of ``spare_30_flop1``) and expects
``flop spare_30_flop1 without a clock or an arrival``; given the four good
lists as the case instead, it failed with ``the faulty lists were
merged``. ``compact_checks`` runs the case.

The list of the r30 layout (``make compact_spare_list``), by clock::

   clock, high / low gear   flops   high gear SS (ps)   high gear FF (ps)   low gear SS (ps)
   pclk / pclk              24      169.9 to 172.9      83.4 to 86.6        169.9 to 172.9
   lclk_hs / lclk_ls        44      212.3 to 237.9      110.5 to 122.0      213.9 to 239.4
   dfe_clk / dfe_clk        44      270.9 to 297.9      147.3 to 160.8      270.9 to 297.9

The link flops' arrivals differ between the gears by 1.6 ps or less at SS
and 0.4 ps at FF, the gear mux's two inputs; the other flops' are equal.

2. Spare areas written once
===========================

``flow/spare_areas.py`` reads the one ``spare_areas`` list of
``compact/settings.tcl`` and prints the floorplan check's form of it, which
``compact/compact.mk`` now takes in place of its own copy. It printed the
same three areas that had been written in ``compact.mk``
(``registers:pclk:0.0:0.48:0.25:0.70 link:link:0.667:0.0:1.0:1.0
front_end:dfe:0.0:0.0:0.667:1.0``), and the floorplan check passed on the
placed layout with them (``0 checks failed``, ``spare clocks 112 flops,
each on an ungated clock of its area``) and still rejects
``tests/cases/spares_bad`` for each of its five faults. It stops on a file
with no list (``compact/measure.tcl``: ``0 definitions of spare_areas``),
on an empty list and on a word it does not parse (a pitch written
``x21.6``). Without areas, the floorplan check failed the placed layout on
its spare count and spare clocks (``spare cells without spare areas``).

3. Drop without spares
======================

``make compact_nospares`` lays out the release 4.0 settings with no spare
area (``compact/nospares.tcl``): the release 4.0 outline, grid and
placement density, without the 504 spare cells. Its power and static drop
were found by the sign-off's power and ir checks alone, run with a copy of
``signoff/bindweed_iqs_compact.toml`` whose files name that build
(``--only power,ir``, ``SIGNOFF PARTIAL``). The copy is not committed; the
layout is not signed off.

.. table:: Static drop by grid and spare cells

   ======================  =============  ======  ===========  ===========  ======================================
   Layout                  Core straps    Spares  VDD drop     VSS drop     Worst VSS point
   ======================  =============  ======  ===========  ===========  ======================================
   r29, measurement        release 3.0    no      0.45%        0.43%        link clock buffer (139.6, 51.6)
   r32, no spares          release 4.0    no      0.45%        0.45%        ring bank 3 register file (152.2, 18.7)
   r30, release 4.0        release 4.0    yes     0.43%        0.58%        ``clkbuf_2_3__f__009425_`` (109.7, 47.5)
   ======================  =============  ======  ===========  ===========  ======================================

The grid change (the core M5 and M7 straps out of the pin channels) moved
the VSS drop by 0.02 points. The rise to 0.58% comes with the spare cells
and the placement they bring: the 112 spare flops join the link and
register trees and take part in timing-driven placement, so every cell
moves, and the worst VSS point moves from a ring register file to a link
clock buffer above the first ring bank, where the worst VDD point lies in
both layouts (``clkbuf_2_3__f__009425_``, at x = 115.6 um without the
spares and 109.7 um with them). The run does not separate the spares' own current
from that new placement. Power at the workload was 23.44 mW without the
spares against 23.57 mW with them.

The layout without spares, at the flow's own timing (``lclk_hs_gated`` at
SS, ps) and the global route, against release 4.0:

.. table:: Layout without spares

   ==================  =========  ===========  =====  ==========  =========  ==========  ==========
   Layout              Placement  Global       Final  Hold (FF)   First      Last pass   Area
                                  route                           pass
   ==================  =========  ===========  =====  ==========  =========  ==========  ==========
   r32, no spares      +79.1      +42.0        +45.2  +20.3       2 edges    3 edges     10,757 um2
   r30, release 4.0    +68.6      +61.9        +58.8  +20.1       13 edges   1 edge      10,817 um2
   ==================  =========  ===========  =====  ==========  =========  ==========  ==========

Both routed with no detailed-routing violation. Without spares the first
pass of the global route leaves 2 edges over their adjusted capacity
instead of 13, but the last pass leaves 3 instead of 1, so the spare
flops' trees account for most of the first pass's overflow and not for
the edge left after repair.

4. What this run did not check
==============================

The layout without spares was not signed off; its timing is the flow's.
The two-gear spare list was written on the r30 layout in the working
build and again in the clean-clone run of release 4.0.1 (run r33).
