.. ----------------------------------------------------------------------------
.. releases.rst : releases of Bindweed-IQS and how each is rebuilt
.. ----------------------------------------------------------------------------

=====================
Bindweed-IQS releases
=====================

1. Releases
===========

Bindweed-IQS has nine releases, all of which are rebuilt from one
checkout. Release 1.0 is the block as first laid out, releases 1.1 and 1.2
are scripted ECOs on the layout of the release before, and release 2.0 is
a new netlist taken through the whole flow on the floorplan of release
1.2. Release 2.0.1 is a bench release on the release 2.0 design and
layout. Release 3.0 is the 1.2 GHz speed grade, a new netlist and layout
on the release 2.0 floorplan (section 7). Its configuration ended SIGNOFF
OPEN on the mutants bar of its sources with the bench of release 2.0.1,
and release 3.0.1, a bench release, signs it off (section 8). Release
4.0 is a compact derivative of release 3.0, its netlist in a 16,000 um2
outline with spare cells for metal-only changes (section 9), and release
4.0.1 a hand-off release on its layout (section 9.5). The table lists
each release with the clean-clone run that released it.

.. table:: Releases

   =======  ==========  =================================================  ==========================================
   Release  Tag         Change                                             Commit, sign-off run
   =======  ==========  =================================================  ==========================================
   1.0      ``v1.0``    the block, signed off in func_hs, func_ls and      ``fe55cf2``, r12
                        shift
   1.1      ``v1.1``    ``DROP`` and ``REPLAYS`` counters saturate at      ``12895f3``, r15
                        0xFFFF, as an ECO on the release 1.0 layout
   1.2      ``v1.2``    scan capture signed off as a fourth mode, with a   ``dccae43``, r18
                        hold fix as an ECO on the release 1.1 layout
   2.0      ``v2.0``    a clock gate on each register-file port, new       ``2c896d4``, r20
                        netlist and layout on the release 1.2 floorplan
   2.0.1    ``v2.0.1``  the bench checks the gates, answers the mutant     ``793d6aa``, r22
                        survivors, the ``FRAMES`` wrap and the CTRL
                        sweep, and follows the link clock period
   3.0      ``v3.0``    the link at 1.2 GHz in high gear, new netlist and  ``0ac021d``, r25 (SIGNOFF OPEN); signed off
                        layout on the release 2.0 floorplan                with the release 3.0.1 bench, r28
   3.0.1    ``v3.0.1``  the bench closes 65,538 frames and reads           ``7e6b2ab``, r28
                        ``FRAMES`` across its low half's wrap, exact
                        gear-switch pulse bound, release 3.0 signed off
   4.0      ``v4.0``    the release 3.0 netlist in a die of 15,967 um2     ``66ba1e6``, r31
                        with 56 spare-cell clusters, new floorplan,
                        grid and layout
   4.0.1    ``v4.0.1``  the spare list in both gears, the spare areas      ``2ed2a87``, r33
                        written once, the drop without spares; the
                        release 4.0 layout and sign-off
   =======  ==========  =================================================  ==========================================

RTL freeze is declared at commit ``80befad``. The release 1.1 change stands
beside it as ``eco/rtl.patch``, the release 2.0 change as
``gating/rtl.patch`` and the release 3.0 change as ``speed/rtl.patch``,
each applied to a copy of the sources and never to ``rtl/``. A later RTL change needs a reason from a report, a review or a
failing test, stated in its commit. The level is flat, so the project
needs no flat-timing script across a hierarchy.

2. Release 1.0
==============

2.1 Contents
------------

Release 1.0 is commit ``fe55cf2`` (tag ``v1.0``), whose layout inputs are
those of commit ``0bce8b7``. It holds the items below.

* RTL of ``bindweed_iqs`` (``rtl/``) with its register-file and clock-cell
  models (``models/``), frozen at ``80befad``.
* The testbench (``tb/``) with 12 runs, the reference model and its cases
  (``model/``, ``tests/``) and the two protocol models (``model/murphi/``).
* Constraints of the three modes and of the flow (``constraints/``).
* The flow from synthesis to GDS (``flow/``, ``tools/``) and the sign-off
  configuration with the locked limits (``signoff/``).
* The project's own checks (``checks/``) and the hand-off target.
* The specification, interface specification, review table and
  integration notes (``doc/``), and the run records (``runs/``).

2.2 Rebuild
-----------

Release 1.0 is built by the flow's own stages in ``build/``. The table
gives the targets.

.. table:: Rebuild of release 1.0

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Sources                 ``rtl/``, ``tb/`` as committed
   Bench runs on the RTL   ``make sim``
   Protocol models         ``make model`` (outside CI)
   Flow                    ``make place``, ``make gds`` (``build/synth/``, ``build/pnr/``)
   Sign-off configuration  ``signoff/bindweed_iqs.toml``
   Own checks              ``check_floorplan``, ``check_scan_shift``, ``check_reset_xprop``,
                           ``check_gear_switch``, ``check_clock_targets`` on ``build/pnr/final.def``
   Hand-off                ``make handoff`` (``build/handoff/``), ``make handoff_case``
   Picture                 ``make layout_picture`` (``doc/layout.png``)
   ======================  =====================================================================

``make signoff`` rebuilds every stage from a clean checkout and runs the
whole sign-off and the own checks on the routed netlist. ``make gds``
still rebuilds the layout byte for byte (run r10).

2.3 Layout
----------

.. image:: layout.png
   :width: 640

The picture shows the routed block of run r10, drawn from the routed DEF at
0.25 um a pixel. The front-end logic fills the north and west, the four
FIFO macros and the four replay banks stand in facing pairs along the south
edge, and the link logic sits in the east third under the PHY pins, with
the link clock root at the east edge beside its pins.

2.4 Run records
---------------

Release 1.0 was reached in runs r01 to r10, and its figures come from run
r10. The runs that closed it are listed below.

.. table:: Runs of release 1.0

   ====  ===========  ==========================================================
   Run   Commit       Result
   ====  ===========  ==========================================================
   r10   ``0bce8b7``  final layout, sign-off pass, gear switch and Gray skew
   r11   ``468986e``  first clean-clone sign-off, DEF equal to run r10's
   r12   ``fe55cf2``  release 1.0, signed off whole from a fresh clone, passed
                      ``signoff run --release`` and had its views checked
   ====  ===========  ==========================================================

3. Release 1.1
==============

3.1 Contents
------------

In release 1.1 the ``DROP`` and ``REPLAYS`` event counters saturate at
0xFFFF (interface specification, section 8.2). It is commit ``12895f3``
(tag ``v1.1``), made as a scripted ECO on the routed layout of release 1.0
with the 1.0 sources left as they are. It adds the items below to those of
release 1.0, which it keeps unchanged and which still build.

* The rule of the saturating event counters in the interface specification,
  section 8.2, and the bench's saturation phase in the design
  specification, section 13.
* ``eco/rtl.patch`` (the RTL change) and ``eco/bench.patch`` (the reference
  model and the testbench, whose registers run takes all four ``DROP``
  counters and both ``REPLAYS`` fields past 0xFFFF), applied to a copy of
  the sources.
* The ECO flow (``eco/eco.mk``, ``eco/eco_diff.py``, ``eco/eco_*.tcl``) and
  its sign-off configuration (``signoff/bindweed_iqs_eco.toml``, with the
  generated list of removed cells ``eco/frozen_except.toml``).
* The ECO's own checks and hand-off, and the record of run r13.

What did not change: the RTL, testbench, constraints and flow scripts of
release 1.0, the outline, pins, placement of every released cell, the clock
trees, the abstract, the pin file and the constraints handed off.

An earlier candidate, commit ``34be202`` (run r14), was withdrawn when a
review draw of the mutants found a survivor in the changed logic, which
the saturation phase now reaches on all four carriers (commit ``1087db0``).

3.2 Rebuild
-----------

Release 1.1 is built in ``build/eco/`` from the rebuilt release 1.0
database, which must have the DEF of run r10 before the patch is computed.

.. table:: Rebuild of release 1.1

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Sources                 ``make eco_src`` (``build/eco/src``, ``eco/rtl.patch`` and
                           ``eco/bench.patch`` applied)
   ECO                     ``make eco`` (``build/eco/``), after ``make gds``
   Sign-off configuration  ``signoff/bindweed_iqs_eco.toml``
   Own checks              ``make eco_checks``
   Hand-off                ``make eco_handoff`` (``build/eco/handoff/``)
   Picture                 ``make eco_picture`` (``doc/layout_eco.png``)
   ======================  =====================================================================

``make eco_handoff`` writes and checks the views of the ECO layout and
shows the abstract, pin file and constraints equal to release 1.0's
(integration notes, section 10).

3.3 Layout
----------

.. image:: layout_eco.png
   :width: 640

The release 1.1 ECO of run r13 marks its 450 added cells in red and the 289
removed ones in blue over the ECO's routing, drawn from the GDS with the
macros at the bottom. The change stays in the middle of the block around
the packers and the link tracker.

