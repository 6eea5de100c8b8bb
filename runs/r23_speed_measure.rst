.. ----------------------------------------------------------------------------
.. r23_speed_measure.rst : release 2.0 timed and placed at 833.3 ps
.. ----------------------------------------------------------------------------

============================================================
r23: release 2.0 at 833.3 ps, the measurement of release 3.0
============================================================

Release 3.0 runs the high-gear link clock at 833.3 ps on the release 2.0
design. Before any RTL change, the release 2.0 design was measured at the
new period in two ways, with the release 3.0 constraints
(``speed/constraints``, lclk_hs and the crossing and ``link_rst_n`` bounds
into it at 833.3 ps, everything else as release 2.0). The figures come from
the scripts of commit ``a47255f`` (``make speed_measure``):

* the routed layout of release 2.0 (run r19, built for 1.0 ns) timed again
  with its extracted parasitics in all four modes at SS and FF
  (``speed_measure_routed``);
* the release 2.0 sources synthesized and placed at 833.3 ps on the
  release 2.0 floorplan, with scan flops, register-file gates, 5% OCV and
  the setup uncertainty in, timed with placement parasitics and ideal
  clocks (``speed_measure_placed``).

``speed/measure_paths.tcl`` writes every setup endpoint with less than
200 ps, with the shape of its worst path, and ``speed/measure_classes.py``
sorts them by unit and by cause. The cause is the first that applies:
port, macro access, fanout (a net of 16 loads or more), distance (start
and end 50 um or more apart, or 120 um of path) and logic depth.

1. Routed release 2.0 at 833.3 ps
=================================

Only the high gear fails, and only at SS. Hold is unchanged by the period,
and the low gear, shift and capture keep all their slack.

.. table:: Setup endpoints below 200 ps, routed release 2.0 at 833.3 ps (slack in ps)

   ==========  =====  =======  ======  =====  =====  ======  ======  =====  =====  =====  =====  ======
   Session     Hold   Failing  WNS     TNS    < -60  -60 to  -40 to  -20    0 to   20 to  50 to  100 to
                                                     -40     -20     to 0   20     50     100    200
   ==========  =====  =======  ======  =====  =====  ======  ======  =====  =====  =====  =====  ======
   func_hs SS  +46.5  64       -98.9   -2670  16     14      19      15     8      22     111    773
   func_hs FF  +20.7  0        +151.8  0      0      0       0       0      0      0      0      48
   func_ls SS  +46.5  0        +54.9   0      0      0       0       0      0      36     24     0
   func_ls FF  +20.7  0        +184.7  0      0      0       0       0      0      0      0      28
   shift SS    +43.6  0        >200    0      0      0       0       0      0      0      0      0
   capture FF  +20.4  0        >200    0      0      0       0       0      0      0      0      0
   ==========  =====  =======  ======  =====  =====  ======  ======  =====  =====  =====  =====  ======

The 64 failing endpoints fall into five classes.

.. table:: Failing endpoints at func_hs SS by register and cause

   ====================================  =====  =======  ========  =============================================
   End register                          Count  WNS      Cause     Worst path
   ====================================  =====  =======  ========  =============================================
   ``u_framer.u_crc.data_term``          32     -98.9    fanout    from ``u_framer.frame_blocks``, 12 levels,
                                                                   fanout 28, through full adders and the XOR tree
   ``u_ring.tail_word``                  9      -62.6    fanout    from ``u_ring.front``, 13 levels, fanout 24
   ``u_tx.phy_tx_data``                  16     -34.6    port      from ``phy_tx_ready``, 4 levels and 3 buffers,
                                                                   fanout 18, 114 um of path
   ``u_framer.frames_closed``            4      -33.2    depth     32-bit increment, 20 levels
   ``u_ring.read_left``, ``read_busy``,  3      -19.6    fanout,   from ``u_ring.window`` and ``u_ring.front``
   ``command_in_range``                                  depth
   ====================================  =====  =======  ========  =============================================

Two lines of the report give the shape of the worst paths::

   -98.9  12+2  fo 28  u_framer.frame_blocks[0]$_DFFE_PP_/QN -> u_framer.u_crc.data_term[0]$_DFFE_PP_/D
          INVx2.SL,AND2x2.SL,OA22x2.SL,AND2x2.SL,OR2x2.SL,BUFx2.SL,AO32x1.R,AO32x1.L,XOR2x2.R,XNOR2x2.R,XOR2x2.R,FAx1.R,FAx1.R,OAI22x1.R
   -33.2  20+3  fo 6   u_framer.frames_closed[0]$_DFFE_PP_/QN -> u_framer.frames_closed[31]$_DFFE_PP_/D
          OR2x2.SL,OR5x1.SL,OR2x2.SL,OR2x2.SL,OR3x1.SL,NOR2x1.SL,AND2x2.SL,INVx2.SL,OR3x1.SL,OR2x2.SL,OR3x1.SL,...

