.. ----------------------------------------------------------------------------
.. r21_bench.rst : the bench of release 2.0.1
.. ----------------------------------------------------------------------------

==================================
r21: the bench of release 2.0.1
==================================

Release 2.0 was signed off with the release 1.2 bench, which had no test of
the register-file gates, left eighteen mutant survivors on an analysis, did
not reach a ``FRAMES`` wrap, did not check that the CTRL sweep reaches its
window, and fixed the gear-switch pulse bound at 500 ps. Release 2.0.1
changes the bench and its checks only. The new tests were written from the
design and interface specifications, and the RTL, the release patches, the
constraints and the layouts did not change. The "before" figures are those
of commit ``e51c77d``, the "after" ones those of commit ``9e090ef``.

1. Register-file gates
======================

The sign-off's bench may not reach into the design, and a bind of a
checker into the register-file model failed its ``bench/inside`` item.
The check therefore stands in the register-file model, compiled only where
the release 2.0 design description defines ``REGFILE_GATE_CHECK``, and
reads the reference clocks, ``scan_en`` and an arm flag from a package of
the bench (``tb/iqs_gate_watch.sv``). A FIFO write port is referred to
dfe_clk, or ``scan_clk`` in test mode, and every other port to the link
clock as it leaves on ``phy_clk``. In each reference cycle a port must see
one rising edge if its enable or ``scan_en`` was high before the edge, and
none otherwise. The test-mode phase of the gearswitch run now holds
``scan_en`` high for 16 ``scan_clk`` pulses, in which every gate must pass
every edge, as the design specification's section 4 gives for shift. At
the end of a run every port must have been checked, and a port whose
traffic ran must have been enabled.

``make gating_gate_mutants`` built the bench on five hand mutants of the
release 2.0 RTL, and each stopped a run with the check's error. The
unchanged RTL passed all twelve runs. The table gives the first failing
run and its message.

.. table:: Hand mutants of the gates

   ==============================  ===========================  ====================================================
   Mutant                          Run                          Message (register-file gate check)
   ==============================  ===========================  ====================================================
   write gate enable tied high     workload                     u_ring.u_bank0 write at 68000, enable 0, scan_en 0,
                                                                1 clock edges in the cycle, expected 0
   read gate enable tied high      workload                     u_fifo0 read at 68000, enable 0, scan_en 0, 1 clock
                                                                edges in the cycle, expected 0
   enables swapped in the wrapper  workload                     u_fifo0 read at 9361000, enable 0, scan_en 0, 1
                                                                clock edges in the cycle, expected 0
   test enable tied low            gearswitch, testmode         u_fifo0 write at 8972900, enable 0, scan_en 1, 0
                                                                clock edges in the cycle, expected 1
   FIFO 1 gate on FIFO 0's enable  workload                     u_fifo1 write at 19776892, enable 0, scan_en 0, 1
                                                                clock edges in the cycle, expected 0
   ==============================  ===========================  ====================================================

The swapped enables and the low test enable are patches of the wrapper
module, so they change all eight wrappers, not one. The sign-off's
gate-level runs (synthesized and routed netlists, three random starts and
all ones) passed with every port checked, and the routed netlist showed
256 port cycles with ``scan_en`` high in the test-mode phase.

2. Survivors
============

Every survivor got a search for a test from the specifications and a
miter (run r21, record ``r21_mutant_miters``). One test came of it. The
design specification's section 5 has each reset synchronizer assert at
once, so a dfe reset must take effect with ``dfe_clk`` stopped. The
bchange run with ``clockstop`` stops ``dfe_clk``, pulls ``dfe_rst_n`` and
releases one credit: the packet that waited in FIFO 0 must never be sent,
``CREDIT`` must keep its value and ``DROP`` must read 0 after the release.
The seed-2 draw's mutant 19 fails it with "packet waiting in FIFO 0 was
sent after a dfe reset with dfe_clk stopped".

.. table:: Survivors before and after

   ==========================================  =================  ============
   Answer                                      Before (r17, r19)  After (r21)
   ==========================================  =================  ============
   Killed by a test                            0                  1 (s2 19)
   Proved in a miter                           0                  2
   Open, difference in a part of the block     0                  13
   Open, bounded depth only                    0                  2
   Open, analysis only                         18                 0
   ==========================================  =================  ============

The design specification's section 13 lists each survivor with its answer.

3. Draws
========

The default draw and the draws of seeds 2 to 6 ran on the release 2.0
sources with ``signoff run --only bench,coverage,mutants``, before and
after the change, each in its own out folder. Survivor counts are the
draws' own; a mutant proved equal by the sign-off is redrawn.

.. table:: Mutants caught on the release 2.0 sources

   ===========  ================  ================  ================  ================
   Draw         All, before       All, after        Control, before   Control, after
   ===========  ================  ================  ================  ================
   default      26 of 30 (r19)    26 of 30 (r21)    19 of 20 (r19)    19 of 20 (r21)
   seed 2       28 of 30          29 of 30          17 of 20          17 of 20
   seed 3       29 of 30          29 of 30          19 of 20          19 of 20
   seed 4       30 of 30          30 of 30          17 of 20          17 of 20
   seed 5       30 of 30          30 of 30          19 of 20          19 of 20
   seed 6       29 of 30          29 of 30          17 of 20          17 of 20
   ===========  ================  ================  ================  ================