3.4 Run records
---------------

The figures of release 1.1 come from run r13. The runs below made and
released it.

.. table:: Runs of release 1.1

   ====  ===========  ==========================================================
   Run   Commit       Result
   ====  ===========  ==========================================================
   r13   ``2bc2674``  the ECO on the layout of run r10, signed off by its own
                      configuration
   r14   ``34be202``  clean-clone sign-off of the withdrawn candidate
   r15   ``12895f3``  release 1.1, signed off from a fresh clone with
                      ``make signoff`` and ``signoff run --release``
   ====  ===========  ==========================================================

4. Release 1.2
==============

4.1 Contents
------------

Release 1.2 signs off scan capture as a fourth mode on the layout of
release 1.1, fixed for capture hold by a scripted ECO of eleven delay
cells. Its functions, sources and bench are those of release 1.1, whose
bench gained directed phases for the survivors of five review draws of
the mutants (run r17). It is commit ``dccae43`` (tag ``v1.2``) and adds
the items below to those of release 1.1, which it keeps unchanged and
which still build.

* The capture mode (``constraints/capture.sdc``), described in the design
  specification, sections 4 and 15.6, and the integration notes, sections 6
  and 11.
* The capture fix (``capture/capture.mk``, ``capture/capture_*.tcl``) and
  its sign-off configuration (``signoff/bindweed_iqs_capture.toml``), with
  the class report of the paths by clock tree.
* Its own checks and hand-off, the clock targets in capture mode, and the
  records of runs r16 and r17.

What did not change: the RTL, the RTL patch, the constraints of the three
earlier modes, the flow and ECO scripts of releases 1.0 and 1.1, the
outline, pins, placement of every cell of release 1.1, the clock trees,
the abstract and the pin file. The bench that all three releases share
gained the directed phases of run r17, so releases 1.0 and 1.1 are now
signed off with it.

Commits after ``dccae43`` added records and documents only, until release
2.0 gave the flow's clock tree script and settings the options it needs.
Release 1.0 was rebuilt with them to the DEF of run r10 (commit
``4f79d7c``).

4.2 Rebuild
-----------

Release 1.2 is built in ``build/capture/`` from the rebuilt release 1.1
layout.

.. table:: Rebuild of release 1.2

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Capture fix             ``make capture`` (``build/capture/``), after ``make eco``
   Paths by clock tree     ``make capture_classes_before``, ``make capture_classes``
   Sign-off configuration  ``signoff/bindweed_iqs_capture.toml``
   Own checks              ``make capture_checks`` (four modes)
   Hand-off                ``make capture_handoff`` (``build/capture/handoff/``)
   Picture                 ``make capture_picture`` (``doc/layout_capture.png``)
   ======================  =====================================================================

``make capture_handoff`` adds ``capture.sdc`` to the views and shows the
others equal to release 1.1's (integration notes, section 11).

4.3 Layout
----------

.. image:: layout_capture.png
   :width: 640

The release 1.2 capture fix of run r16 marks its eleven delay cells in
red, each beside a PHY receive register of the link tracker in the east of
the block.

4.4 Run records
---------------

The figures of release 1.2 come from run r16. Run r18 is the clean-clone
sign-off of all three releases.

.. table:: Runs of release 1.2

   ====  ===========  ==========================================================
   Run   Commit       Result
   ====  ===========  ==========================================================
   r16   ``52c2af6``  first capture timing and the hold fix on the layout of
                      run r13
   r17   none         review draws of the mutants (seeds 2 to 6) on the shared
                      bench, no layout
   r18   ``dccae43``  release 1.2: three layouts rebuilt byte for byte, each
                      release with **SIGNOFF PASS** and every own check
                      passing, ``signoff run --release`` passed on the
                      release 1.2 configuration, the hand-off views of all
                      three written and checked, CI passed on another fresh
                      clone
   ====  ===========  ==========================================================

5. Release 2.0
==============

5.1 Contents
------------

Release 2.0 gates each port of the eight register files with a clock gate
of its own. In the register-file wrapper the write gate is enabled by the
write enable and the read gate by the read enable, with ``scan_en`` as
test enable, so a macro clock pin is clocked only in the cycles in which
its port is enabled. The macro clock pins drew 37.6 of release 1.2's
59.5 mW at the workload (run r19, section 1). The enables still reach the macro,
which sees the accesses of release 1.2, and the functions, registers and
ports are those of release 1.2.

Release 2.0 is a new netlist taken through the whole flow, not an ECO. It
keeps the outline, pins, pin order, floorplan, macro places and power grid
of release 1.2. The flow swaps the sixteen gates for a master of about
30 ps, because a gate of the wrapper's master takes about 97 ps at SS into
a macro clock pin, against 40 ps for a leaf buffer. Each gate is placed
beside its macro clock pin and hung on the register tree in place of the
macro clock buffer. The capture tester budgets are read beside the flow
constraints, so the flow repairs capture hold itself and needs no ECO for
it.

Release 2.0 adds the items below to those of release 1.2, which it keeps
unchanged and which still build.

* ``gating/rtl.patch``, applied after ``eco/rtl.patch`` to a copy of the
  sources, with the release 1.2 bench.
* The release's layout settings over the block's (``gating/settings.tcl``),
  its design description (``gating/design.json``), its make include
  (``gating/gating.mk``) and the capture budgets of the flow
  (``constraints/flow_capture.sdc``).
* The sign-off configuration ``signoff/bindweed_iqs_gating.toml``: four
  modes (func_hs, func_ls, shift and capture), the release 2.0 sources, the
  release 1.2 bench and the goal of 30 mW or less at the workload.
* The enable duty count and power estimate (``checks/power/``, ``make
  port_duty``) and the gate enable timing (``gating/gate_enables.*``,
  ``make gating_enables``).
* Hand-off SDCs that stand alone, for every release: one SDC a mode and
  corner with the mean-arrival budgets written out, each compared with its
  source SDC (``flow/handoff_sdc.tcl``, ``flow/sdc_resolve.py``,
  ``flow/sdc_compare.py``).
* Its own checks, hand-off and picture, and the records of runs
  r19 and r20.

What did not change: the RTL, the release 1.1 patch, the bench, the
constraints of the four modes, the outline, pins, pin order, floorplan,
macro places and power grid, the abstract and the pin file. The flow's
clock tree script and settings gained options that only release 2.0 sets,
and with them releases 1.0, 1.1 and 1.2 rebuild byte for byte (run
r20).

5.2 Rebuild
-----------

Release 2.0 is built by the flow's own stages in ``build/gating/``, with
``gating/settings.tcl`` over the block's settings, so the release 1.0
layout and its stamps are left as they are.

.. table:: Rebuild of release 2.0

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Sources                 ``make gating_src`` (``build/gating/src``, ``eco/rtl.patch`` then
                           ``gating/rtl.patch`` applied)
   Flow                    ``make gating_<stage>``, for example ``make gating_place``,
                           ``make gating_gds`` (``build/gating/``)
   Equivalence             ``make gating_equiv`` (placed netlist against the patched RTL)
   Sign-off configuration  ``signoff/bindweed_iqs_gating.toml``
   Own checks              ``make gating_checks`` (four modes)
   Gate enables            ``make gating_enables`` (four modes, SS and FF)
   Gate check mutants      ``make gating_gate_mutants`` (``build/gating/gate_mutants/``)
   Hand-off                ``make gating_handoff`` (``build/gating/handoff/``)
   Picture                 ``make gating_layout_picture`` (``doc/layout_gating.png``)
   ======================  =====================================================================

``make gating_handoff`` writes and checks the views of the release 2.0
layout with the SDCs of the four modes at each corner and shows the
abstract and pin file equal to release 1.2's.

5.3 Layout
----------

.. image:: layout_gating.png
   :width: 640

The picture shows the routed block of release 2.0 from run r19,
drawn from the routed DEF.

5.4 Run records
---------------

The figures of release 2.0 come from run r19 on commit
``d280b7c``, the release 2.0 layout and its sign-off. Run
r20 on commit ``55f6e4d`` is the clean-clone sign-off of all four
releases, with the hand-offs checked on commit ``c80da2c``. Both are
listed in the table of runs with their records.

6. Release 2.0.1
================

6.1 Contents
------------

Release 2.0.1 changes the bench and its checks, and nothing of the design:
the RTL, the release patches, the netlists, the constraints and the four
layouts are those of release 2.0, and every layout rebuilds byte for byte
(run r22). The bench is shared by every release, and each change below
runs in the configurations that have its feature.

* The register-file model checks the sixteen port gates in every release
  2.0 run (design specification, section 13), fed by a bench package
  (``tb/iqs_gate_watch.sv``), and the test-mode phase holds ``scan_en``
  high for 16 ``scan_clk`` pulses. Five hand mutants of the gates
  (``gating/mutants``) each stop a run with the check's error (``make
  gating_gate_mutants``).
