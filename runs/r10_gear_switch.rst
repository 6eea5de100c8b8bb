.. ----------------------------------------------------------------------------
.. r10_gear_switch.rst : gear switch under traffic on the routed netlist
.. ----------------------------------------------------------------------------

==============================================
r10: gear switch under traffic, routed netlist
==============================================

The gear switch of the first ask was run on the routed netlist of run r10
(commit ``0bce8b7``) by ``make check_gear_switch``. It runs the bench's
gearswitch run, three switches each way under traffic with a PHY stall or
heavy ready drops at the switch, on the synthesized and the routed netlist,
each from a zero start and two random starts of every register, with both
gear clocks at exactly 50% duty and no cell delays. The monitor on
``phy_clk`` measures every high and low phase, and the modem checks every
frame's beat count, CRC and sequence number, so a beat lost or repeated at
a switch fails the run.

.. code-block:: text

   Run                         High ps   Low ps  Stop ps  Packets   Beats  NAKs  Result
   synth_zero                      500      500     6530       63    3257     1  PASS
   synth_random1                   500      500     6530       63    3257     1  PASS
   synth_random2                   500      500     6530       63    3257     1  PASS
   final_zero                      500      500     6530       63    3257     1  PASS
   final_random1                   500      500     6530       63    3257     1  PASS
   final_random2                   500      500     6530       63    3257     1  PASS
   narrowest phy_clk pulse: 500 ps (synth_zero)
   GEAR PASS

Each routed run accepted 63 frames with no duplicate, no abort beat and
one rejected frame, the one that the run asks the modem to reject. No beat
was lost or repeated. The longest low time of ``phy_clk`` at a switch was
6.53 ns.

The running clock keeps less than 50% duty in the routed tree, from the
unequal rise and fall delays of its stages (run r08). The clock targets
give the high and low times below for a 50% source, from the late
arrivals of both edges.

.. table:: Routed duty cycle of the running link clock (ps)

   =======  ========  ===========  ==========  ===========  ==========
   Mode     Point     SS high      SS low      FF high      FF low
   =======  ========  ===========  ==========  ===========  ==========
   func_hs  leaves    510.6        486.8       504.3        494.9
   func_hs  phy_clk   512.9        487.1       505.4        494.6
   func_ls  leaves    811.2        786.2       804.7        794.4
   func_ls  phy_clk   813.5        786.5       805.9        794.1
   =======  ========  ===========  ==========  ===========  ==========

The requirement judges the gear mux without delays, where the narrowest
pulse is 500 ps and the figure is met. The routed figures are reported
only.
