.. ----------------------------------------------------------------------------
.. r05_signoff_pass.rst : whole sign-off of the routed block
.. ----------------------------------------------------------------------------

=======================================
r05: whole sign-off of the routed block
=======================================

The layout of commit ``80befad`` (TAPS 5, M5 straps of 0.312 um) was
rebuilt from synthesis to GDS by ``make gds`` and judged by the whole
sign-off, which recorded its figures in ``runs/signoff.csv``. The verdict
was SIGNOFF PASS. The lines of the report are below, less their notes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  macros       7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    11 of 11 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  slack        63 of 63 items passed, 181 s
   PASS  corners      14 of 14 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  bench        18 of 18 items passed, 194 s
   PASS  drc          3 of 3 items passed, 446 s
   PASS  routing      5 of 5 items passed, 458 s
   PASS  coverage     3 of 3 items passed, 459 s
   PASS  gatesim      22 of 22 items passed, 502 s
   PASS  power        7 of 7 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  clocks       27 of 27 items passed, 669 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  constrained  26 of 26 items passed, 670 s
   PASS  sdc          33 of 33 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bindweed_iqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Main figures of the run

   ===============================  ==============================
   Figure                           Value
   ===============================  ==============================
   Setup slack, SS (func_hs)        +92.6 ps (Gray bus bound)
   Hold slack, FF (shift)           +19.0 ps
   Clock skew                       36.9 ps
   Clock latency                    295 ps
   Static drop                      2.93% VDD, 1.94% VSS
   Power (workload, TT)             59.5 mW, of which macros 50.6
   Coverage                         99.8% lines, 99.7% branches
   Mutants                          26 of 30, control 19 of 20
   Router markers, DRC              0, 0
   Cells (synthesized)              50,134
   Utilization                      61.3%
   ===============================  ==============================

A release run (``signoff run --release``) on the same layout, after the
figures were recorded, also gave SIGNOFF PASS, with 29 checks passed
including the comparison with ``runs/signoff.csv``.

The project's own checks then ran on the routed netlist and passed: the
floorplan and scan targets, the scan shift through all eight chains, the
four-state reset check, the gear-switch netlist runs (narrowest phy_clk
pulse 500 ps) and the clock targets. The clock-target script also reports
the duty-cycle distortion of the running link clock through the tree: in
high gear the narrowest pulse is 471.9 ps at SS and 488.0 ps at FF, below
the 500 ps that the gear mux itself keeps. No limit applies to this
figure, and it is listed as a known weakness.

Left unchecked by this run: the register files are black boxes for DRC
and LVS and have typical timing views only, so every figure that involves
them is an estimate; the DRC deck ran on 40 of 198 windows; power and IR
drop rest on 1.5 mW a macro.