* A dfe reset with ``dfe_clk`` stopped must flush the FIFOs (bchange with
  ``clockstop``), which kills the seed-2 survivor of the dfe reset
  synchronizer.
* Every mutant survivor of the default draw and of the review draws of
  seeds 2 to 6 has a miter against the release 2.0 RTL (``make
  mutant_proofs``, ``checks/mutants``). Two close as unbounded proofs.
* The CTRL write sweep across the end of a link reset classifies each step
  by its wait states and fails unless a step meets the resent
  configuration.
* ``FRAMES`` is checked across its wrap on the RTL of every release with a
  preset counter, outside the sign-off bench (``make frames_wraps``).
* Every check of the bench that stands for a time follows ``+period_ns``,
  and the pulse bound of the gear switch is half the faster gear period, in
  the bench and in the netlist check. ``make bench_period PERIOD_NS=N``
  runs the release 2.0 bench at another high-gear period.

6.2 Runs by configuration
-------------------------

The table gives what each sign-off configuration runs of the bench. The
twelve runs are those of the design specification, section 13, and the
plusargs stand in each configuration's design description.

.. table:: Bench runs by configuration

   ============================  ===========  ===================================================
   Configuration                 Releases     Runs and checks
   ============================  ===========  ===================================================
   ``bindweed_iqs``              1.0          the twelve runs, registers without ``saturate``
   ``bindweed_iqs_eco``          1.1          the twelve runs, registers with ``saturate``
   ``bindweed_iqs_capture``      1.2          as release 1.1
   ``bindweed_iqs_gating``       2.0, 2.0.1   as release 1.1, with the register-file gate check
                                              (``REGFILE_GATE_CHECK``) in every run
   ``bindweed_iqs_speed``        3.0          as release 2.0.1, at ``+period_ns=0.8333`` with
                                              10 fs precision, each run printing its period
   ============================  ===========  ===================================================

The bchange run has ``busy`` and ``clockstop`` in every configuration.
Outside the sign-off, ``make frames_wraps`` runs the workload with the
``FRAMES`` preset on the RTL of releases 1.0, 1.1 and 1.2 (one RTL) and
2.0, and ``make bench_period`` runs the release 2.0 bench at another
period.

6.3 Run records
---------------

Run r21 records the bench change (``runs/r21_bench.rst``) and the miters
of the survivors (``runs/r21_mutant_miters.rst``). Run r22 on commit
``b335381`` is the clean-clone sign-off of all five releases, with the
release run of the release 2.0 configuration.

7. Release 3.0
==============

7.1 Contents
------------

Release 3.0 runs the link at 1.2 GHz in high gear, with ``lclk_hs`` at
833.3 ps, on the release 2.0 design. The function, every cycle count of
the specifications, the low gear, ``dfe_clk``, ``pclk`` and ``scan_clk``,
the outline, pins, pin order, macro places and power grid are those of
release 2.0, and the abstract and the pin file are equal to release 2.0's.
It is a new netlist and a new layout through the whole flow.

The release 2.0 design was first measured at the new period (run r23):
its routed layout failed 64 setup endpoints at 833.3 ps in five classes,
and its sources met placement with +70.1 ps and signed off at +52.3 ps
when taken through the flow unchanged. The RTL patch works at the cause
of the classes where logic is the limit, with no stage added and every
cycle count kept (design specification, sections 7 to 9):

* the CRC window settings are registered from the block count, and the
  ``FRAMES`` counter steps in two halves with a registered carry flag;
* the start decision's inputs (credit above zero or one, a free entry, an
  empty ring) are flags registered with their counts, one cycle from the
  registered count as before, and the ring room counts from a registered
  front-ahead flag;
* each ring entry keeps its word count ready for the read, and the
  ``REPLAYS`` counters step in two bytes with registered flags;
* the transmitter computes its next beat from registered state, so
  ``phy_tx_ready`` only loads or holds the output register.

The flow fences the PHY transmit registers under their pins for the
global placement and repairs setup to a 40 ps margin after the tree and
after global routing (run r24).

Release 3.0 adds the items below to those of release 2.0.1, which it keeps
unchanged and which still build.

* ``speed/rtl.patch``, applied after ``eco/rtl.patch`` and
  ``gating/rtl.patch`` to a copy of the sources, with the release 2.0.1
  bench, which is locked for this release.
* The release's constraints (``speed/constraints``: ``lclk_hs``, the
  crossing bounds into it and the ``link_rst_n`` bound at 833.3 ps), layout
  settings (``speed/settings.tcl``), design description
  (``speed/design.json``, the bench at 10 fs precision) and make include
  (``speed/speed.mk``).
* The sign-off configuration ``signoff/bindweed_iqs_speed.toml``: the four
  modes of release 2.0 at 833.3 ps, the goals of 0.8334 ns or less for
  the high-gear period and of 30 mW or less at the workload. The modes of
  the 1.0 GHz releases moved from the block's sign-off file into
  ``signoff/bindweed_iqs_modes.toml``.
* The measurement at 833.3 ps (``make speed_measure``,
  ``speed/measure_paths.tcl``, ``speed/measure_classes.py``), the port
  register fence of the flow (``port_register_ports``), the gear-switch
  check's exact pulses and simulated period (``checks/gear_switch``), the
  ``FRAMES`` wrap on the split counter, and the records of runs r23 to r25.

7.2 Rebuild
-----------

.. table:: Rebuild of release 3.0

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Sources                 ``make speed_src`` (``build/speed/src``, three patches applied)
   Flow                    ``make speed_<stage>``, for example ``make speed_place``,
                           ``make speed`` (``build/speed/``)
   Equivalence             ``make speed_equiv`` (placed netlist against the patched RTL)
   Sign-off configuration  ``signoff/bindweed_iqs_speed.toml``
   Own checks              ``make speed_checks`` (four modes, with the gear switch at
                           833.3 ps and its cases)
   Gate enables            ``make speed_enables`` (four modes, SS and FF)
   Bench                   ``make speed_bench`` (833.3 ps) and ``make speed_bench
                           SPEED_BENCH_NS=1.0``
   Measurement             ``make speed_measure`` (``build/speed_measure/``)
   Hand-off                ``make speed_handoff`` (``build/speed/handoff/``)
   Picture                 ``make speed_layout_picture`` (``doc/layout_speed.png``)
   ======================  =====================================================================

7.3 Layout
----------

.. image:: layout_speed.png
   :width: 640

The picture shows the routed block of release 3.0 from run r24, drawn
from the routed DEF.

7.4 Sign-off and run records
----------------------------

Run r23 is the measurement at 833.3 ps, and run r24 the three layouts at
that period and the sign-off of the last. The release 3.0 configuration
passes every check but mutants: the locked bench catches 25 of 30 mutants
of the release 3.0 sources, below the 85% bar, and one of the five
survivors, the ``FRAMES`` high half that never steps, needs more frames
than any sign-off run closes. The ``FRAMES`` wrap check outside the
sign-off rejects that change. The item stands in ``signoff/pending``, so
the configuration ends SIGNOFF OPEN, ``signoff run --release`` cannot pass
and release 3.0 is not signed off until a bench release after 3.0. Run
r25 is the clean-clone run of ``make signoff`` over all five layouts, on
commit ``e1e0d01``: every layout rebuilt byte for byte, releases 1.0 to 2.0
signed off, and release 3.0 SIGNOFF OPEN with every other step passed.
The bench of release 3.0.1 closes that item, and release 3.0 is signed
off with it (section 8).

8. Release 3.0.1
================

8.1 Contents
------------

Release 3.0.1 is a bench release. It changes the bench and its checks,
and nothing of the design: the RTL, the release patches, the netlists,
the constraints and the five layouts are those of releases 1.0 to 3.0,
and every layout rebuilds byte for byte (run r28). With it, release 3.0
is signed off.

* The saturation phase of the registers run closes 65,538 data frames of
  B = 1 from all four carriers while its ``DROP`` bulk runs, and reads
  ``FRAMES`` at rest from 0xFFFD to 0x10002 one frame at a time and at the
  end, each against the modem's count (design specification, section 13).
  The run grows from 1.18 to 1.44 ms and is listed last. This catches
  survivor 8 of release 3.0's default draw, the ``FRAMES`` high half that
  never steps (run r27).
* The gearswitch run bounds the pulses by exactly half the faster gear
  period and prints the pulses and the period to 10 fs.
* The survivors of release 3.0's default draw have miters on the release
  3.0 sources (``make speed_mutant_proofs``). Survivor 1 is proved at the
  ring and transmitter outputs (run r26).
* The review draws of seeds 2 to 6 ran on the release 3.0 sources with
  the new bench (run r27, section 5).
* ``make signoff`` runs releases 2.0 and 3.0 with the release bars and
  repeats the recorded release 3.0 miters. CI no longer accepts SIGNOFF
  OPEN.

