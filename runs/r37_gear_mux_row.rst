.. ----------------------------------------------------------------------------
.. r37_gear_mux_row.rst : release 4.1 gear mux, the reselection row
.. ----------------------------------------------------------------------------

=================================================
r37: release 4.1 gear mux, low gear reselected
=================================================

The table "Gear-mux low times and phases at the mux output, release 4.1"
of the design specification, section 2, gave the row "low time, low gear
reselected before the high gate reopens" the bound ``3T + 3.5P`` beside
the figures 7.20 ns at both rates, which are ``4.5P``. With ``P`` = 1.6
ns, ``3T + 3.5P`` is 8.60 ns at 1.0 GHz and 8.10 ns at 1.2 GHz.

Derivation. The low gate's enable falls on an ``lclk_ls`` rising edge
``t0`` and the gate's last pulse ends at ``t0 + P/2``. The high side sees
the enable low after its two-flop synchronizer, ``d + T`` after ``t0``
with ``0 < d <= T``, and with the low gear selected again the handover
rises on the next ``lclk_hs`` edge, at ``t0 + d + 2T``. That instant lies
after ``t0 + P`` and before ``t0 + 2P`` whenever ``P/2 < T < 2P/3`` (1.0
and 0.833 ns against 0.8 to 1.067 ns). The low side's synchronizer takes
it on the edges at ``t0 + 2P`` and ``t0 + 3P``, the enable flop at ``t0 +
4P``, and the gate passes the edge at ``t0 + 5P``: a low time of
``4.5P``, 7.20 ns, at both rates. ``3T + 3.5P`` takes the two
synchronizer waits as independent; they are not, since both count from
edges of the same ``lclk_ls``.

Simulation. A directed bench outside the tree ran the release 4.1 gear
mux RTL (``make respin_src``) with the clock cells' simulation model,
without delays, at 1 fs precision. Each run sets the low gear, returns
to the high gear ``P/4`` after a ``phy_clk`` rising edge, selects the low
gear again after a reselection time, and reports the longest low time of
the mux output from then on. It swept ``T`` = 1,000
and 833.333 ps at ``P`` = 1,600 ps, the ``lclk_ls`` phase from 0 to 1,575
ps in 25 ps steps (64) and the reselection time from 250 to 9,000 ps in
125 ps steps (71): 4,544 runs a rate, each ending in the low gear.

.. table:: Longest mux low time over the sweep (ps)

   ========  =======  ====================  ==============================
   lclk_hs   Longest  Runs at the longest   Next longest (row)
   ========  =======  ====================  ==============================
   1.0 GHz   7,200.0  3,334 (every phase)   6,900.0 (high to low gear)
   1.2 GHz   7,200.0  3,169 (every phase)   6,808.2 (high to low gear)
   ========  =======  ====================  ==============================

No run exceeded 7,200 ps. The row's bound is now ``4.5P`` with its range
of ``T``, and the figures stand. Both stay below the 10 ns of the
interface specification, section 7, so the mux and its tests are
unchanged. The sweep bench is not in the tree.