Coverage stayed at 99.781% of lines (913 of 915) and 99.744% of branches
(390 of 391) in every draw, before and after. The bench's runs took
16.7 s together in the whole sign-off of the release 2.0
configuration, against 23.3 s in run r19 and a bar of 40 s. The bench
moved one recorded figure in every configuration, the longest ``phy_clk``
low time at a gear switch, from 6,130 to 6,530 ps, because the test-mode
phase now ends later and the switches that follow meet other clock phases.
The figure has no limit, and its records were renewed with ``signoff run
--only design,bench --record`` for releases 1.0 to 1.2 and with the whole
release 2.0 sign-off.

4. FRAMES, CTRL sweep and link period
=====================================

``make frames_wraps`` sets the ``FRAMES`` counter to 0xFFFF_FFF9 once after
the first link reset, by a module bound into the bench outside the
sign-off, and the workload run with ``frames_preload`` reads ``FRAMES``
before the first data frame and after each of 12 frames that the modem
takes. It passed on the RTL of releases 1.0, 1.1 and 2.0, reading
0xFFFF_FFF9 to 0xFFFF_FFFF and then 0x0 to 0x5, and 0 after the link reset
that follows. ``make frames_wrap_case`` rejects a copy whose counter stops
at 0xFFFF_FFFF ("FRAMES reads ffffffff after 7 frames from fffffff9,
expected 00000000") and a run without the preset.

The CTRL write sweep now classifies its eight steps by wait states, and a
step that meets the configuration resent after the link reset takes more
than 8. The steps read 7, 7, 12, 11, 10, 9, 8 and 7 wait states, at both
periods and on the synthesized and placed netlists from three random
starts. Offsets moved by 80 ns, tried once and not kept, failed with "no
CTRL write met the configuration resent after the link reset".

``make bench_period`` ran the twelve runs of the release 2.0
configuration at a high-gear period of 0.8333 ns (1.2 GHz) and 1.0 ns,
with ``+period_ns`` given last as the sign-off gives it. The low gear
stays at 1.6 ns. Before the change three runs failed at 0.8333 ns, each
because the bench took the link period to be 1 ns.

.. code-block:: text

   +test=gearswitch +testmode   BENCH FAIL 27637700 gearswitch: phy_clk pulse narrower than 500 ps
   +test=blocks                 BENCH FAIL 11437700 blocks: register 020 reads 0000000d, expected 00000000 (mask 00000001)
   +test=blocks +seed=3         BENCH FAIL 11437700 blocks: register 020 reads 0000000d, expected 00000000 (mask 00000001)

The pulse bound is now half the faster gear period, rounded down to the
1 ps grid of the bench's clock edges (416 ps at 0.8333 ns), in the bench
and in the netlist gear-switch check (``GEAR_PERIOD_NS``). The blocks run
waited 600 link cycles for packets to close behind a PHY stall, and at
1.2 GHz one packet fewer had closed, so its waits and stalls are now
times. The replay run's largest round trip, set from the period, dropped
packets in low gear, because the modem model counts its return delay in
cycles of either gear, so symbols queued at the high-gear delay just
before a switch came back after up to 5.0 us, past the low gear's
4.42 us. The run now lets them go out before the switch. Every run then
passed at both periods.

.. table:: Bench figures at two high-gear periods

   ============================  ===========  ===========
   Figure                        1.0 ns       0.8333 ns
   ============================  ===========  ===========
   link_beats_per_kcycle         1000         1000
   nak_replay_cycles             7            7
   nak_replay_cycles_stress      7            7
   phy_clk_min_high_ps, low_ps   500, 500     417, 417
   phy_clk_max_low_ps            6530         6172
   bchange_rounds                288          342
   ============================  ===========  ===========

The netlist gear-switch check passed on the release 2.0 synthesized and
placed netlists at both periods (417 ps against 416 ps at 0.8333 ns). The
layouts are timed at 1.0 ns only, so nothing here shows that the block
meets timing at 1.2 GHz.

5. Failed on the way
====================

* A continuous assignment to a package variable carried no event in the
  simulator of the sign-off, so the bench drives the package from
  ``always`` blocks.
* The gate check first sampled each enable at the falling reference edge.
  At gate level a dfe reset in the low phase drops the FIFO write enable
  before the rising edge, and the resets run failed. The check now follows
  the enable through the low phase, as the gate's latch does.
* The first ``clockstop`` phase rewrote the whole coefficient table after
  the reset and cost several microseconds. It now rewrites the rows that
  the bchange streams use.
* The early miters gave differences from arbitrary start states and from
  the proof tool's clock-gate rewrite, and the first patch of the seed-2
  framer mutant removed the signal instead of its reset. Each was mended
  before the logs of run r21 were written.

6. Not checked
==============

The gate-check hand mutants run at RTL only. The ``FRAMES`` wrap runs on
the RTL only, outside the sign-off, and depends on the counter's RTL name.
The ``clockstop`` phase reads the specification's "asserts at once" as
covering a reset applied while ``dfe_clk`` is stopped, which no text
forbids and none describes. At 0.8333 ns only the gear-switch run was
run on netlists. An enable that changes in the same time step as a
rising reference edge is a race that the simulator's ordering decides.