The release 1.0 configuration runs the new bench without ``saturate``, so
its registers run is unchanged. Every other configuration takes the new
saturation phase.

8.2 Sign-off and run records
----------------------------

Run r26 records the miters and run r27 the measurement, the bench change,
the release 3.0 sign-off with the new bench (26 of 30 and 19 of 20
mutants, SIGNOFF PASS) and the review draws. Run r28 is the clean-clone
run of ``make signoff`` over all five layouts with the new bench.

9. Releases 4.0 and 4.1
=======================

9.1 Contents
------------

Release 4.0 is the release 3.0 design for a chip whose floorplan gives the
block at most 16,000 um2. The function, the RTL with every patch, the
synthesized netlist, the constraints of the four modes, ``lclk_hs`` at
833.3 ps and every cycle count are those of release 3.0, and the bench is
that of release 3.0.1. The pin order and edges, the eight register files
and the arrangement of the floorplan stay. It is a new layout from the
floorplan on, with a new outline, abstract and pin file (design
specification, sections 15.7 and 15.8):

* core 154.224 x 96.39 um and die 158.544 x 100.71 um (15,967.0 um2,
  about 14% less than release 3.0), starting at 63.6% utilization, with
  its own floorplan-check window (60% to 80% placed) and a placement
  density of 0.78;
* the register-file grid keeps the core M5 and M7 straps out of the pin
  channels, where the measurement found every global-route overflow (run
  r29), and the core M6 straps stay whole over the macros;
* 56 spare-cell clusters of nine cells (504 cells, 112 flops), denser in
  the register and link areas, fixed before global placement, with every
  input on the cluster's tie cell and each flop on an ungated leaf of its
  area's domain.

Release 4.0 adds the items below to those of release 3.0.1, which it
keeps unchanged and which still build byte for byte.

* ``compact/``: the measurement settings (``measure.tcl``), the layout
  settings (``settings.tcl``) and the make include (``compact.mk``).
  Synthesis is a copy of release 3.0's, so the netlist is the one signed
  off there.
* ``flow/spares.tcl`` (the spare grid, sourced by the tap stage where a
  release lists spare areas), the spare prefix in the scan swap and
  stitch, the channel keep-out of the register-file grid
  (``macro_grid_channel``), the floorplan check's spare rule and
  per-release window, ``flow/spare_list.tcl`` and the case
  ``tests/cases/spares_bad``. Each is inert for releases 1.0 to 3.0.
* The sign-off configuration ``signoff/bindweed_iqs_compact.toml``: the
  four modes of release 3.0 with its constraints, the goals of release 3.0
  (high-gear period 0.8334 ns or less, 30 mW or less) and two more, a die
  of 16,000 um2 or less and a static drop of 0.9% or less a rail, the
  block's share of the chip's limit (integration notes, section 14).
* The records of runs r29 to r31.

9.2 Rebuild
-----------

