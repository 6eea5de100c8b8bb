.. ----------------------------------------------------------------------------
.. r19_gating.rst : release 2.0 register-file clock gating
.. ----------------------------------------------------------------------------

=====================================================
r19: release 2.0, register-file clocks gated
=====================================================

Release 1.2 draws 59.46 mW at the workload (run r16), of which the register
files take 50.61 mW. Their Liberty gives each ``wclk`` and ``rclk`` pin
1.345 pJ on every edge, enabled or not, so the sixteen free-running macro
clock pins alone draw 37.57 mW (section 1). Release 2.0 gates each port on
its own enable (``gating/rtl.patch``) and is a new netlist taken through the
whole flow on the release 1.2 outline, pins, floorplan, macro places and
power grid (``gating/``).

1. Expected figures
===================

The enable duty of each port was measured on the release 2.0 RTL with the
workload run of the release 1.2 bench (``make port_duty``, counting module
``checks/power/port_duty.sv`` bound into the register-file wrapper, run of
31,727 ns). ``make port_duty_before`` gives the same counts on the release
1.2 sources, whose macro pins see every edge. The counts and the power
below were stated in this record, at commit ``de5aba1``, before the
power of the first release 2.0 layout was read. That layout had been
started before the measurement, which is noted here because the issue
asked for the figures first.

.. table:: Enable duty at the workload (whole run)

   ==========  ========  ========  =========  =========  ==========
   Class       Lowest    Highest   Mean       Plan       Run / plan
   ==========  ========  ========  =========  =========  ==========
   FIFO write  4.04%     4.38%     4.23%      7.4%       0.57
   FIFO read   1.99%     2.16%     2.08%      3.7%       0.56
   Ring write  2.02%     2.42%     2.22%      3.8%       0.58
   Ring read   2.26%     2.71%     2.47%      3.8%       0.65
   ==========  ========  ========  =========  =========  ==========

The plan's duties are those of steady traffic. Over the active part of
the run (first to last enabled edge) the ring write duty is 3.4% to 3.9%
and the FIFO write duty 6.1% to 6.7%, close to the plan; the whole run
includes the start-up before traffic, over which the sign-off takes its
power, so the whole-run duty is the one used.

With 2.69 pJ a cycle for each pin, the ungated pins draw 4 x 2.69 / 2.0345
= 5.289 mW on dfe_clk and 12 x 2.69 / 1.0 = 32.280 mW on the link clock,
37.569 mW in all. Gated, each port draws that figure times its duty: 0.224,
0.224, 0.239 and 0.266 mW for the four classes, 0.952 mW in all.

.. table:: Expected power at the workload

   ==========================  ===========  ============  =================================
   Group                       Release 1.2  Release 2.0   Derivation
   ==========================  ===========  ============  =================================
   Register files              50.61 mW     13.99 mW      12.000 assumed + 1.041 data pins
                                                          + 0.952 gated clock pins
   Register-file gates         \-           0.07 mW       16 ICGx8DC, TT Liberty energy
   Rest of the block           8.85 mW      8.85 mW       unchanged logic
   Block                       59.46 mW     22.91 mW      goal 30 mW or less
   ==========================  ===========  ============  =================================

With the plan's duties the same arithmetic gives 1.61 mW of gated pin
power and 23.56 mW for the block, the plan's 23.5 mW.

No enable is high in a cycle without a useful access, but one. Of 3,134
ring bank reads, 3,080 words reached the transmitter. One read was
enabled in the cycle of a rewind: the bank read enable is registered
(replay ring, the read issue), so the read was issued before the NAK was
known. The other 53 words were read ahead (four words of read credit, which
covers the read latency) and flushed by the 16 rewinds. Masking the read
enable with the rewind would save that one read, 0.1 uW, and put the NAK
decode in front of the gate's enable, the path that the plan names as the
tightest, so the RTL is left as it is. Every FIFO read is taken by the
framer and every FIFO and ring write is kept, since the workload discards
no packet and aborts no frame.

2. Flow
=======

The flow is the block's own (``flow/``), run on the patched sources in
``build/gating`` with ``gating/settings.tcl`` read over
``flow/settings.tcl``. The outline, pins, floorplan, macro places and
power grid come from the same scripts and settings as release 1.0's. Two
settings differ.

