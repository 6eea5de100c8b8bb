.. ----------------------------------------------------------------------------
.. r14_release.rst : release 1.1, clean-clone sign-off of both releases
.. ----------------------------------------------------------------------------

==========================================================
r14: release 1.1, clean-clone sign-off of both releases
==========================================================

This run was made on commit ``34be202``, first declared release 1.1. A
review draw of the mutants after it found a survivor in the changed logic
(run r13, section 4), so the release was made again on a later commit
after the bench was extended (run r15). A fresh clone of it, with an empty
``build/`` and the locked limits beside it, ran ``make signoff`` in 33.2
minutes with exit status 0: synthesis and every layout stage of release
1.0 to GDS, the release 1.0 sign-off and own checks, then the patched
sources, their synthesis and the three ECO stages, the ECO's sign-off and
the own checks on the ECO netlist. The release 1.0 DEF had the SHA-256 of
run r10 (``895f3061...``) and the ECO DEF that of run r13
(``3500dc05...``), so both layouts were rebuilt byte for byte.

1. Release 1.0
==============

.. code-block:: text

   SIGNOFF PASS bindweed_iqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on the release 1.0 routed netlist: floorplan and scan
targets (``0 checks failed``), ``SCAN PASS``, ``XPROP PASS``, ``GEAR
PASS`` and ``CLOCK TARGETS PASS``, with the figures of run r10.

2. Release 1.1 ECO
==================

The ECO's sign-off, whose ``record`` check now compares the 20 figures of
run r13, gave the verdict lines below, less their notes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  frozen       7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  macros       7 of 7 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        63 of 63 items passed, 142 s
   PASS  corners      14 of 14 items passed, 142 s
   PASS  crossings    11 of 11 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  routing      5 of 5 items passed, 362 s
   PASS  bench        19 of 19 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  clocks       27 of 27 items passed, 536 s
   PASS  constrained  26 of 26 items passed, 536 s
   PASS  sdc          33 of 33 items passed, 537 s
   PASS  exceptions   3 of 3 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 542 s
   PASS  power        7 of 7 items passed, 576 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  rtl          7 of 7 items passed, 818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bindweed_iqs_eco: 31 passed; not applicable: antenna, levels, faults

Its main figures equal run r13's: setup slack +56.9 ps at SS, hold slack
+15.8 ps at FF, 59.46 mW, 310,171 um of wire, and 450 cells added, 289
removed, none moved and 1,127 nets rerouted. The own checks passed on the
ECO netlist as in run r13.

3. Release run
==============

``signoff run signoff/bindweed_iqs_eco.toml --release`` on the same layout,
which applies the release bars and allows no open item, gave:

.. code-block:: text

   SIGNOFF PASS bindweed_iqs_eco: 31 passed; not applicable: antenna, levels, faults

Release 1.0's release run is that of run r12, on the same DEF.

4. Hand-off and CI
==================

``make eco_handoff handoff_case`` in the same clone wrote and checked the
views of both layouts (``0 checks failed`` each, the ECO's timing models
within 1.24 ps of its routed timing on every checked arc), showed the
abstract, pin file and the three SDCs of the ECO equal to release 1.0's,
and rejected the four planted faults of the hand-off check.

``.ci/run`` on another fresh clone of ``34be202``, with an empty ``HOME``,
passed in 8.7 minutes while the sign-off above ran beside it. It now
includes the ECO configuration's lock, design and bench checks on the
patched sources (``PASS`` each, the bench's 12 runs in 104 s).