.. table:: Rebuild of release 4.0

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Netlist                 ``make compact_netlist`` (release 3.0's synthesis, copied)
   Flow                    ``make compact_<stage>``, for example ``make compact_place``,
                           ``make compact`` (``build/compact/``)
   Equivalence             ``make compact_equiv`` (placed) and ``make compact_equiv_final``
                           (routed, spare cells in)
   Sign-off configuration  ``signoff/bindweed_iqs_compact.toml``
   Own checks              ``make compact_checks`` (four modes, the floorplan check with the
                           spare rule, the gear switch at 833.3 ps and the cases)
   Gate enables            ``make compact_enables`` (four modes, SS and FF)
   Measurement             ``make compact_measure``, ``compact_measure_finish`` and
                           ``compact_measure_paths`` (``build/compact_measure/``)
   Comparison              ``make compact_nospares`` (release 4.0.1, no spare cells,
                           ``build/compact_nospares/``)
   Hand-off                ``make compact_handoff`` (``build/compact/handoff/``, with
                           ``bindweed_iqs.spares``)
   Picture                 ``make compact_layout_picture`` (``doc/layout_compact.png``)
   ======================  =====================================================================

9.3 Layout
----------

.. image:: layout_compact.png
   :width: 640

The picture shows the routed block of release 4.0 from run r30, drawn
from the routed DEF.

9.4 Sign-off and run records
----------------------------

Run r29 is the measurement of the release 3.0 netlist in the new outline,
and run r30 the layout attempts and the sign-off of the last (SIGNOFF
PASS, 28 passed). Run r31 is the clean-clone run of ``make signoff`` over
all six layouts on commit ``66ba1e6``: every layout rebuilt byte for byte
and every release signed off, releases 2.0, 3.0 and 4.0 with the release
bars.

9.5 Release 4.0.1
-----------------

Release 4.0.1 is a hand-off release on the release 4.0 design, layout and
sign-off, which do not change; the six layouts rebuild byte for byte. It
answers three items of section 13.6 (run r32):

* The spare list (``bindweed_iqs.spares``) gives each flop's clock and
  rise arrival in both gears, ``func_hs`` and ``func_ls``, late at SS and
  early at FF, from one timer session a mode and corner joined by
  ``flow/spare_list_merge.py``. The merge stops on sessions that disagree
  or lose an arrival; its case is ``tests/cases/spare_list_bad`` (``make
  compact_spare_list_case``, part of ``compact_checks``).
* The spare areas are written once, in ``compact/settings.tcl``, and
  ``flow/spare_areas.py`` gives them to the floorplan check's spare rule.
* ``make compact_nospares`` lays out the release 4.0 settings without
  spare cells, for comparison. Its static drop (0.45% on both rails)
  shows that the grid change moved the VSS drop by 0.02 points and that
  its rise to 0.58% came with the spare cells and their placement.

Run r33 is the clean-clone run of ``make signoff`` over all six layouts on
commit ``2ed2a87``: every layout rebuilt byte for byte, every release
signed off, releases 2.0, 3.0 and 4.0 with the release bars, and the
two-gear spare list written with the hand-off.

9.6 Release 4.1
---------------

Release 4.1 mends three design faults of release 4.0.1 that tests at its
ports showed, and corrects one figure table (design review, section 7).
It is a new netlist and layout of the delivered design in the release 4.0
outline, grid and spare cells, and it keeps the pins, the abstract's
outline and pin file, the constraints of the four modes and ``lclk_hs``
at 833.3 ps.

* The packer alone sets the B of each packet, and the framer frames each
  packet with the B that its packer applied, carried over by a two-flop
  synchronizer and taken while the carrier has no packet waiting (design
  specification, section 6.4). A ``BLOCKS`` write while the carrier is
  enabled, a gear switch and each reset alone or together no longer
  misframe a carrier's packets.
* ``presetn`` selects the high gear at the gear mux and lets a switch
  under way finish; the handover is cleared only after 24 ``lclk_hs``
  cycles of reset, to define the mux at power-up (design specification,
  section 2). ``presetn`` must now be low for at least 36 ``lclk_hs``
  cycles at power-up (integration notes, section 4).
* A timeout is due when the frame at front has been out for ``TIMEOUT``
  cycles, so a replay after a lost frame and NAK fits the workload's
  headroom, and ``TIMEOUT`` resets to 3,360 cycles (design specification,
  sections 9.4 and 12). It must lie between 3,255 and 3,478 cycles for a
  2.7 us round trip at 833.3 ps.
* The clock-target check takes the PHY window period from the mode's
  constraints (run r34).

Release 4.1 adds the items below. Releases 1.0 to 4.0.1 keep their
sources and still build byte for byte.

* ``respin/``: the RTL patch (``rtl.patch``) and the bench patch
  (``bench.patch``) over the release 3.0 sources, the design description
  (``design.json``), the layout settings (``settings.tcl``, the release 4.0
  settings with ``macro_clock_deepest``) and the make include
  (``respin.mk``).
* Three bench tests, each a phase of an existing run:
  ``test=gearswitch +gearcut`` (``presetn`` swept across a switch to the
  low gear), ``test=replay +seed=2 +lostframe`` (a frame and its NAK lost
  at the rated workload with a 2.7 us round trip) and ``test=bchange
  +bkeep`` (the five B cases). ``make respin_bench_delivered`` builds the
  release 4.1 bench with the release 4.0.1 RTL and needs each of the three
  runs to fail with its fault's message.
* ``macro_clock_deepest`` in the clock-tree stage, 0 for the earlier
  releases: the register-file gates are fed beside leaves at the tree's
  full depth.
* The sign-off configuration ``signoff/bindweed_iqs_respin.toml``: that of
  release 4.0 with the release 4.1 files and the crossing of the packer's
  B.
* The records of runs r34 and r35.

9.7 Rebuild of release 4.1
--------------------------

.. table:: Rebuild of release 4.1

   ======================  =====================================================================
   Item                    Target or file
   ======================  =====================================================================
   Sources                 ``make respin_src`` (``build/respin/src/``)
   Flow                    ``make respin_<stage>``, for example ``make respin_place``,
                           ``make respin`` (``build/respin/``)
   Bench                   ``make respin_bench``, and ``make respin_bench_delivered`` for the
                           new tests on the release 4.0.1 RTL
   Equivalence             ``make respin_equiv`` (placed) and ``make respin_equiv_final``
                           (routed, spare cells in)
   Sign-off configuration  ``signoff/bindweed_iqs_respin.toml``
   Own checks              ``make respin_checks`` and ``make respin_enables``
   Hand-off                ``make respin_handoff`` (``build/respin/handoff/``, with
                           ``bindweed_iqs.spares``)
   Picture                 ``make respin_layout_picture`` (``doc/layout_respin.png``)
   ======================  =====================================================================

9.8 Layout of release 4.1
-------------------------

.. image:: layout_respin.png
   :width: 640

The picture shows the routed block of release 4.1 from run r35, drawn
from the routed DEF.

9.9 Sign-off and run records of release 4.1
-------------------------------------------

Run r35 holds the two layouts of release 4.1 and the sign-off of the
second. Layout A met every sign-off check
but failed the dfe_clk skew of the own clock-target check (172.6 ps), and
layout B, with ``macro_clock_deepest``, passes both: SIGNOFF PASS (28
passed, ``--record``) on commit ``1ce9b03``, and SIGNOFF PASS with the
release bars (29 passed) on commit ``467ffe8``, whose bench catches the
timer mutant that the first run left. Run r36 repeated the release
sign-off, the own checks and the hand-off from a fresh clone of
``189eff4``. Tag ``v4.1`` marks the release.

10. Targets and results
=======================

The table gives every target of the block against the results of each
release, each where it differs from the release before. Each release
column names the run that made its figures, and a figure from another run
names that run. The Runs column names the runs that last gave or repeated
the figures of releases 1.0 to 1.2.

.. table:: Targets against measured results

   ==============================  ==================  =====================  =====================  ========================  =============  ==========================================
   Target                          Limit               Release 1.0 (r10)      Release 1.1 (r13)      Release 1.2 (r16)         Runs           Release 2.0 (r19)
   ==============================  ==================  =====================  =====================  ========================  =============  ==========================================
   Sign-off, every mode            SIGNOFF PASS        SIGNOFF PASS, release  SIGNOFF PASS, release  SIGNOFF PASS, four modes  r12, r15, r18  SIGNOFF PASS, release (r20)        
   Die area, frozen outline        18,662 um2 or less  18,661.4 um2           the same               the same                  r16            the same
   Setup slack at SS               0 or more           +62.2 ps               +56.9 ps               +56.9 ps                  r16            +57.1 ps
   Hold slack at FF                0 or more           +17.7 ps               +15.8 ps               +15.8 ps                  r16            +19.9 ps
   Capture hold slack at FF        0 or more           not timed              not timed (-4.0 ps)    +5.2 ps                   r16            +18.9 ps
   PHY ports against phy_clk       0 or more           +175.8 / +42.7 ps      +175.9 / +42.7 ps      +175.9 / +45.0 ps         r16            +132.1 / +52.2 ps
   Power at the workload           30 mW or less       59.5 mW (59.46)        59.5 mW (59.46)        59.5 mW (59.47)           r13, r16       22.80 mW
   Cells                           about 50,000        50,134 (TAPS 5)        50,279                 50,279                    r16            50,277
   Starting utilization            54%                 54% (61.1% routed)     61.2% routed           61.2% routed              r16            61.5% routed routed
   SLVT share                      35% or less         1.6%                   1.65%                  1.65%                     r16            1.99%
   Clock skew per domain and mode  80 ps or less       39.6 ps (worst, SS)    39.7 ps                39.7 ps                   r16            24.7 ps
   lclk insertion, high gear       380 ps or less      223.8 ps               223.8 ps               223.8 ps                  r16            234.7 ps
   lclk insertion, low gear        380 ps or less      221.2 ps               221.3 ps               221.3 ps                  r16            233.1 ps
   dfe_clk insertion               350 ps or less      282.6 ps               282.9 ps               282.9 ps                  r16            300.0 ps
   Gray pointer bus skew           400 ps or less      98.1 ps (worst)        98.1 ps                98.1 ps                   r16            122.4 ps
   Static IR drop per rail         3% or less          0.77% VDD, 0.88% VSS   the same               the same                  r16            0.34% VDD, 0.24% VSS
   Link beats per 1000 cycles      995 or more         1000                   1000                   1000                      r18            1000 (r20)
   NAK to first replayed beat      9 cycles or less    7                      7                      7                         r18            7 (r20)
   Gear switch, narrowest pulse    500 ps or more      500 ps (no delays)     500 ps                 500 ps                    r16            500 ps (no delays)
   Gear switch, lost beats         0                   0                      0                      0                         r16            0
   Gate enables, setup at SS       0 or more           \-                     \-                     \-                        \-             +427.5 ps
   Gate enables, hold at FF        0 or more           \-                     \-                     \-                        \-             +97.6 ps
   ECO 1.1: cells added            480 or fewer        \-                     450                    \-                        r13            \-
   ECO 1.1: cells removed          320 or fewer        \-                     289                    \-                        r13            \-
   ECO 1.1: released cells moved   0                   \-                     0                      \-                        r13            \-
   ECO 1.1: nets rerouted          2,000 or fewer      \-                     1,127                  \-                        r13            \-
   ECO 1.2: cells added            11 or fewer         \-                     \-                     11                        r16            \-
   ECO 1.2: released cells moved   0                   \-                     \-                     0                         r16            \-
   ECO 1.2: nets rerouted          22 or fewer         \-                     \-                     22                        r16            \-
   ==============================  ==================  =====================  =====================  ========================  =============  ==========================================

The PHY row gives the worst setup and hold slack of the PHY outputs and
inputs with their budgets counted from ``phy_clk`` at its pin, at SS and
FF. The gear-switch rows come from the routed netlist (the gear-switch
record of run r10, the own checks of the release 1.1 ECO in run r13, and
the own checks of releases 1.2 and 2.0). The Gray skew is judged in both
directions, in both gears, at SS and FF (the Gray skew record of run
r10).

Power is found at TT with the activity of the bench's workload run
(integration notes, section 7). The 30 mW limit is a goal of the release
2.0 configuration only, and releases 1.0 to 1.2 had no power limit. The
gate-enable rows give the worst setup slack at SS and hold slack at FF of
the enable pins of the sixteen register-file port gates in the four modes.
Releases 1.0 to 1.2 have no such gates.

The four bounds of the release 1.1 ECO are goals of its sign-off
configuration, set from the count expected from the RTL (run r13, section
1), and release 1.2's three bounds are goals of its configuration, set
from the first capture timing (run r16, section 3). Releases 1.0 and 1.1
do not time capture, and the capture hold of their layout comes from run
r16's first timing of the release 1.1 layout.

Release 3.0 runs the high gear at 1.2 GHz, so its figures stand in a
table of their own beside release 2.0's, with the targets that the speed
grade sets. Release 3.0.1 signs off the release 3.0 layout with a new
bench, so its column repeats the layout figures of run r24 (run r28). Its gear-switch target is half the faster gear period,
416.65 ps, beside the 500 ps of the 1.0 GHz releases.

.. table:: Release 3.0 against its targets (runs r24, r27 and r28)

   ==============================  ==========================  ====================  ======================  ========================
   Target                          Limit                       Release 2.0 (r19)     Release 3.0 (r24)       Release 3.0.1 (r27, r28)
   ==============================  ==========================  ====================  ======================  ========================
   Sign-off, every mode            SIGNOFF PASS                SIGNOFF PASS (r20)    SIGNOFF OPEN (mutants)  SIGNOFF PASS, release
   High-gear period                0.8334 ns or less for 3.0   1.0 ns                0.8333 ns               0.8333 ns
   Setup slack at SS               0 or more                   +57.1 ps              +48.8 ps                +48.8 ps
   Hold slack at FF, four modes    0 or more                   +18.9 ps              +20.7 ps                +20.7 ps
   PHY ports against phy_clk       0 or more                   +132.1 / +52.2 ps     +47.3 / +39.9 ps        the same
   Power at the workload           30 mW or less               22.80 mW              23.46 mW                23.46 mW
   Static IR drop per rail         3% or less                  0.34%, 0.24%          0.40%, 0.35%            the same
   Cells                           about 50,000                50,277                50,465                  50,465
   Routed utilization              \-                          61.5%                 61.7%                   61.7%
   SLVT share                      35% or less                 1.99%                 1.98%                   1.98%
   Clock skew per domain and mode  80 ps or less               24.7 ps               29.4 ps                 29.4 ps
   lclk insertion, high / low      380 ps or less              234.7 / 233.1 ps      234.9 / 233.8 ps        the same
   dfe_clk insertion               350 ps or less              300.0 ps              301.6 ps                301.6 ps
   Gray pointer bus skew           400 ps or less              122.4 ps              107.7 ps                107.7 ps
   Link clock low phase at SS      reported                    486.7 ps of 500       402.2 ps of 416.65      the same
   Link beats per 1000 cycles      995 or more                 1000                  1000                    1000
   NAK to first replayed beat      9 cycles or less            7                     7                       7
   Gear switch, narrowest pulse    half the faster period      500 ps                416.650 ps              416.65 ps, bench too
   Gate enables, setup / hold      0 or more                   +427.5 / +97.6 ps     +267.9 / +49.7 ps       the same
   Mutants caught, all / control   85% each                    26/30, 19/20          25/30, 19/20            26/30, 19/20
   ==============================  ==========================  ====================  ======================  ========================

Release 4.0 puts the release 3.0 netlist in a smaller outline with spare
cells, so its figures stand in a table of their own beside release
3.0.1's, with the goals that the compact configuration adds (a die of
16,000 um2 or less and a static drop within the block's share of 0.9% a
rail).

