.. ----------------------------------------------------------------------------
.. r09_register_file_grid.rst : power grid over the register files
.. ----------------------------------------------------------------------------

=======================================
r09: power grid over the register files
=======================================

Static drop was 2.93% on VDD against the 3% limit, worst at the east
replay bank (``u_ring.u_bank3.u_macro``). Sign-off counts 7.0 mW for each
register file (its Liberty power and the 1.5 mW of the limits), about 10
mA a net. The current map of the r06 layout showed the bank's VDD current
leaving through two core M5 straps. About 8 mV of the 20.5 mV fell on the
only M8 VDD strap over the macro, which carried 5.0 mA for 6.4 um to the
nearest M9 strap, about 5 mV on M6 on the way to the only VDD M7 strap
beside the macro, and about 4 mV in one five-cut M5 to M6 via carrying
1.87 mA.

Each register file now has a grid of its own (commit ``b3201f2``). Four
M5 straps a net, 0.312 um wide, land on every M4 supply pin, and two M7
straps a net, 0.544 um wide, take the current up to M8 through full via
stacks. The core M6, M8 and M9 straps stay whole over the macros, so that
the macro grid joins them at many points, which the grid of r04 had not
done. The grid generator cuts the core M5 and M7 straps over each macro
outline, where they fed only the macro. M8 runs at half the mesh pitch
(10.8 um), so each macro has three M8 straps a net above it. M8 carries
power only, so this costs no routing, and the M9 pins are unchanged.

The sign-off's IR check (``--only ir``) gave the drops below. The try
without the denser M8 shows what each change gains.

.. table:: Static drop, worst point of each rail

   ========================  ========================================  ========================================
   Grid                      VDD                                       VSS
   ========================  ========================================  ========================================
   r06                       2.93%, 20.5 mV, bank 3 (165.2, 19.1)      1.94%, 13.6 mV, bank 3 (165.2, 18.7)
   Macro grid, M8 at 21.6    1.76%, 12.3 mV, bank 1 (139.5, 19.1)      1.26%, 8.8 mV, bank 3 (165.2, 18.7)
   Macro grid, M8 at 10.8    0.77%, 5.4 mV, bank 1 (139.5, 19.1)       0.88%, 6.2 mV, bank 3 (165.2, 18.7)
   ========================  ========================================  ========================================

The largest current in one via fell from 1.87 to 0.88 mA, and on M8 from 5.0
to 2.56 mA. The worst VDD point is now bank 1, which has no M9 VDD strap
above it, and the worst VSS point stays at bank 3. On this grid the grid,
routing, DRC and LVS checks passed, DRC on the default draw of windows and a
second one (seed 7), which between them reached the macro row, and the
router ended with no violation.

These tries were made on the placement of r06. The final layout, with
the PHY and clock changes of run r08, is signed off in run r10.