2. Release 2.0 sources placed at 833.3 ps
=========================================

Synthesized and placed for the new period, the same sources meet timing at
placement with +70.1 ps (func_hs SS, ideal clocks, after the placement
stage's setup repair). No endpoint fails in any mode, and only nine lie
below 100 ps, in two of the classes above. Utilization is 59.7%, against
59.3% for release 2.0 at 1.0 ns.

.. table:: Endpoints below 100 ps at func_hs SS, placed at 833.3 ps

   ==================================  =====  =======  ========  ======  =======  ================
   End register                        Count  Worst    Cause     Levels  Fanout   Start to end
   ==================================  =====  =======  ========  ======  =======  ================
   ``u_framer.frames_closed``          4      +70.1    distance  17-18   5        98 to 102 um
   ``u_framer.u_crc.data_term``        5      +88.8    fanout    11-12   31-34    13 to 23 um
   ==================================  =====  =======  ========  ======  =======  ================

The ``FRAMES`` counter's worst path is a carry chain of 18 SLVT cells whose
bits lie 100 um apart, and the CRC data term is driven by the frame's block
count at a fanout above 30, so both are limited by their logic and by the
repair's reach, not by the placer.

3. Release 2.0 sources through the flow at 833.3 ps
===================================================

The placed design of section 2 was taken on through the clock tree and
routing unchanged (``make speed_gds`` with the release 3.0 patch left out)
to see how much of the placement margin the tree and the wires take. The
sign-off's timing, clock, SDC and constraint checks were run on it alone
(``--only slack,clocks,electrical,sdc,constrained,exceptions``, out folder
``speed_measure``), and all six passed.

.. table:: Release 2.0 sources at 833.3 ps by stage (SS, flow constraints)

   ============================  ===========  ==========  ========  ========  ==========
   Figure                        Placement    Tree        Global    Routed    Sign-off
                                                          route
   ============================  ===========  ==========  ========  ========  ==========
   Setup WNS, lclk_hs            +70.1 ps     +36.2 ps    +37.1 ps  +44.6 ps  +52.3 ps
   Hold WNS, FF                  \-           \-          \-        \-        +19.7 ps
   Overflow                      \-           \-          21 on 19  \-        \-
                                                          edges
   Utilization                   59.7%        61.2%       \-        62%       \-
   ============================  ===========  ==========  ========  ========  ==========

The worst sign-off paths at func_hs SS are the CRC data term from the block
count (+52.3 ps), ``phy_tx_ready`` into the transmitter's frame flag and
output data (+54.0 ps) and the Gray pointer bound (+54.4 ps). SLVT cells
are 1.65% of the standard cells. The running link clock's narrowest low
phase at the registers and macros is 403.8 ps at SS, 12.9 ps below the
416.65 ps half period, as the plan expected (high 422.7 ps).

4. Decision
===========

The tree and the wires took 26 ps of the placement margin, and the CRC and
``phy_tx_ready`` classes stay the worst paths through routing, so they and
the ``FRAMES`` counter decide the margin that release 3.0 will have. The
RTL is changed at the cause of these classes, and the flow is left the
rest.

.. table:: Classes and where each is fixed

   ==================================  ========================  ==========================================
   Class                               Fixed by                  Reason
   ==================================  ========================  ==========================================
   CRC data term and beat multiplexer  RTL                       11 to 13 levels behind a block count that
                                                                 fans out to 30 loads
   ``FRAMES`` counter                  RTL                       a 32-bit carry chain of 18 to 20 levels
   Ring room from the front frame      RTL                       13 levels into ``tail_word``; the start
                                                                 decision's inputs become registered flags
   ``phy_tx_ready`` to the output      RTL and flow              4 levels in front of the output register;
   register                                                      its registers are placed under the PHY
                                                                 pins by the flow
   Ring read and command range         flow                      20 ps or less short at the old layout,
                                                                 met at placement
   Hold at FF, low gear                flow                      repaired with the high gear in one run
   ==================================  ========================  ==========================================

Not measured here: the NAK and timeout counters, which the plan names,
did not appear among the endpoints below 100 ps at placement or among the
failing ones of the routed layout. Only the slow and fast corners were
timed, with the sign-off's typical-only derate on the register files.
