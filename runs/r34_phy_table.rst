.. ----------------------------------------------------------------------------
.. r34_phy_table.rst : release 3.0 PHY pin table at its own period
.. ----------------------------------------------------------------------------

=============================================
r34: release 3.0 PHY pin table at 833.3 ps
=============================================

The PHY pin table of release 3.0 (integration notes, section 13.1) gave
its func_hs windows as if the link clock ran at 1,000 ps. The clock-target
check turns each port group's worst slack into a pin window with the
mode's budgets, and it held the func_hs period at 1,000 ps in a table of
its own, which nothing passed the mode's period to. The ``phy_tx_ready``
setup of 502.7 ps was 1000 - 450 - 47.3 with the slack of run r24.

The timer session of each mode now prints the period of the mode's link
clock from the constraints beside the ``phy_clk`` arrival, and the judge
takes the period from that line. A ``phy_clk`` line without the period is
not parsed and fails the check: with one such line in a copy of the
figures, the judge ended ``ERROR func_hs SS: unparsed line`` and ``CLOCK
TARGETS FAIL``.

Run on commit ``5a277b7`` with the change in the working tree: ``make
speed_gds`` rebuilt the release 3.0 layout in a new build folder in 1 min
56 s with the SHA-256 of its release (``3b5a7f7a...``, the layout of run
r24), and ``make speed_check_clock_targets`` wrote the table below. The
func_ls windows and every slack are unchanged.

.. table:: Release 3.0 func_hs pin windows (ps)

   ========================  ===========  ===========  ===========  ===========
   Figure                    Before (SS)  After (SS)   Before (FF)  After (FF)
   ========================  ===========  ===========  ===========  ===========
   phy_tx_* latest change    410.9        244.2        293.9        127.2
   phy_tx_ready setup        502.7        336.0        369.4        202.7
   phy_rx_* setup            452.2        285.5        323.0        156.3
   ========================  ===========  ===========  ===========  ===========

::

   func_hs  SS     ready      47.3   147.2  setup 336.0 before, hold -147.2 after the edge
   func_hs  SS     phy_clk                  period 833.3, arrival 252.6 / 215.1, mean lclk_hs register arrival 204.3, difference +48.3
   func_ls  SS     phy_clk                  period 1600.0, arrival 251.5 / 213.6, mean lclk_ls register arrival 203.0, difference +48.5
   CLOCK TARGETS PASS

Releases 1.0 to 2.0.1 run at 1,000 ps, so their tables (integration
notes, section 3.2) were right. Release 4.0 gave no pin table of its own.