* ``macro_clock_gate``: the clock-tree stage finds the gate in front of
  each macro clock pin, swaps it for ``ICGx8DC_ASAP7_75t_SL``, moves it to
  the pin and hangs its clock pin on the feed net above the nearest leaf
  buffer, where release 1.0 hung a BUFx8 macro buffer. The wrapper's
  ``ICGx2_ASAP7_75t_R`` takes 97 ps at SS into a macro pin with 152 ps of
  slew, ``ICGx8DC_ASAP7_75t_SL`` 30 ps with 41 ps, and the BUFx8 leaf
  buffer 40 ps.
* ``flow_extra_sdcs``: ``constraints/flow_capture.sdc`` adds the capture
  tester budgets (every functional and APB input and every output against
  ``scan_clk`` at its mean arrival, half the period each way) beside
  ``constraints/flow.sdc``, whose ``scan_clk`` already reaches every tree
  through the test muxes. The flow then repairs capture with the other
  modes, and no capture ECO follows.

The release 1.0 layout rebuilt with the changed scripts to the DEF of run
r10 (SHA-256 ``895f3061...``), and releases 1.1 and 1.2 to those of runs
r15 and r16 (``check_released_def`` and ``check_eco_def`` passed).

3. Layout
=========

One layout was built, and it met every target, so no second attempt was
needed. Hold repair after the tree started from -55.4 ps at
``u_tracker.rx_value[0]`` (a PHY receive register under the capture
budget, the miss that release 1.2 fixed by ECO) and inserted 2,208 hold
buffers, against 1,945 for release 1.0. Global routing ended with an
overflow of 8 tracks on 6 gcell edges (release 1.0: 2 on 2), which
detailed routing cleared with no violation.

.. table:: Release 2.0 layout by stage (SS unless stated)

   ====================================  ================  ================  ==========
   Figure                                Tree, placement   Routed            Limit
                                         parasitics
   ====================================  ================  ================  ==========
   Setup WNS (flow constraints)          +84.6 ps          +67.3 ps          0
   Skew, link, macro pins counted        23.8 ps           24.6 ps           80 ps
   Skew, dfe_clk, macro pins counted     22.9 ps           24.7 ps           80 ps
   Skew, scan_clk (shift, capture)       29.7 ps           30.6 ps           80 ps
   lclk insertion, high / low gear       244.1 / 241.2 ps  234.7 / 233.1 ps  380 ps
   dfe_clk insertion                     315.2 ps          300.0 ps          350 ps
   Gray bus spread, worst                95.0 ps           122.4 ps          400 ps
   ====================================  ================  ================  ==========

The skew figures count the sixteen macro clock pins behind their gates in
every mode (``make gating_check_clock_targets``). The gate pins themselves
stand at the leaf buffers' input level, about 80 ps ahead of the
registers, and are reported, not judged. The narrowest high-gear pulse of
the running link clock is 486.7 ps at SS, and ``phy_clk`` runs 511.8/488.2
ps, as in release 1.2.

.. table:: Gate enables, routed (``make gating_enables``, worst of 16)

   ==========  ==============  ==============  =============  =============
   Mode        ENA setup, SS   ENA hold, FF    SE setup, SS   SE hold, FF
   ==========  ==============  ==============  =============  =============
   func_hs     +427.5 ps       +97.6 ps        held           held
   func_ls     +1,009.5 ps     +97.6 ps        held           held
   shift       +8,859.6 ps     +97.6 ps        +4,348.2 ps    +63.6 ps
   capture     +8,859.6 ps     +97.6 ps        held           held
   ==========  ==============  ==============  =============  =============

The worst enable is the FIFO read gate's (``u_fifo1``), fed from the
framer. In shift ``scan_en`` is released, as in the clock-target check,
since the timer passes no edge through a gate whose test enable is held
at 1.

4. Sign-off
===========

``signoff/bindweed_iqs_gating.toml`` was run whole on the routed layout.
The first run (``gating_try1``) passed every check but ``record``, which
needs the configuration's rows in ``runs/signoff.csv``; the run with
``--record`` wrote them (section 5). Its figures are given below beside
release 1.2's (run r16) and the expectation of section 1.

