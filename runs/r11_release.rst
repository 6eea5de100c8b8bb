.. ----------------------------------------------------------------------------
.. r11_release.rst : first clean-clone sign-off and release run
.. ----------------------------------------------------------------------------

=======================
r11: first release pass
=======================

The first release pass was made on commit ``468986e``, whose layout inputs
are those of ``0bce8b7`` (run r10). A fresh clone of it, with an empty
``build/``, ran ``make signoff``: synthesis and every layout stage to GDS,
the whole sign-off and the project's own checks on the routed netlist, in
20.8 minutes. The routed DEF was byte for byte that of run r10. The sign-
off's verdict lines, less their notes and the lock check's, which did not
apply:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  macros       7 of 7 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  electrical   19 of 19 items passed, 271 s
   PASS  corners      14 of 14 items passed, 273 s
   PASS  slack        63 of 63 items passed, 274 s
   PASS  crossings    11 of 11 items passed, 287 s
   PASS  bench        19 of 19 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 540 s
   PASS  routing      5 of 5 items passed, 544 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  clocks       27 of 27 items passed, 633 s
   PASS  constrained  26 of 26 items passed, 634 s
   PASS  exceptions   3 of 3 items passed, 634 s
   PASS  sdc          33 of 33 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 655 s
   PASS  power        7 of 7 items passed, 667 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  rtl          7 of 7 items passed, 980 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bindweed_iqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked limits beside it, so the lock check did not
apply. The own checks passed: floorplan and scan targets, scan shift
through all eight chains, four-state reset (``XPROP PASS``), the gear
switch (``GEAR PASS``) and the clock targets (``CLOCK TARGETS PASS``),
with the same figures as run r10.

``signoff run --release`` then ran on that layout in the clone, with the
locked limits beside it, and passed with no open item:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  corners      14 of 14 items passed, 176 s
   PASS  slack        63 of 63 items passed, 176 s
   PASS  macros       7 of 7 items passed, 201 s
   PASS  crossings    11 of 11 items passed, 282 s
   PASS  bench        19 of 19 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  drc          3 of 3 items passed, 435 s
   PASS  routing      5 of 5 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  power        7 of 7 items passed, 571 s
   PASS  clocks       27 of 27 items passed, 582 s
   PASS  constrained  26 of 26 items passed, 582 s
   PASS  exceptions   3 of 3 items passed, 583 s
   PASS  sdc          33 of 33 items passed, 583 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  rtl          7 of 7 items passed, 848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bindweed_iqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs drew their 40 of 198 DRC windows and their mutants with the
default seed, as run r10 did. A CI run of
``.ci/run`` on a fresh clone of ``27adb74`` (this commit and a tool-table
change) with an empty HOME passed in 8.9 minutes, alongside the
clean-clone sign-off. The hand-off abstract was corrected after this pass
(commit ``1de2f48``), so the release pass was made again on the release
commit (run r12).
