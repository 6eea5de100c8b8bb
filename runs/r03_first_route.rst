.. ----------------------------------------------------------------------------
.. r03_first_route.rst : clock tree, routing and GDS
.. ----------------------------------------------------------------------------

==========================================
r03: first clock tree, routing and GDS
==========================================

The flow was carried from detailed placement to GDS with slow and fast
corners in one session and the implementation constraints. Each attempt
below restarted from the saved database of the stage before.

.. table:: Attempts (slack in ps, hold over both corners)

   =====  ===============  ======  ======  ============  ========  =======
   Try    Stage reached    WNS     Hold    Hold bufs     Overflow  Markers
   =====  ===============  ======  ======  ============  ========  =======
   C1     clock tree       +130    -5181   3,068         n/a       n/a
   C2     clock tree       +152    +20     about 5,100   n/a       n/a
   C3     clock tree       +156    +20     2,391         n/a       n/a
   R1     detailed route   +133    +20     577           1 edge    715
   R2     detailed route   +118    +20     446           1 edge    4
   R5     detailed route   n/a     n/a     n/a           1 edge    0
   R6     GDS              +131    +20.1   946           1 edge    0
   =====  ===============  ======  ======  ============  ========  =======

C1 showed -5,181 ps of hold at the three clock test muxes, where the timer
infers a gating check, and the repair strung up to 16 buffers on
``test_mode`` and ``scan_en``. Both are constant in every sign-off mode,
so the implementation constraints now cut their hold checks.

C2 first hung the register-file clock pins (25 fF each) on leaf nets, and
they arrived 60 ps after the registers. Each now has its own buffer fed
from the net above its nearest leaf. C3 built the trees from SLVT buffers
on M5 wire values: skew of 6 to 37 ps a clock at this stage.

R1 stopped with 715 router markers, all at the west-facing pin columns of
the two unmirrored register files:

.. code-block:: text

   Short net:_009449_ net:VDD 83.8560 16.3680 83.8810 16.3920 M4

An M5 track runs through those pins, so the router dropped vias onto them
whose M4 landing reached the macro's supply bars. A temporary M5 keep-out
over the pin column and a 54 nm band on M1 to M3 outside the pin edge,
removed after routing, cleared them (R2 to R5). R5 read hold of -29.8 ps,
but its report had no wire delays; the reports now write and read back a
SPEF, and a repair on extracted parasitics after routing added 946 hold
buffers and routed clean (R6).

Sign-off was then run on R6 with the groups that judge it
(``--only slack,electrical,clocks,placement,routing``): all passed.

.. table:: R6 against sign-off

   ==================  =================  =========================
   Figure              Flow               Sign-off
   ==================  =================  =========================
   Setup WNS           +131 ps            +71.8 ps (Gray bound, SS)
   Hold WNS            +20.1 ps           +17.3 ps (FF)
   lclk latency        300 ps             281 ps (SS)
   dfe_clk latency     270 ps             238 ps (SS)
   Clock skew          n/a                28 ps
   Router markers      0                  0
   ==================  =================  =========================

The first whole sign-off on this layout (r04) failed the static IR drop.