.. table:: Release 4.0 against its targets (run r30)

   ==============================  ==========================  ========================  ==========================
   Target                          Limit                       Release 3.0.1 (r28)       Release 4.0 (r30)
   ==============================  ==========================  ========================  ==========================
   Sign-off, every mode            SIGNOFF PASS                SIGNOFF PASS, release     SIGNOFF PASS
   Die area                        16,000 um2 or less for 4.0  18,661.4 um2              15,967.0 um2
   Starting, routed utilization    \-                          54.1%, 61.7%              63.6%, 72.8%
   High-gear period                0.8334 ns or less           0.8333 ns                 0.8333 ns
   Setup slack at SS               0 or more                   +48.8 ps                  +59.8 ps
   Hold slack at FF, four modes    0 or more                   +20.7 ps                  +19.3 ps
   PHY ports against phy_clk       0 or more                   +47.3 / +39.9 ps          +58.9 / +35.9 ps
   Power at the workload           30 mW or less               23.46 mW                  23.57 mW
   Static IR drop per rail         0.9% or less for 4.0, 3%    0.40%, 0.35%              0.43%, 0.58%
   Spare cells                     about 1% of the cells       \-                        504 (56 clusters), 1.0%
   SLVT share                      35% or less                 1.98%                     2.19%
   Clock skew per domain and mode  80 ps or less               29.4 ps                   31.0 ps
   lclk insertion, high / low      380 ps or less              234.9 / 233.8 ps          238.7 / 240.3 ps
   dfe_clk insertion               350 ps or less              301.6 ps                  298.8 ps
   Gray pointer bus skew           400 ps or less              107.7 ps                  104.5 ps
   Link clock low phase at SS      reported                    402.2 ps of 416.65        403.2 ps of 416.65
   Link beats per 1000 cycles      995 or more                 1000                      1000
   NAK to first replayed beat      9 cycles or less            7                         7
   Gear switch, narrowest pulse    half the faster period      416.65 ps, bench too      416.650 ps, 0 lost beats
   Gate enables, setup / hold      0 or more                   +267.9 / +49.7 ps         +288.3 / +98.9 ps
   Mutants caught, all / control   85% / 70%                   26/30, 19/20              26/30, 19/20
   ==============================  ==========================  ========================  ==========================

The PHY row of release 4.0 gives the worst setup and hold slack of the PHY
port groups in the own check's report (``rx`` setup at SS, ``output`` hold
at FF).

Release 4.1 is a new netlist of the mended design in the release 4.0
outline, so its figures stand beside release 4.0's, with the same goals.

.. table:: Release 4.1 against its targets (run r35)

   ==============================  ==========================  ==========================  ==========================
   Target                          Limit                       Release 4.0 (r30)           Release 4.1 (r35)
   ==============================  ==========================  ==========================  ==========================
   Sign-off, every mode            SIGNOFF PASS                SIGNOFF PASS                SIGNOFF PASS, release
   Die area                        16,000 um2 or less          15,967.0 um2                15,967.0 um2
   Starting, routed utilization    \-                          63.6%, 72.8%                65.5%, 75.4%
   Cells                           about 50,000                50,465 and 504 spare        52,376 and 504 spare
   High-gear period                0.8334 ns or less           0.8333 ns                   0.8333 ns
   Setup slack at SS               0 or more                   +59.8 ps                    +54.7 ps
   Hold slack at FF, four modes    0 or more                   +19.3 ps                    +20.4 ps
   PHY ports against phy_clk       0 or more                   +58.9 / +35.9 ps            +53.2 / +54.3 ps
   Power at the workload           30 mW or less               23.57 mW                    24.75 mW
   Static IR drop per rail         0.9% or less, 3%            0.43%, 0.58%                0.44%, 0.50%
   Spare cells                     about 1% of the cells       504 (56 clusters)           504 (56 clusters)
   SLVT share                      35% or less                 2.19%                       2.22%
   Clock skew per domain and mode  80 ps or less               31.0 ps                     36.3 ps (shift)
   lclk insertion, high / low      380 ps or less              238.7 / 240.3 ps            248.3 / 247.5 ps
   dfe_clk insertion               350 ps or less              298.8 ps                    299.9 ps
   Gray pointer bus skew           400 ps or less              104.5 ps                    102.2 ps
   Link clock low phase at SS      reported                    403.2 ps of 416.65          403.8 ps of 416.65
   Link beats per 1000 cycles      995 or more                 1000                        1000
   NAK to first replayed beat      9 cycles or less            7                           7
   Gear switch, narrowest pulse    half the faster period      416.650 ps, 0 lost beats    416.650 ps, 0 lost beats
   phy_clk low at presetn          below 10 ns                 10,416 ps (bench, r35)      6,541 ps (bench)
   Drops after a lost frame, NAK   0 at the rated workload     19 (bench, r35)             0
   Gate enables, setup / hold      0 or more                   +288.3 / +98.9 ps           +200.0 / +88.2 ps
   Mutants caught, all / control   85% / 70%                   26/30, 19/20                26/30, 20/20
   Coverage, lines / branches      90% each                    99.80 / 99.76%              99.80 / 99.76%
   ==============================  ==========================  ==========================  ==========================

The PHY row of release 4.1 gives the ``ready`` setup slack at SS and the
``output`` hold slack at FF of the own check's report; the two rows below
the gear switch come from the bench runs ``gearswitch +gearcut`` and
``replay +seed=2 +lostframe``, on the release 4.0.1 RTL for release 4.0
(``make respin_bench_delivered``).

11. Hand-off views
==================

Each release's hand-off target writes the views below to its build
folder and checks each against the routed layout. The views are described
in the integration notes, section 8.

.. table:: Hand-off views

   ================  ===========================================  ==============================================
   View              File                                         Purpose
   ================  ===========================================  ==============================================
   Layout            ``bindweed_iqs.gds``                         merged layout, in which the register files are
                                                                  empty
   Abstract          ``bindweed_iqs.lef``                         outline, pins on the edges, supply pins on M9
   Netlist           ``bindweed_iqs.v``                           routed netlist without taps and fillers
   Parasitics        ``bindweed_iqs.spef``                        extracted wiring, one RC set for every corner
   Constraints       ``<mode>_<corner>.sdc`` for every mode at    the modes as signed off, standing alone,
                     SS, TT and FF                                capture from release 1.2 on
   Timing models     ``bindweed_iqs_<mode>_<corner>.lib``         func_hs and func_ls at SS, TT and FF, within
                                                                  2 ps or 1% of the routed timing
   Pin file          ``bindweed_iqs.pins``                        edge, layer and position of every port
   Spare cells       ``bindweed_iqs.spares``                      release 4.0: each spare's master and place,
                                                                  each flop's leaf net, clock and arrival at SS
                                                                  and FF; in both gears from release 4.0.1
   Routed database   ``bindweed_iqs.odb``, ``bindweed_iqs.def``   the routed block for changes and other tools
   Run records       ``runs/``                                    how the layout was reached and signed off
   Check report      ``work/handoff_check.rpt``                   results of the view checks, arc by arc
   ================  ===========================================  ==============================================

``make handoff_case`` shows the view check rejecting planted faults.

12. Closed
==========

Release 1.0 closed the specification and the protocol models, the RTL
(frozen at ``80befad``), the testbench with 99.8% line and 99.7% branch
coverage and 26 of 30 mutants caught, the constraints of the three modes
with the PHY budgets counted from ``phy_clk``, the flow to GDS, the
sign-off of the routed block, the hand-off views and the integration
notes.

Release 1.1 closed the rule in the interface specification, the RTL
patch, the testbench and model patch with a directed saturation phase, the
ECO on the released layout with its own sign-off configuration, its own
checks and hand-off, and the records.

Release 1.2 closed the capture mode and its constraints, the crossings
counted by class against the RTL, the first capture timing and the hold
fix as an ECO on the release 1.1 layout, with its own sign-off
configuration, own checks in all four modes, hand-off with ``capture.sdc``
and records. The bench shared by all releases gained directed phases for
the survivors of five review draws of the mutants, so that every draw of
seeds 2 to 6 catches 85% or more of both sets (run r17).