.. table:: Power at the workload (TT) by group

   =====================  ===========  ==========  ===========
   Group                  Release 1.2  Expected    Release 2.0
   =====================  ===========  ==========  ===========
   Block                  59.47 mW     22.91 mW    22.80 mW
   Register files         50.61 mW     13.99 mW    14.00 mW
   Clock network          2.55 mW      2.55 mW     2.41 mW
   Sequential             4.94 mW      \-          4.95 mW
   Combinational          1.37 mW      \-          1.44 mW
   Leakage                1.06 mW      \-          1.06 mW
   Internal (all cells)   43.83 mW     \-          7.21 mW
   Switching              2.58 mW      \-          2.53 mW
   =====================  ===========  ==========  ===========

The register files came within 0.01 mW of the expectation. The clock
network lost 0.14 mW, since the tree no longer charges sixteen macro pins
on every edge but only the gates' clock pins. The static drop at this
power is 0.34% (2.4 mV), against 0.88% for release 1.2.

.. table:: Timing and layout against release 1.2 (sign-off)

   ==============================  ============  ============
   Figure                          Release 1.2   Release 2.0
   ==============================  ============  ============
   Setup slack, SS                 +56.9 ps      +57.1 ps
   Hold slack, FF, functional      +15.8 ps      +19.9 ps
   Hold slack, FF, capture         +5.2 ps       +18.9 ps
   Setup slack, SS, capture        \-            +615.5 ps
   Cells placed                    56,657        57,272
   Signal wire                     310,191 um    341,116 um
   Router violations               0             0
   DRC (40 of 198 windows)         0             0
   Static drop                     0.88%         0.34%
   ==============================  ============  ============

The signal wire is 10% longer than release 1.2's. The release 2.0 netlist
was placed afresh, and the capture budgets added about 260 hold buffers
at the inputs; no cause was traced further, since no limit applies.

5. Own checks
=============

``make gating_checks`` passed on the routed release 2.0 netlist: the
floorplan and scan targets on the placed view (eight chains, 8,692 scan
flops, every port on its edge), scan shift through all eight chains, the
four-state reset on the RTL, synthesized and routed netlists, the gear
switch both ways under traffic on the synthesized and routed netlists
from a zero and two random starts (narrowest ``phy_clk`` pulse 500 ps, no
beat lost or repeated), and the clock targets in all four modes (skew
24.7 ps, insertion 234.7/233.1/300.0 ps, Gray spread 122.4 ps, SLVT 1.99%).
``make gating_enables`` passed as in section 3, and
``make gating_enables_case`` showed it rejecting the release 1.2 layout,
which has no register-file gates.

6. What failed on the way
=========================

* The first clock-tree run stopped with ODB-0370: a gate kept from
  synthesis is marked do-not-touch, and its clock pin could not be taken
  off. The stage now clears the mark, swaps and moves the gate, and sets
  the mark again once the pin hangs on the tree.
* The first ``make gating_checks`` stopped in the scan-shift, reset and
  gear-switch simulations with no model for ``ICGx8DC_ASAP7_75t_SL``, the
  master that the tree stage gives the gates, since clock gates take the
  project's own models. The model was added beside ``ICGx2``.
* The first whole sign-off failed only ``record``, since
  ``runs/signoff.csv`` had no rows for the new configuration; the run with
  ``--record`` wrote them.

7. Not checked
==============

* The register files remain typical-only timing views and black boxes,
  and 12.0 of the 14.0 mW of register-file power is the assumed 1.5 mW a
  macro. The gated figure rests on the workload's duty, about 2% to 4%;
  the gated pins draw up to 37.6 mW at full duty.
* The sign-off's DRC drew 40 of the 198 windows. Whether every gate and
  its neighbourhood lay in a drawn window was not checked.
* The clock gates' own clock pins stand about 80 ps ahead of the
  registers; counting them, the dfe_clk spread is 169.5 ps at SS, which
  no limit judges (release 1.2: 159.7 ps).
* The testbench is release 1.2's and has no test of its own for the gates:
  a gate enable tied high would pass every run, since the macro still
  acts only with its enable, and only the power figure would show it. The
  sign-off's draw of the release 2.0 sources caught 26 of 30 mutants and
  19 of 20 in control logic (coverage 99.78% of lines, 99.74% of
  branches). No mutant of the draw acted on a gate enable alone; survivor
  1, the ring read enable not cleared by a rewind, drives a macro read and
  its gate together and gives one more read whose word the transmitter
  drops. A bench change is not allowed for this release, so no test was
  added.
