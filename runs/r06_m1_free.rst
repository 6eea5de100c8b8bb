.. ----------------------------------------------------------------------------
.. r06_m1_free.rst : signals off M1 and the final sign-off
.. ----------------------------------------------------------------------------

===========================================
r06: signals routed from M2, final sign-off
===========================================

After run r05 passed, the sign-off's DRC was run again on other windows
(``--only drc --seed 2``), since a run checks 40 of the die's 198. It
found a rule that the first draw had not reached:

.. code-block:: text

   FAIL  drc   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
               along the direction perpendicular to the M1 length' at (108.19, 60.34),
               (19.81, 93.28); stock blocks have none

Both markers lay where a router wire on M1 crossed a cell's V0. Signal
routing now starts at M2 (commit ``408fa0b``), so M1 carries only the
cells' own shapes. The flow was rebuilt from the floorplan, the router
ended with no marker, and the whole sign-off was run again with
``--record``. Its verdict lines, less their notes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  macros       7 of 7 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  electrical   19 of 19 items passed, 397 s
   PASS  parasitics   3 of 3 items passed, 401 s
   PASS  corners      14 of 14 items passed, 402 s
   PASS  slack        63 of 63 items passed, 402 s
   PASS  crossings    11 of 11 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  bench        18 of 18 items passed, 640 s
   PASS  gatesim      22 of 22 items passed, 724 s
   PASS  drc          3 of 3 items passed, 848 s
   PASS  routing      5 of 5 items passed, 1017 s
   PASS  clocks       27 of 27 items passed, 1043 s
   PASS  constrained  26 of 26 items passed, 1043 s
   PASS  exceptions   3 of 3 items passed, 1043 s
   PASS  sdc          33 of 33 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  power        7 of 7 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1195 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bindweed_iqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC then passed on the windows of six draws (seeds 1 to 6), each of 40
windows. Not every window was necessarily drawn.

.. table:: r05 against r06

   ===============================  ================  ================
   Figure                           r05 (M1 to M7)    r06 (M2 to M7)
   ===============================  ================  ================
   Setup slack, SS                  +92.6 ps          +79.0 ps
   Hold slack, FF                   +19.0 ps          +19.3 ps
   Skew, worst domain and mode      27.9 ps           33.7 ps
   lclk insertion, high / low gear  298.4 / 295.4 ps  292.0 / 290.2 ps
   dfe_clk insertion                275.1 ps          274.9 ps
   Gray bus spread, worst           109.3 ps          100.7 ps
   SLVT share                       2.1%              1.5%
   Static drop VDD / VSS            2.93 / 1.94%      2.93 / 1.94%
   Narrowest high-gear pulse, SS    471.9 ps          470.1 ps
   Wire length                      302,825 um        303,854 um
   DRC windows passed               40 (one draw)     six draws of 40
   ===============================  ================  ================

The project's own checks passed again on the routed netlist: floorplan and
scan targets, scan shift through all chains, four-state reset, gear switch
(500 ps) and the clock targets.