Release 2.0 closes the clock gate on each register-file port as an RTL
patch over release 1.1's, its layout through the whole flow on the release
1.2 floorplan with capture repaired by the flow, its sign-off
configuration with the power goal (SIGNOFF PASS and the release bars, run r20),
its own checks in four modes, its hand-off with the abstract and pin file
equal to release 1.2's, and its records.

Release 2.0.1 closes the bench's open tests: a check of the sixteen
register-file gates in every release 2.0 run with five hand mutants
caught, a test or miter for every mutant survivor of six draws (one
killed, two proved), the ``FRAMES`` wrap on every release's RTL, the CTRL
sweep's window and a bench that follows the high-gear period (run r21),
with the four layouts rebuilt byte for byte and signed off (run r22).

Release 3.0 closes the measurement of release 2.0 at 833.3 ps with its
classes of paths (run r23), the RTL patch at their causes, the layout at
1.2 GHz with every timing, layout, power and bench check of its sign-off
passed in four modes, its own checks with the gear switch held exactly to
416.65 ps, the equivalence proof, the gate enables and the duty-cycle and
PHY port report (run r24). Its sign-off stayed open with the bench of
release 2.0.1.

Release 3.0.1 closes the sign-off of release 3.0: a bench run that closes
65,538 frames and reads ``FRAMES`` across the wrap of its low half, the
exact gear-switch pulse bound with pulses printed to 10 fs, the miters of
the release 3.0 survivors with survivor 1 proved, the review draws on the
release 3.0 sources (runs r26 and r27), and every release rebuilt and
signed off from a clean clone, releases 2.0 and 3.0 with the release bars
(run r28).

Release 4.0 closes the measurement of the release 3.0 netlist in the
16,000 um2 outline with its overflow sorted by place and cause (run r29),
the register-file grid kept out of the pin channels, the 56 spare-cell
clusters with their floorplan-check rule and its case, the layout with
SIGNOFF PASS and every goal met (die 15,967.0 um2, static drop 0.58% at
most), its own checks, both equivalence proofs with the spares in, the
spare list and the hand-off (run r30), and the clean-clone run of all six
layouts (run r31).

Release 4.0.1 closes the spare list in both gears with its merge check and
case, the spare areas written once, and the drop of the layout without
spares, which separates the grid change from the spare cells (run r32),
and the clean-clone run of all six layouts (run r33).

Release 4.1 closes the three design faults of release 4.0.1 and the PHY
pin table of release 3.0 (design review, section 7): one owner for B,
a gear-mux reset that lets a switch finish, the timeout measured from the
front frame's start with its derivation, a bench test for each that fails
on the release 4.0.1 RTL, the clock-target check at the mode's period
(run r34), and a new layout with SIGNOFF PASS, every goal, its own checks,
both equivalence proofs and the hand-off (run r35).

13. Open items and known weaknesses
===================================

13.1 Every release
------------------

The items below hold for every release unless one is named.

* The routed link clock loses duty cycle through the tree. In high gear
  its narrowest pulse at the leaves is 486.8 ps at SS and 494.9 ps at FF,
  and ``phy_clk`` runs 512.9/487.1 ps at SS, below the 500 ps that the gear
  mux itself keeps. The OR gate and test mux of the link clock, whose cells
  the RTL fixes, cause most of what is left (run r08). The requirement
  judges the switch without delays, where it is met. The release 1.1 ECO
  leaves these figures unchanged (run r13).
* Skew is judged over register and macro clock pins. Counting the clock
  gates' own clock pins as well, the dfe_clk spread is 159.5 ps at SS
  (159.7 ps after the release 1.1 ECO).
* The register files have typical timing views only, and are black boxes
  for DRC and LVS, so every figure that involves them is an estimate. Their
  power beyond Liberty (1.5 mW each) is an estimate too, and the static
  drop rests on it.
* The sign-off's DRC checks 40 windows of 198 a run. Six draws passed on
  the release 1.0 layout (run r10) and nine on the release 1.1 ECO's, which
  reached 149 windows and 407 of the 450 added cells (run r13). A window
  that no draw reached has not been checked. Whether a window holding a
  release 1.2 delay cell was among those checked was not looked at (run
  r16).
* The resamplers are not held to the planned north-west band. Carrier bands
  in global placement were tried and routed worse (run r07), so the placer
  decides.
* The restart epoch flop has no reset by design, so restart frames carry
  an unknown epoch bit in four-state simulation.
* Of the eighteen survivors of the default draw and the review draws of
  seeds 2 to 6 on the release 2.0 sources, one is killed by a test and
  two are proved in a miter. Fifteen stay open, each with a difference
  found in a part of the block or only a bounded depth, and the reasons
  that the ports may not show them are an analysis, not a proof (design
  specification, section 13, run r21). Every draw meets 85% on both sets,
  but a draw is a sample. The release 1.1 ECO's default draw placed no
  mutant on the new saturation compares. Hand mutants of the changed
  lines, per carrier too, all fail the saturation phase, and the seed-3
  draw that hit carrier 1's compare passes.
* Capture needs the gear clocks stopped, because the gear select is a scan
  flop and the gear-mux flops are not scanned (integration notes, section
  6). The synchronizer stages and register files are not scanned, so a
  pattern generator must model them. In release 1.2 the capture hold margin
  at FF is 5.2 ps, set by a 5 ps target on eleven PHY receive registers
  (run r16).
* The timing models carry no derates and one clock-to-output arc a port
  (integration notes, section 8).
* The floorplan check counts fillers and route points when given a routed
  DEF, so it judges placed views only (the release 1.1 ECO's is written
  for it).
* The release 1.1 ECO's placement record keeps the copied cones near their
  counters, but the NAK counter's copies of event logic lie up to 60 um
  away, and the router moved 324 nets beyond the 803 whose pins changed
  (run r13).

13.2 Release 2.0
----------------

Release 2.0 has a clock tree and a layout of its own, so the items below
give its own figures where those of section 13.1 came from an earlier
layout.

* The power saving rests on the register files' Liberty clock-pin energy
  and on the 1.5 mW a macro assumed beyond Liberty, both estimates, at the
  activity of the workload run without cell delays. The release 2.0 figure
  of 22.80 mW inherits them (run r19).
* The sixteen port gates stand where the macro clock buffers stood, and
  the skew row judges the macro clock pins behind them. Counting every
  clock gate's own clock pin as well, the widest spread is
  169.5 ps at SS (run r19).
* In high gear the narrowest link clock pulse at the leaves is
  486.7 ps at SS, and ``phy_clk`` runs 511.8/488.2 ps at SS
  (run r19).
* Capture hold is repaired by the flow, and the capture hold margin at FF
  is +18.9 ps (run r19).
* The sign-off's DRC checked 40 of the 198 windows on the
  release 2.0 layout (run r19). A window that no draw reached has
  not been checked.
* The hand-off's timing models are written as before, one session a mode
  and corner, and carry the limits of section 13.1.

13.3 Release 2.0.1
------------------

The items below concern the bench and checks of release 2.0.1.

* The gate check stands in the register-file model, because the sign-off's
  bench may not reach into the design. It finds each port's clock from the
  instance names of the design specification's section 16, and an enable
  that changes in the same time step as a rising reference edge is a race
  that the simulator's ordering decides. Its hand mutants run at RTL only,
  and the swapped enables and the low test enable are patches of the
  wrapper module, so they change all eight wrappers (run r21).
* The ``FRAMES`` wrap is checked on the RTL only and outside the sign-off,
  with the counter preset through its RTL name (run r21).
* The ``clockstop`` phase reads "asserts at once" (design specification,
  section 5) as covering a dfe reset applied while ``dfe_clk`` is stopped,
  which no text forbids and none describes.
* Fifteen mutant survivors stay open (section 13.1). No miter holds the
  link tracker or the front-end data path, the register miter's APB inputs
  follow no protocol, and the mutants are patches written from the
  sign-off's change text, not its mutated netlists. The two proofs cover
  the functional mode only, with the register files' read words free and
  their writes asserted equal (run r21).
* At 1.2 GHz only the bench and the netlist gear-switch check were run,
  without delays, and the layouts are timed at 1.0 GHz only. The replay run
  lets the symbols queued at the high-gear round trip go out before a
  switch to low gear, because the modem model counts its return delay in
  cycles of either gear (run r21).

13.4 Release 3.0
----------------

The items below concern release 3.0.

* Four survivors of 30 and one of 20 of the default draw on the release
  3.0 sources are open, all of them release 2.0's, with their miters'
  differences only within their parts or none in the steps reached.
  Survivor 1 is proved equal at the ring and transmitter outputs on the
  release 3.0 RTL, and survivor 8 is caught by the release 3.0.1 bench
  (design specification, section 13, runs r26 and r27).
