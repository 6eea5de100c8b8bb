.. ----------------------------------------------------------------------------
.. r13_eco.rst : release 1.1 saturating counters as an ECO
.. ----------------------------------------------------------------------------

=========================================================
r13: release 1.1, saturating counters as an ECO on r10
=========================================================

Release 1.1 makes each ``DROP`` counter and both ``REPLAYS`` fields stop at
0xFFFF (interface specification, section 8.2). The change was made on the
routed layout of release 1.0 (run r10) as a scripted ECO, with the sources
of 1.0 left as they are: ``eco/rtl.patch`` and ``eco/bench.patch`` are
applied to a copy under ``build/eco/src``, the copy is synthesized with the
release 1.0 script, and ``make eco`` changes the rebuilt r10 database in
three stages. The figures below come from the ECO built by the scripts of
commit ``2bc2674`` and signed off by ``signoff/bindweed_iqs_eco.toml``. The
rebuilt release 1.0 DEF had the SHA-256 of run r10 (``895f3061...``), which
``check_released_def`` requires before the patch is computed; given the
ECO's own DEF in its place it fails.

1. Expected change
==================

From the RTL, the change touches the next state of 96 registers, the 16
bits of each of the six counters, and nothing else. Each counter's
next-state cone is copied from the resynthesized netlist: about 16
next-state gates, 15 carry gates and 10 gates for the all-ones term and the
enable, with copies of the event logic where the released layout has no
shallow net of the same function, so 360 to 450 cells were expected in and
the released next-state and carry gates, 240 to 300 cells, out. The ECO
configuration bounds these as goals (480 added, 320 removed, none moved,
2,000 nets rerouted).

2. Patch
========

``eco/eco_diff.py`` simulates the released DEF and the new netlist side by
side, with the same random words on every register, input port and macro
output (scan_en and test_mode held low), and found exactly the 96 expected
registers whose next state differs. Each register's new cone was copied
from the new netlist down to released nets of equal signature that lie at
most two logic levels from a register or port. Every such match was then
proved with the SMT solver. The first round refuted two of 280 matches
(``_040984_`` against ``_016169_`` and ``_055354_`` against ``_014233_``),
which differ only in rare states, so those gates were copied too; the
second round proved all 278. Before the proof existed, the same two matches
left ``u_packer0.drop_count[12]`` and ``u_packer3.drop_count[12]``
different from the resynthesized netlist in the sign-off's equivalence
check.

.. table:: Cells of the patch

   ========================  =======  ===========================================================
   Item                      Count    Detail
   ========================  =======  ===========================================================
   Changed registers         96       ``u_packer0..3.drop_count``, ``u_tracker.nak_count``,
                                      ``u_tracker.timeout_count``, names and chains kept
   Released nets reused      278      register outputs and gates at most two levels deep
   Cells copied              432      from the new netlist; 428 remain after repair
   Cells added by repair     22       17 buffers and inverters, one hold buffer, four gates of
                                      logic that the repair rebuilt
   Cells added in all        450      sign-off figure ``cells_added``
   Cells removed             289      AO32 91, OR2 55, NAND2 51, AND2 14, INV 12 and others
   Cells resized or moved    0 / 0    released cells; the repair resized only new ones
   Nets rerouted             1,127    sign-off figure; 803 nets lost their wires in the ECO
   ========================  =======  ===========================================================

3. Placement and routing
========================

The place stage adds and removes the cells by query, sets each new cell at
the mean of the pins it connects to, clears the 5,312 fillers within
1.5 um and one row of those points, and legalizes with every released cell
locked: the largest move was 3.9 um and the mean well under 1 um. The new
logic was then repaired with every released cell and every released net
that feeds no new cell held by ``set_dont_touch``, and 4,794 fillers closed
the rows again. Fillers are not counted by the frozen check. The new cells
lie beside their counters, as the table below gives by nearest counter.

.. table:: New cells by counter

   ===========================  =====  ===========================  ==================
   Counter                      Cells  Registers at (x, y) um       Mean / largest
                                                                    distance (um)
   ===========================  =====  ===========================  ==================
   ``u_packer0.drop_count``     49     (67.5, 63.3)                 1.6 / 4.0
   ``u_packer1.drop_count``     67     (69.2, 62.7)                 1.8 / 4.2
   ``u_packer2.drop_count``     23     (71.3, 62.6)                 3.9 / 11.6
   ``u_packer3.drop_count``     81     (63.3, 61.5)                 3.9 / 14.3
   ``u_tracker.nak_count``      161    (72.3, 58.7)                 9.6 / 59.7
   ``u_tracker.timeout_count``  69     (48.7, 38.3)                 9.7 / 19.0
   ===========================  =====  ===========================  ==================

The NAK counter's group holds the copies of the event logic, whose loads
lie as far as the replay ring. The route stage destroyed the wires of the
803 nets whose pins changed, updated their global routes incrementally and
routed them in detail around the kept wires, ending with no violation. The
router also moved some neighbours, so the sign-off counts 1,127 nets whose
wires changed.

4. Sign-off
===========

The ECO's whole sign-off passed every check but ``record``, which had no
row for the configuration yet. Its 20 main figures were then written to
``runs/signoff.csv`` by two runs with ``--record``, on the bench, size,
slack, SDC, routing, power and frozen checks and on the placement,
constrained and exceptions checks. The whole sign-off of the release run
(r14) compares with them. The verdict lines of the first whole run, less
their notes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  frozen       7 of 7 items passed, 176 s
   PASS  macros       7 of 7 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   19 of 19 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  slack        63 of 63 items passed, 213 s
   PASS  corners      14 of 14 items passed, 214 s
   PASS  crossings    11 of 11 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  routing      5 of 5 items passed, 420 s
   PASS  bench        19 of 19 items passed, 548 s
   PASS  clocks       27 of 27 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 574 s
   PASS  constrained  26 of 26 items passed, 574 s
   PASS  sdc          33 of 33 items passed, 575 s
   PASS  power        7 of 7 items passed, 639 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 705 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  rtl          7 of 7 items passed, 1060 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

