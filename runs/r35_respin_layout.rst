.. ----------------------------------------------------------------------------
.. r35_respin_layout.rst : release 4.1 layouts, checks and sign-off
.. ----------------------------------------------------------------------------

===================================================
r35: release 4.1, the mended design and its layout
===================================================

Release 4.1 is the release 3.0 sources with the three mends of the
release 4.0.1 defects (design review, section 7) and their bench tests,
synthesized with the release 3.0 script and constraints and laid out with
the release 4.0 outline, grid and spare cells. Synthesis gave 52,376
cells against 50,465 for release 3.0: the send stamps of the timeout
(463 flops and their multiplexer), the B synchronizers of the framer (32
flops) and the reset chain of the gear mux (25 flops). Two layouts were
made, each in about 3 minutes.

1. Layout A
===========

Layout A is the release 4.0 settings unchanged, on commit ``cbbe22b``.
Placement reached 72.6% (release 4.0: 70.4%) and the routed block 75.3%.
The first global-route pass left 3 edges over by one track each (release
4.0: 13), and the route after repair none. Detailed routing ended with no
violation.

.. table:: Flow slack of layout A against release 4.0 (ps, SS)

   ==============  ===============  ===========  ===========  ===========
   Clock           Stage            Release 4.0  Layout A     Layout B
   ==============  ===============  ===========  ===========  ===========
   lclk_hs_gated   placement        +68.6        +99.4        +99.4
   lclk_hs_gated   clock tree       +17.9        +31.7        +15.8
   lclk_hs_gated   global route     +61.9        +53.6        +44.4
   lclk_hs_gated   final            +58.8        +62.5        +48.4
   dfe_clk         final            +232.4       +193.0       +193.0
   ==============  ===============  ===========  ===========  ===========

The whole sign-off of layout A (``signoff run
signoff/bindweed_iqs_respin.toml --record``, 42 min) ended SIGNOFF PASS
with 28 checks passed, but the clock-target check (``make respin_checks``)
failed the dfe_clk skew in every mode::

   func_hs  dfe       dfe_clk    6558      4    28  172.6  112.8    206.3    132.6         194.1    80  FAIL
   dfe macro u_fifo1.u_memory.u_macro/wclk 112.52 134.03

The FIFO 1 write port arrived 170 ps ahead of the registers (277 to 306
ps). The clock-tree stage feeds each register-file gate from the net above
the leaf buffer nearest its pin, and the nearest leaf to FIFO 1's write
pin, ``clkbuf_leaf_0``, hung on the root net itself::

   cts: u_fifo1.u_memory.u_write_gate.u_icg/CLK fed from clknet_0__009940_ beside clkbuf_leaf_0__009940_

Layout A's sign-off figures were not kept in ``runs/signoff.csv``.

2. Layout B
===========

``macro_clock_deepest``, set in ``respin/settings.tcl``, lets the stage
feed a register-file gate only beside a leaf at the tree's full depth.
The gate then took ``clknet_4_6``, beside ``clkbuf_leaf_39``, and the dfe
skew fell to 32.9 ps. The setting is 0 for releases 1.0 to 4.0, and the
rebuilt release 3.0 and 4.0 layouts kept their SHA-256 (``3b5a7f7a...``,
``04c8bcd9...``). The first global-route pass of layout B left 4 edges
over by one track, the route after repair none, and detailed routing
ended with no violation. The routed DEF is ``942b1dfe...``, the same from
a separate worktree and from the main checkout.

The whole sign-off of layout B on commit ``1ce9b03`` (``--record``, 49
min) ended SIGNOFF PASS with 28 checks passed; its figures are in
``runs/signoff.csv``. The verdict line::

   SIGNOFF PASS bindweed_iqs_respin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, release 4.0 (r30) against release 4.1 layout B

   ==============================  ==================  ==================
   Figure                          Release 4.0         Release 4.1
   ==============================  ==================  ==================
   Setup slack at SS               +59.8 ps            +54.7 ps (phy_tx_ready)
   Hold slack at FF                +19.3 ps            +20.4 ps
   Power at the workload (TT)      23.57 mW            24.75 mW
   Static drop, VDD / VSS          0.43% / 0.58%       0.44% / 0.50%
   Routed utilization              72.8%               75.4%
   Cells, synthesis                50,465              52,376
   Mutants, all / control          26/30, 19/20        26/30, 19/20
   Coverage, lines / branches      99.80 / 99.76%      99.80 / 99.76%
   ==============================  ==================  ==================

