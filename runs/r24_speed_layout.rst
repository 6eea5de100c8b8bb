.. ----------------------------------------------------------------------------
.. r24_speed_layout.rst : release 3.0 layout at 833.3 ps and its sign-off
.. ----------------------------------------------------------------------------

===================================================
r24: release 3.0, the layout at 833.3 ps signed off
===================================================

Release 3.0 is the release 2.0 sources with the release 3.0 patch
(``speed/rtl.patch``), taken through the whole flow at a high-gear period
of 833.3 ps on the release 2.0 floorplan, grid and pin scripts
(``make speed``, ``build/speed``). The patch follows the classes of run
r23 and is described in the design specification, sections 7 to 9. Three
layouts were routed, and each changed one thing.

1. Attempts
===========

.. table:: Layouts at 833.3 ps (SS, flow constraints unless stated)

   =======  ==========================  ==========  ======  ======  ========  ==========  =========
   Layout   Change                      Placement   Tree    Routed  Overflow  Sign-off    Port path
                                                                              setup       (routed)
   =======  ==========================  ==========  ======  ======  ========  ==========  =========
   A        release 2.0 sources, PHY    +72.6       +31.7   +48.8   18 on 15  not run     +48.8
            registers fenced
   B        release 3.0 patch, repair   +72.0       +14.5   +20.1   25 on 21  +25.7       +20.1
            margin 10 ps
   C        as B, repair margin 40 ps   +72.0       +26.3   +43.9   18 on 15  +48.8       +43.9
   =======  ==========================  ==========  ======  ======  ========  ==========  =========

Layout A is the release 2.0 sources with the PHY transmit registers fenced
under their pins for the global placement (``port_register_ports``).
Without the fence they sat 35 to 45 um below the pins (run r23, section
3), and with it the routed slack grew from +44.6 to +48.8 ps and the PHY
outputs against ``lclk_hs_phy`` from +159.5 to +179.0 ps. The fence stays.

Layout B adds the release 3.0 patch. Placement met with the same margin,
but the tree took 58 ps of it and the repairs after the tree and after
global routing stop 10 ps above zero, so the layout ended at +20.1 ps. The
sign-off's slack check gave +25.7 ps at SS (out folder ``speed_try2``), on
``phy_tx_ready`` into the output register::

   0.4500    0.7043 v input external delay
   0.0297    0.7355 v hold5079/Y (BUFx2_ASAP7_75t_R)
   0.0284    0.7639 v hold5080/Y (BUFx2_ASAP7_75t_R)
   ...
   0.0257   slack (MET)

Two hold buffers of the capture mode sat on the port net ahead of every
output register, and the framer's frame counters had +30.6 ps. The
patch's logic was not the limit, the repair margin was.

Layout C repairs setup to a 40 ps margin after the tree and after global
routing (``speed/settings.tcl``). The tree still took 46 ps, which the
repair could not win back on the port path, but the framer came to
+83.2 ps and the ring to +100.1 ps. The port net itself carries no hold
buffer now, but two still sit behind the first gate of the load enable,
so the worst path at sign-off is again ``phy_tx_ready`` (+48.8 ps)::

   0.4500    0.7033 v input external delay
   0.0179    0.7241 v input3826/Y (BUFx6f_ASAP7_75t_SL)
   0.0249    0.7490 v _087159_/Y (OR3x1_ASAP7_75t_SL)
   0.0299    0.7790 v hold5282/Y (BUFx2_ASAP7_75t_R)
   0.0304    0.8093 v hold5283/Y (BUFx2_ASAP7_75t_R)
   ...
   0.0001    0.9299 ^ u_tx.phy_tx_data[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

Global routing of layout C left 18 tracks of overflow on 15 gcell edges
(release 2.0: 8 on 6). The congestion report puts the six worst edges in
one row at y = 35.3 um, x = 100.9 to 110.0 um, just above the register
files' top edge, where the ring and FIFO nets turn towards the macro pin
channels. Detailed routing cleared them with no violation, as it did for
release 2.0, so no change was made for them. Layout C is release 3.0.

2. Sign-off
===========

``signoff run signoff/bindweed_iqs_speed.toml --record`` on layout C (out
folder ``speed_try3``, commit ``6fd100e``) passed 27 checks and failed one,
mutants, and wrote the configuration's rows to ``runs/signoff.csv``::

   FAIL  mutants      1 of 2 items passed, 2135 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL bindweed_iqs_speed (not signed off): 27 passed; failed: mutants

Every timing, layout, power and bench check passed, with the goals
(``period_lclk_hs_ns`` 0.8333 ns, at most 0.8334; ``power_mw`` 23.46 mW,
at most 30). The control set caught 19 of 20. Of the five survivors of the
whole draw, four are those of release 2.0's default draw (design
specification, section 13), and one is new: ``closing`` stuck at 0 in the
logic of the ``FRAMES`` high half, which then never steps. The sign-off's
runs close fewer than 65,536 frames, so no run of the locked bench can see
it, and the lines that step the high half are the two that coverage finds
uncovered in the framer. The ``FRAMES`` wrap check outside the sign-off
rejects exactly that change (``make frames_wrap_split_case``: FRAMES reads
ffff0000 after 7 frames). The bench is locked for release 3.0, so the item
stands in ``signoff/pending`` for a bench release after 3.0, and the
release 3.0 configuration ends SIGNOFF OPEN, not PASS. The figures below
are the sign-off's, at SS unless stated.

