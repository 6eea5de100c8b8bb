.. ----------------------------------------------------------------------------
.. r04_ir_drop.rst : first whole sign-off and the IR fix
.. ----------------------------------------------------------------------------

==========================================
r04: first whole sign-off, IR drop fixed
==========================================

The first whole sign-off of the routed block (commit ``eadde43``) passed 26
checks and failed three:

.. code-block:: text

   FAIL  structure    fail unread_input: 22 unread inputs not listed
   FAIL  ir           fail drop/VDD: 3.4284 % (at most 3), 24 mV at u_ring.u_bank3.u_macro
   FAIL  record       runs/signoff.csv has no row for bindweed_iqs

The unread inputs are the APB byte-address bits, the write-data bits above
the widest register field and receive-symbol bits 11:8. Each group is now
listed with its reason. The record is written by the next whole run.

The drop was worst at the east replay bank. The current map showed the
macros' current entering through M5 to M6 via arrays of two cuts on the
0.12 um core straps, each carrying up to 2.9 mA. A grid of wide M5 and M6
straps over each macro was tried first. It made VSS far worse (15.1%, 106
mV at bank 1), because the macro straps replaced the core straps over the
macros and joined the grid above at too few points, and it was dropped.
Widening the core M5 straps to 0.312 um gives five cuts at every crossing.

.. table:: Static drop (TT, 1.5 mW a macro)

   ==========================  ==========  ==========
   Grid                        VDD         VSS
   ==========================  ==========  ==========
   M5 0.12 um (r03)            3.43%       2.42%
   Macro M5 and M6 grid        3.98%       15.10%
   M5 0.312 um                 2.93%       1.94%
   ==========================  ==========  ==========

The drop stays close to the 3% limit, with the east bank still the worst
point.