The own checks on layout B pass (``make respin_checks``, ``respin_enables``):
skew 36.3 ps at most (shift, scan_clk; dfe_clk 32.9 ps), insertion 248.3
/ 247.5 ps on the link clock and 299.9 ps on dfe_clk, Gray skew 102.2 ps,
SLVT 2.22%, the gear switch 416.650 ps at 833.3 ps on the synthesized and
routed netlists, scan shift, four-state reset, the floorplan check with
its spare rule (72.2% placed), gate enables +200.0 / +88.2 ps, and every
case. Both netlists, spare cells in, were proved ``EQUIVALENT`` to the
RTL, and the hand-off wrote its views and the spare list (504 cells, 112
flops, both gears) with no failed check.

3. Bench and mutants
====================

The control draw of layout B's sign-off left one new survivor, in the
timer::

   survivor 102 (control): iqs_replay_ring.sv:413: '!front_pending' stuck at 1 in 'window != front && !front_pending'

With it, a timeout can be taken from the old front's age in the cycle
after an ACK moves the front. The protocol run now ends with an ACK sweep
at ``TIMEOUT`` 256, which fails on that mutant at 248 and 249 cycles after
the first beat and passes on release 4.1. The default draw's survivors 1,
7, 14 and 27 are those of release 4.0.

The release 4.1 bench on the release 4.0.1 RTL (``make
respin_bench_delivered``) fails each new test with its fault's message::

   respin_bench_delivered: '+test=gearswitch +testmode +gearcut' fails: BENCH FAIL 3599231025 gearswitch: presetn 10.0 ns after the setup edge: phy_clk low for 10416 ps
   respin_bench_delivered: '+test=replay +seed=2 +lostframe' fails: BENCH FAIL 9160770000 replay: carrier 0 dropped 5 packets
   respin_bench_delivered: '+test=bchange +busy +clockstop +bkeep' fails: bkeep: 5 of 5 cases failed

Given the release 4.1 build of the bench in place of its own
(``RESPIN_DELIVERED_BIN=build/respin/bench/obj/iqs_tb``), the target
reported all three runs as passing and failed, as it must. On release 4.1 the twelve runs take 26 s together
(``make respin_bench``; ``registers +saturate`` 15.4 s).

A probe bound into a scratch copy of the bench (not in the tree) placed
the timeout's events: the age reaches ``TIMEOUT`` in cycle ``TIMEOUT``,
the window is rewound in the next, the replayed frame's first word starts
one cycle later and its first beat is in the output register in cycle
``TIMEOUT + 6``. The design specification's table (section 9.4) gives
these cycles.

4. Release sign-off
===================

The release sign-off (``signoff run signoff/bindweed_iqs_respin.toml
--release``, 31 min) ran on commit ``467ffe8``, with layout B and the bench
that catches survivor 102. Every check passed, the record check held the
main figures within 2% of layout B's recorded run, and the control draw
caught 20 of 20::

   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1858 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bindweed_iqs_respin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recorded run: setup +54.7 ps, hold +20.4
ps, 24.75 mW, drop 0.50% at most, mutants 26/30 and 20/20.

5. Not run or open
==================

* The TIMEOUT range of the design specification, section 12, comes from a
  directed simulation outside the tree, which searched the largest
  ``TIMEOUT`` without a drop at each loss time from 10 to 14 us in 0.1 us
  steps (margin 61 ns at 1.0 ns with 2,800 cycles, 99 ns at 833.3 ps with
  3,360); the bench checks 3,360 cycles at one loss time.
* The gear-mux bounds of the design specification, section 2, come from a
  directed sweep outside the tree (171 runs a tree, both ``lclk_hs``
  rates, seven ``lclk_ls`` phases).
* ``make signoff`` was not run from a clean clone for release 4.1.
* CI (``.ci/run``) on a fresh clone of ``467ffe8`` with an empty HOME
  passed (exit 0) in 29 min 35 s, run beside the release sign-off.

