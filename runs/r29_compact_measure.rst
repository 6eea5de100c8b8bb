.. ----------------------------------------------------------------------------
.. r29_compact_measure.rst : release 3.0 netlist in the release 4.0 outline
.. ----------------------------------------------------------------------------

=========================================================
r29: the release 3.0 netlist in 16,000 um2, a measurement
=========================================================

Release 4.0 puts the release 3.0 netlist in a die of 158.544 x 100.71 um
(core 154.224 x 96.39 um). Before any change, the release 3.0 netlist and
settings were taken through the flow in that outline, with only the
placement density raised from 0.62 to 0.78, since the placer reported a
minimum feasible density of 0.73 (``GPL-1004``). Scan flops, register-file
gates, 5% OCV and the setup uncertainty were in, as in every release. The
settings are ``compact/measure.tcl``, the build ``make compact_measure``
(to global route) and ``make compact_measure_finish`` (to GDS, for
comparison), on commit ``669a295``. ``make compact_measure_paths`` sorts
the setup endpoints below 100 ps by unit and cause with the release 3.0
scripts.

1. Utilization and placement
============================

The synthesized cells (7,205.6 um2) and macros (2,247.2 um2) fill 63.6% of
the core at the floorplan, against 54.1% in release 3.0. The placer and
the repairs took the cells and macros to 70.0% after detailed placement
and 72% after routing (``Design area 10759 um^2 72% utilization``). The
layout picture (``placed.png`` of the build) shows the cells packed evenly
over the standard-cell area, with a strip free of cells along the east edge
north of the ring banks, where the release 3.0 layout also left space, and
short stubs of buffers in the top of each pin channel.

2. Timing
=========

The worst setup slack of the high gear at SS is given for each stage in
the table (the flow's own timing, placement parasitics up to detailed
placement, then global-route and extracted ones).

.. table:: Worst setup slack of lclk_hs_gated at SS, ps

   ==============================  ===========  ===========
   Stage                           Release 3.0  Measurement
   ==============================  ===========  ===========
   Placement, before repair        -204.1       -191.2
   Placement, after repair         +72.0        +55.1
   Clock tree                      +26.3        +1.5
   Global route, after repair      +41.9        +28.1
   Detailed route                  +43.9        +30.9
   ==============================  ===========  ===========

The placed and repaired design meets the -42 ps bound with 97 ps to spare.
No endpoint fails at any stage after repair. Routed, the worst high-gear
endpoints are the PHY ports (``phy_tx_ready`` into ``u_tx.phy_tx_data``,
+34.0 ps, and ``phy_rx_symbol`` into ``u_tracker.rx_value``, +32.2 ps) and
the FIFO read-pointer synchronizers' first stages (depth 0, +44.5 ps),
which the release 3.0 layout also had among its worst. Hold after routing
is +20.0 ps at FF. None of these depends on the outline, so no timing
change was made.

::

   session         hold_ps failing   wns_ps     tns_ps
   func_hs_SS         51.0       0     32.2        0.0
   func_ls_SS         51.0       0     44.5        0.0
   end unit        count   wns_ps  causes
   u_tracker           1     32.2  port 1
   u_tx               23     34.0  port 23
   u_fifo1            14     44.5  depth 14

3. Overflow by place and cause
==============================

The global route after the clock tree left 14 gcell edges over their
adjusted capacity by 16 tracks, all with free tracks (release 3.0: 8 edges
by 10). Every edge in the congestion report lies in the top gcell row of a
pin channel, where the read and write buses of both macros of a pair leave
the channel northwards. None lies in the north pin band, the resampler
band, the link area or under the power straps away from the macros.

.. table:: Edges over capacity after global routing, by place

   ==================================  =====  ===================================
   Place                               Edges  Cause
   ==================================  =====  ===================================
   Pin channel of FIFO pair 2          7      vertical tracks at the channel mouth
   (x 90.6 to 95.2 um, y 35.3 um)
   Pin channel of ring pair 1          5      the same
   (x 118.6 to 124.3 um, y 35.3 to
   37.6 um)
   North pin band, resampler band,     0
   link area, away from the macros
   ==================================  =====  ===================================

::

   violation type: Vertical congestion
        comment: capacity:22 usage:24 congestion:2
        bbox = (90.6300, 35.3400) - (91.2000, 35.9100) on Layer -
   [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

Each channel is 6 um wide and carries one core M5 strap (5.4 um pitch) and
parts of the core M7 straps (10.8 um pitch) over its whole height, with
their via stacks down to the rails from the first row above it, although
the channel has no rows and the straps feed no cell there. Those straps take the vertical tracks
that the buses need where they turn out of the channel. This decides the
one change of the grid (run r30): the macro grid's keep-out is widened
over each channel, so that the core M5 and M7 straps end at the channel's
top and the core M6 straps stay whole over the macros.

4. What this run did not check
==============================

The measurement was not signed off and had no spare cells. Its routed
layout was timed by the flow and by the release 3.0 path scripts. Its
power and static drop were found afterwards by the sign-off's power and
ir checks alone, run with a copy of ``signoff/bindweed_iqs_compact.toml``
whose files name the measurement's build (``--only power,ir``): 23.47 mW,
and a drop of 0.45% on VDD and 0.43% on VSS, both at a link clock buffer
(x = 139.6 um, y = 51.6 um).