* The running link clock loses 14.5 ps of its low phase in the tree: the
  narrowest low phase is 402.2 ps at SS against the 416.65 ps half period,
  and ``phy_clk`` runs 429.4/403.9 ps at SS. The registers' minimum pulse
  width (about 48 to 81 ps) and the sign-off's pulse-width check are met
  with a wide margin (run r24).
* ``phy_tx_ready`` into the output register is the worst path at SS
  (+48.8 ps). Synthesis merges the reset and the idle term into the load
  enable and spreads the data multiplexer over three to four gates, so the
  path keeps four levels after the patch (run r24).
* The bench's ``FIGURE`` lines still give the pulses in whole
  picoseconds (417 ps at 833.3 ps), because the sign-off records them. The
  run prints the exact pulses and period beside them, and its bound is the
  exact half period from release 3.0.1 on.
* The timing models carry no derates, as before; the integration notes,
  section 13.3, give what a chip timer must add.
* The layout's figures vary by 20 ps or more between placements of closely
  related netlists, as the three layouts of run r24 show, so the margin of
  +48.8 ps is one result, not a bound.

13.5 Release 3.0.1
------------------

The items below concern the bench of release 3.0.1.

* The review draws on the release 3.0 sources meet the sign-off's bars,
  and seed 6 misses the review bar of 85% in control logic with 16 of 20.
  Of their sixteen survivors one is proved and fifteen are open. Two of
  them, the transmitter's ``next_in_flight`` term stuck at 1 or at 0 (seed
  4 91, seed 6 92), differ at the ports in a transmitter miter when a
  rewind follows a held beat by one cycle, and no bench run aims a NAK at
  that cycle yet (design specification, section 13, run r27).
* The ``FRAMES`` run reads the count at rest only, one frame at a time
  around 0x10000. A read that meets a frame's close in the same cycle is
  not aimed at, and the wrap at 2^32 is checked only with a preset counter
  outside the sign-off (``make frames_wraps``).
* The registers run with ``saturate`` is now 1.44 ms long. Its gate-level
  runs take about 235 s on the synthesized and 780 s on the final netlist
  of release 3.0 for each of the four starts, the longest items of the
  sign-off's gate-level check (run r27).
* The miter of survivor 8 starts from a free state, because a reset start
  would need 65,536 frames, so it only shows that the mutant differs. The
  bench run is its test (runs r26 and r27).
* The release 1.0 configuration runs the new bench without ``saturate``,
  so its ``FRAMES`` counter is not taken past 65,536 frames in its
  sign-off. Its counter is a plain 32-bit count, and the wrap check
  outside the sign-off covers its RTL.

13.6 Release 4.0
----------------

The items below concern the compact layout of release 4.0. The items of
releases 3.0 and 3.0.1 (sections 13.4 and 13.5) stand for it too, since
its RTL, netlist and bench are theirs.

* The global route is not free of overflow before detailed routing. Its
  first pass leaves 13 gcell edges over their adjusted capacity and its
  last pass after repair one edge by one track, with free tracks, at the
  top of the pin channel of FIFO pair 2 (release 3.0: 15 and 8 edges).
  Detailed routing ended with no violation. A soft placement blockage
  over the channel mouths was tried and dropped, since it left four edges
  and 22 ps less slack (run r30).
* The VSS drop rose from 0.35% to 0.58%, at a link clock buffer in the
  link area, within the block's share of 0.9%. The core straps are those
  of release 3.0 but for the pin channels, and no strap was spaced out.
  Without the spare cells the same grid drops 0.45% on VSS (run r32), so
  the rise comes with the spare cells and the placement they bring; the
  run does not separate the spares' own current from that placement.
* The spare cells have not been used by a metal-only change. Their use
  rests on the list and the procedure of the design specification,
  section 15.8, and a changed block needs its own sign-off and proof.
* The spare list gave the flops' clock arrivals in the high gear only,
  and the spare areas were written twice; release 4.0.1 closes both (run
  r32). The spare areas stay fixed fractions of the core, chosen from the
  measurement's placement of the register block.
* The high-gear link clock's low phase in the tree is 403.2 ps at SS
  against the 416.65 ps half period, reported as in release 3.0.
* CI takes 25.5 minutes on an idle machine (run r33), above the 20
  minutes aimed at: the six bench checks run one after another (117 to
  188 s each) before the release 4.0 coverage (201 s), mutants (406 s)
  and placement.

13.7 Release 4.1
----------------

Releases 1.0 to 4.0.1 keep the three faults that release 4.1 mends. Each
is a fault of those releases' RTL and stays in their sources, which still
build byte for byte:

* Each domain takes up a new B on its own. After a ``BLOCKS`` write while
  the carrier is enabled followed by a gear switch or by one reset alone,
  and after ``presetn`` together with or before ``link_rst_n`` with B
  other than 8, the framer reads a carrier's packets with another B than
  the packer wrote them with, and every later packet of that carrier is
  misframed under a good CRC.
* ``presetn`` 10 to 13 ns after the pclk edge of a ``CTRL`` = 0x100 write
  clears the gear mux's handover after the high gate has shut, and
  ``phy_clk`` stops for 10.5 ns (10,416 ps in the release 4.1 bench at
  833.3 ps), beyond the 10 ns of the interface specification.
* The timeout comes ``TIMEOUT`` after the last ACK that freed a frame, so
  after a lost frame and NAK at the rated workload and a 2.7 us round
  trip, 19 packets are dropped; ``TIMEOUT`` resets to 4,096 cycles.

The items below concern release 4.1. The items of release 4.0 (section
13.6) stand for it too, except that its global route is free of overflow
after repair (4 edges over by one track in the first pass, run r35).

* The safe ``TIMEOUT`` range for a 2.7 us round trip is narrow, 3,255 to
  3,478 cycles at 833.3 ps and 2,715 to 2,861 at 1.0 ns. Its upper ends
  come from a directed simulation outside the bench, which searched the
  largest timeout without a drop at each loss time from 10 to 14 us; the
  bench's ``lostframe`` phase checks the reset value, 3,360 cycles, at
  one loss time and seed. The reset value lies outside the 1.0 ns range,
  so a block run at 1.0 GHz needs ``TIMEOUT`` written. Time with
  ``phy_tx_ready`` low between a frame's start and its first beat, and a
  longer round trip, narrow the range further.
* The B take-up rests on ordering: the packer's B reaches the framer at
  least eight dfe_clk cycles before the count of the first packet that
  uses it. The sign-off's crossings check sees a two-flop synchronizer of
  the bus, and the stability of the bus is argued in the design
  specification (section 6.4) and tested by the bench, not proved.
* The ``bkeep`` phase stops the front end at a packet boundary before
  each gear switch or reset, with one reset length and one moment a case,
  and streams of B = 1, 2 and 4 only; the directed check with random
  legal events that the mend was developed against is not in the tree.
  Its extra resets take out the end-of-run check of ``REPLAYS`` against
  the modem's NAK count in the ``bchange`` run, which there compared zero
  NAKs.
* The ``gearcut`` phase sweeps ``presetn`` at one ``lclk_hs`` period and
  pclk at 100 MHz. The gear mux's bounds at 1.0 GHz and over the phase of
  ``lclk_ls`` rest on directed sweeps outside the bench (171 runs a
  tree, longest stop 6.87 ns with a legal ``presetn``; and 4,544 runs a
  rate for the low gear reselected, longest low time 7.20 ns, run r37).
* The ACK sweep of the ``protocol`` run takes its deadline from the block
  itself, so a fault that moves every timeout by the same cycles passes
  it, and it runs at one ``TIMEOUT``, high gear and three frames.
* The mutant survivors 1, 7, 14 and 27 of the default draw are those of
  release 4.0 (section 13.6 and 13.4), and the review-draw survivors of
  release 3.0 (section 13.5) stand; the bench was not extended for them,
  since the release changes only the three faults.
* ``presetn`` must be low for 36 ``lclk_hs`` cycles at power-up, or the
  gear mux stays undefined; the 40 ns of the power-up sequence cover it
  for ``lclk_hs`` at 0.9 GHz or faster.
* CI on a fresh clone of ``467ffe8`` with an empty HOME passed in 29.6
  minutes, run beside the release sign-off, above the 20 minutes aimed
  at; it now runs the release 4.1 bench, coverage and mutants and the
  release 4.1 RTL's ``FRAMES`` wrap check.
* A fresh clone of ``189eff4`` rebuilt release 4.1 with the DEF of run
  r35 and signed it off with the release bars, with every own check,
  both proofs and the hand-off (run r36). The clean-clone run of ``make
  signoff`` over all seven layouts was not made for release 4.1: the release 4.1 layout rebuilt with the same
  SHA-256 in two checkouts (``942b1dfe...``), the release 3.0 and 4.0
  layouts kept theirs with the clock-tree change, and releases 1.0 to 2.0
  were not rebuilt in this release's runs.

