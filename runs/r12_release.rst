.. ----------------------------------------------------------------------------
.. r12_release.rst : release 1.0, clean-clone sign-off and release run
.. ----------------------------------------------------------------------------

======================================================
r12: release 1.0, clean-clone sign-off and release run
======================================================

Release 1.0 is commit ``fe55cf2`` (tag ``v1.0``). Its layout inputs are
those of ``0bce8b7`` (run r10), and it holds the corrected hand-off
abstract (commit ``1de2f48``). A fresh clone of it, with an empty
``build/`` and the locked limits beside it, ran ``make signoff``:
synthesis and every layout stage to GDS, the whole sign-off and the
project's own checks on the routed netlist, in 16.9 minutes, with exit
status 0. The routed DEF was byte for byte that of run r10. The
sign-off's verdict lines, less their notes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  corners      14 of 14 items passed, 231 s
   PASS  slack        63 of 63 items passed, 231 s
   PASS  crossings    11 of 11 items passed, 315 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  macros       7 of 7 items passed, 320 s
   PASS  bench        19 of 19 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  drc          3 of 3 items passed, 530 s
   PASS  routing      5 of 5 items passed, 579 s
   PASS  power        7 of 7 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 650 s
   PASS  clocks       27 of 27 items passed, 679 s
   PASS  constrained  26 of 26 items passed, 679 s
   PASS  sdc          33 of 33 items passed, 679 s
   PASS  exceptions   3 of 3 items passed, 679 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 811 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bindweed_iqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed with the figures of run r10: floorplan and scan
targets, scan shift through all eight chains (``SCAN PASS``), four-state
reset (``XPROP PASS``), the gear switch (``GEAR PASS``) and the clock
targets (``CLOCK TARGETS PASS``).

``signoff run --release`` then ran on that layout in the clone and passed
with no open item:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  macros       7 of 7 items passed, 116 s
   PASS  crossings    11 of 11 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  corners      14 of 14 items passed, 196 s
   PASS  slack        63 of 63 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 441 s
   PASS  routing      5 of 5 items passed, 446 s
   PASS  bench        19 of 19 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 470 s
   PASS  drc          3 of 3 items passed, 504 s
   PASS  clocks       27 of 27 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 574 s
   PASS  constrained  26 of 26 items passed, 575 s
   PASS  sdc          33 of 33 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 582 s
   PASS  power        7 of 7 items passed, 591 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  rtl          7 of 7 items passed, 750 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bindweed_iqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` in the same clone wrote every view and passed its checks
(0 failed; the models within 1.25 ps of the routed timing on every
compared arc), and ``make handoff_case`` rejected each planted fault.

Both sign-off runs drew their 40 of 198 DRC windows and their mutants with
the default seed. Five other draws of DRC windows passed on the same
layout (run r10).

``.ci/run`` on a fresh clone of the release commit, with an empty HOME,
passed in 5.7 minutes.