.. table:: Release 3.0 against release 2.0

   =============================  ==========================  ==========================  =============
   Figure                         Release 2.0 (1.0 GHz, r19)  Release 3.0 (1.2 GHz)       Limit
   =============================  ==========================  ==========================  =============
   Setup slack                    +57.1 ps                    +48.8 ps                    0 or more
   Hold slack, FF                 +19.9 ps                    +20.7 ps                    0 or more
   Worst setup path               Gray bound                  ``phy_tx_ready`` to output  \-
   Gray bound (300 ps) slack      +57.1 ps                    +56.5 ps                    0 or more
   Utilization, routed            61.5%                       61.7%                       \-
   SLVT share                     1.99%                       1.98%                       35% or less
   Cells placed                   57,272                      57,789                      \-
   Signal wire                    341,116 um                  340,627 um                  \-
   Power at the workload (TT)     22.80 mW                    23.46 mW                    30 mW or less
   Register files                 14.00 mW                    13.97 mW                    \-
   Clock network                  2.41 mW                     2.66 mW                     \-
   Static drop, VDD / VSS         0.34% / 0.24%               0.40% / 0.35%               3% each
   Router violations, DRC         0, 0                        0, 0                        0
   Lines, branches covered        99.78%, 99.74%              99.59%, 99.52%              90% each
   Mutants caught, all / control  26/30, 19/20                25/30, 19/20                85% each
   =============================  ==========================  ==========================  =============

3. Own checks
=============

Every own check passed on the routed netlist (``make speed_checks
speed_enables speed_equiv``, and ``make speed_bench SPEED_BENCH_NS=1.0``,
whose twelve runs pass at 1.0 ns as well): the floorplan and scan targets
of the placed view, the scan shift through all eight chains, the four-state
reset, the
gear switch both ways under traffic at 833.3 ps on the synthesized and
routed netlists from a zero and two random starts, the clock targets in
all four modes, the gate enables at SS and FF, and the equivalence of the
placed netlist to the patched RTL (EQUIVALENT). The cases rejected the
faulty floorplan, the gear mux without its interlock and a gear-switch run
at 1 ps precision.

.. table:: Clock targets of release 3.0 (routed)

   ===================================  ===============  ===============
   Figure                               Release 3.0      Limit
   ===================================  ===============  ===============
   Skew per domain, macro pins counted  29.4 ps (scan)   80 ps
   lclk insertion, high / low gear      234.9 / 233.8    380 ps
   dfe_clk insertion                    301.6 ps         350 ps
   Gray bus skew, both gears            107.7 ps         400 ps
   Gear-switch pulse, both netlists     416.650 ps       416.65 ps
   Gate enables, setup SS / hold FF     +267.9 / +49.7   0 or more
   ===================================  ===============  ===============

The gear-switch run simulated 833.300 ps in high gear and no pulse came
out narrower than 416.650 ps, with 58 packets and 3,015 beats on every
netlist and none lost.

4. Duty cycle and PHY ports
===========================

The running link clock at SS, from the late arrivals of both edges of a
50% source, is given by kind of sink. The tree keeps the high phase and
loses 14.5 ps of the low phase, as run r23 found for the release 2.0
sources.

.. table:: Narrowest link clock phases at SS, high gear (period 833.3 ps)

   ======================  =========  =========
   Sinks                   High       Low
   ======================  =========  =========
   Registers               427.2 ps   402.2 ps
   Register-file pins      426.9 ps   402.5 ps
   Register-file gates     425.3 ps   406.2 ps
   ``phy_clk``             429.4 ps   403.9 ps
   ======================  =========  =========

The registers' Liberty minimum pulse width is 48 to 81 ps at the slews of
the tree, and the register files give a minimum period of 157 ps and no
minimum pulse width. The sign-off's slack check, which holds the minimum
pulse width, passed with no item open.

The PHY ports were timed against ``lclk_hs_phy`` and ``lclk_ls_phy`` with
their budgets counted from ``phy_clk`` at its pin
(``make speed_check_clock_targets``).

.. table:: PHY ports against phy_clk, high gear

   ======  ===========  ===========  ===========  ===========
   Group   Setup SS     Hold SS      Setup FF     Hold FF
   ======  ===========  ===========  ===========  ===========
   output  +189.1 ps    +99.0 ps     +306.1 ps    +39.9 ps
   ready   +47.3 ps     +147.2 ps    +180.6 ps    +73.7 ps
   rx      +97.8 ps     +134.2 ps    +227.0 ps    +58.5 ps
   ======  ===========  ===========  ===========  ===========

``phy_clk`` arrives 48.3 ps after the mean link register at SS (27.5 ps
at FF). In low gear every PHY group keeps more than 530 ps of setup.

5. Hand-off
===========

``make speed_handoff`` wrote the views of release 3.0 from the routed
layout with the release 3.0 constraints and checked them (commit
``907ed00``, after the release 1.0 to 2.0 hand-offs that it chains): the
abstract and the pin file equal release 2.0's byte for byte, the twelve
SDCs (four modes at SS, TT and FF) each time to their source's figures
with a largest difference of 0.0000 ps, and the six timing models hold
the routed timing of their mode and corner within 1.21 ps on every
checked arc (0 of the view checks failed). The sign-off derates, which
the models leave to the chip, move those arcs by up to 22.0 ps, and the
one clock-to-output arc a port lies up to 23.6 ps above the routed
minimum, as in the earlier releases.

6. Not done
===========

No ECO stage was needed, since layout C met every timing and layout check
as routed. The review draws of the mutants (seeds 2 to 6) were not run on
the release 3.0 sources, and ``signoff run --release`` was not run, since
the pending mutants item keeps it from passing.
``phy_tx_ready`` remains the worst path: the patch leaves it driving only
the load enable of the output register, but synthesis still merges the
reset and the idle term into that enable and spreads the data multiplexer
over three to four gates, so the path has four levels.