The frozen check compared the ECO with the rebuilt r10 DEF:

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: placement: frozen.except allows 289 changes
   figures: cells_added=450 cells_removed=289 cells_resized=0 cells_moved=0 nets_rerouted=1127

The 289 allowed changes are the removed gates, which ``eco_diff.py``
lists in ``eco/frozen_except.toml``; the sign-off's ``rebuilt`` check holds
the committed list equal to the one the ECO writes. The equivalence check
proved all 8,887 next states of the ECO netlist equal to the resynthesized
netlist, and the ``rtl`` check matched the patched RTL.

The mutants of the patched RTL gave 26 of 30 and 19 of 20, with the five
survivors of release 1.0. The draw placed one mutant on the counters (bit
6 of the DROP increment, caught by the blocks run) and none on the new
saturation compares. The twelve hand mutants of the changed lines, among
them each compare at 0xFFFE, each saturation removed and each field
stopping the other, all fail the registers run with its saturation phase.

Review draws after run r14 (``--seed``) found more. At seed 3 a mutant of
the changed logic survived: bit 7 inverted in carrier 1's saturation
compare, which the phase never reached, since it took only carrier 0 to
its limit. The phase now takes all four carriers past the limit (commit
``1087db0``); the seed-3 draw then caught 28 of 30 with that mutant among
them, and the default draw is unchanged. Fifteen hand mutants fail the
extended run: the twelve above and three that break only carrier 1
(compare bit 7 inverted), carrier 2 (saturating at 0xFFFE) or carrier 3 (no
saturation). At seed 2 the draw caught 24 of 30 mutants, below the
bar of 85%, with six survivors in logic that release 1.1 does not change
(framer flush and holdoff, the pclk test mux, the dfe reset synchronizer,
the replay ring's write base and front flag). They are open weaknesses of
the release 1.0 bench, not of the change.

Eight further draws of DRC windows (seeds 2 to 9) passed on the ECO
layout. With the default draw they reached 149 of the die's 198 windows,
and 407 of the 450 added cells lie in a window that some draw checked.

5. Own checks
=============

``make eco_checks`` ran the project's checks on the patched RTL and bench,
the resynthesized netlist and the ECO layout, and all passed: floorplan
and scan targets on the ECO's placed view (``0 checks failed``), scan shift
through all eight chains (``SCAN PASS``), four-state reset (``XPROP
PASS``), the gear switch (``GEAR PASS``, 500 ps narrowest phy_clk pulse
over six runs) and the clock targets (``CLOCK TARGETS PASS``).

6. Before and after
===================

The table gives release 1.0 (run r10) against the ECO, from the sign-off
and the clock targets.

.. table:: Release 1.0 and the ECO

   ===============================  ==================  ==================
   Figure                           r10 (1.0)           r13 (ECO)
   ===============================  ==================  ==================
   Setup slack at SS                +62.2 ps (Gray)     +56.9 ps (NAK count)
   Hold slack at FF                 +17.7 ps            +15.8 ps (scan path)
   Clock skew, worst                39.6 ps             39.7 ps
   lclk insertion, high/low gear    223.8 / 221.2 ps    223.8 / 221.3 ps
   dfe_clk insertion                282.6 ps            282.9 ps
   Gray pointer bus skew            98.1 ps             98.1 ps
   Static drop VDD / VSS            0.77% / 0.88%       0.77% / 0.88%
   Power, workload                  59.46 mW            59.46 mW
   DRC violations (40 windows)      0                   0
   Placed cells                     56,485              56,646
   Synthesized cells                50,134              50,279
   Cell area                        8,382.8 um2         8,398.3 um2
   Wire length                      305,125 um          310,171 um
   SLVT share                       1.6%                1.65%
   ===============================  ==================  ==================

The worst setup path is now a NAK counter bit (``nak_count[1]`` to
``nak_count[7]``), and the worst hold path the scan path from
``u_packer1.drop_count[0]``, whose output net was rerouted.

7. What failed on the way
=========================

* The first patch reused a released 16-gate ripple chain for the all-ones
  term of the timeout counter, whose gates lie far apart: -904.9 ps at SS.
  Reuse was then bounded to nets as deep as the new one plus two levels and
  at most four levels: -12.6 ps, with 73 slew misses on released nets that
  the repair was not allowed to buffer. Bounding reuse at two levels and
  letting the repair buffer the released nets that feed new cells gave
  +40.9 ps in the flow and +56.9 ps at sign-off.
* Signature matches alone let two unequal nets through (section 2), which
  the equivalence check found; every match is now proved.
* The first ECO hand-off ran the release hand-off with the build folder set
  to the ECO's, which rebuilt release 1.0 there over the ECO layout; a
  back-end sign-off run on that folder then saw release 1.0. The hand-off
  now names the ECO files directly, and the ECO was rebuilt (same DEF).
* The floorplan check counts fillers and route points on a routed DEF, so
  it fails utilization and the scan_en tree on release 1.0's routed DEF as
  well as the ECO's. It is run on a placed view of the ECO without fillers
  and wires, the form in which it judged release 1.0.

Not checked: a ``FRAMES`` wrap (2^32 frames), and scan shift through the
new cells beyond the chain flush. The DRC of the sign-off samples 40 of
198 windows a run; 43 of the added cells lie in windows that no draw
reached.

``make eco_picture`` marks the added cells (red) and the removed ones
(blue) over the ECO's routing in ``doc/layout_eco.png``.
