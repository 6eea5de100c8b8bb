.. ----------------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ----------------------------------------------------------------------------

==========================
Bindweed-IQS design review
==========================

1. Findings on the plan
=======================

The plan was reviewed against the requirements alone by working concrete
cases through it. Each finding below gives the failing case, its severity,
the change made and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``).

.. table:: Findings R1 to R10

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   R1    high      A registered ``phy_tx_ready`` loads the next    ``phy_tx_ready`` drives the output register's   every bench run with random ready drops,
                   beat a cycle late after a ready drop, so one    hold enable directly, and a skid buffer lets    scored beat by beat; setup of the
                   beat is lost and the next is sent twice.        the ring reader stall on a registered copy.     ``phy_tx_ready`` path in func_hs and func_ls
   R2    high      A reset of one domain alone reset one FIFO      Each carrier FIFO is flushed while either side  ``test=resets``: ``dfe_rst_n`` and
                   pointer, so the reader resent old words and     is in reset, and the packer, framer and open    ``link_rst_n`` alone in mid-traffic, every
                   packet boundaries shifted under a good CRC.     frame restart with it.                          later packet checked against the model
   R3    high      Toggle handshakes reset with their own domain,  Four-phase handshakes with an arming rule       ``test=resets``: each reset alone after odd
                   so ``presetn`` alone could start a transfer.    (plan section 10.1).                            and even numbers of writes
   R4    high      In shift only ``scan_clk`` was timed, so the    ``lclk_hs`` and ``lclk_ls`` are defined in      sign-off early check and full timing in shift
                   gear-mux flops had no clock.                    shift for the gear-mux flops only.
   R5    high      The reader could send a frame still being       The reader sends only closed frames, so a       ring pipeline model; ``test=replay``
                   written, so empty frames went out after reset.  writer abort never reaches the link.
   R6    medium    A change of B left a partial packet of the old  Packets are published only when closed, and B   ``test=blocks``
                   size in the FIFO.                               is applied only when the carrier is idle.
   R7    medium    Four beats for every ring word, including the   Each frame entry holds the length in beats,     ``test=workload`` figure
                   padding of the last word, cost 2.5% of the      and the next frame's first word is fetched      ``link_beats_per_kcycle`` (goal 995)
                   link.                                           early.
   R8    high      A full window looked safe, but ring room only   The window is the whole ring, and the           ``test=replay``: NAK at the largest round trip
                   returns one modem round trip after the replay   specification bounds the modem round trip for   in each gear and after each gear switch, with
                   starts, so the FIFOs overflow at 3.33 us.       each gear (plan section 12).                    no FIFO overflow
   R9    medium    Four replay banks with their channels did not   The link area is the east third, and macros     first floorplan and placement with its
                   fit in a quarter of the width.                  stand in pairs facing a 6 um channel.           picture; CI floorplan check
   R10   medium    With annotated delays the running clock shows   The gear-switch simulation judges the switch    gear-switch netlist simulation; sign-off
                   493 ps pulses, so the 500 ps promise had no     logic without delays, and duty-cycle            pulse-width check
                   margin.                                         distortion is reported from routed timing.
   ====  ========  ==============================================  ==============================================  ==============================================

2. Findings of the second review
================================

A second reading of the plan found the cases below. Each is handled in the
specification as stated.

.. table:: Findings S1 to S6

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   S1    high      A published word pointer jumps by a whole       The FIFO crosses a Gray count of closed         design structure (count steps by one);
                   packet, so several Gray bits change at once     packets, which steps by one, and the reader     Gray bus skew bound in every mode
                   and a sampling reader can see a short count.    derives the words from it and B.
   S2    high      No port carried the switched link clock, so a   ``phy_clk`` forwards the link clock to the      ``test=gearswitch``: the bench's PHY runs on
                   PHY on either gear clock lost or repeated       PHY, and the PHY ports are timed against it.    ``phy_clk``
                   beats at a gear switch.
   S3    high      After ``link_rst_n`` alone the modem kept its   Restart frames after link reset, answered by    ``test=resets``: the modem model is not reset
                   sequence number and credits, so the link        RSTACK with the full credit (plan 9.6).         with the link
                   could never resume.
   S4    high      A frame aborted by a FIFO flush had used a      Sequence number and credit are committed only   ``test=resets``: ``dfe_rst_n`` while a frame
                   sequence number and a credit, so NAKs repeated  when the frame closes.                          of that carrier is written
                   without end.
   S5    high      ``presetn`` during a toggle handshake made the  Four-phase handshakes, the destination armed    ``test=resets``: ``presetn`` during a
                   request circulate and repeat false writes.      only after it has seen the request low.         configuration write
   S6    medium    A disabled carrier kept its open packet, which  Disabling a carrier discards its resampler,     ``test=blocks``
                   joined the new stream after a change of B.      compressor and open-packet state.
   ====  ========  ==============================================  ==============================================  ==============================================

3. Findings of the models and checks
====================================

The protocol models and the project's own checks found the cases below
after the plan was fixed. Each is now handled as stated.

.. table:: Findings M1 to M8

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   M1    high      A repeated restart frame drew a second RSTACK   RSTACK is taken only while restarting and only  message model; ``test=protocol`` (CE1)
                   after the restart had ended.                    with the block's own epoch.
   M2    high      A stale RSTACK from an earlier restart ended a  Restart frames and RSTACK carry an epoch bit    message model; ``test=protocol`` (CE2)
                   later one, breaking credit conservation.        that link reset does not clear.
   M3    high      An epoch toggled on every reset aliased after   The epoch toggles only on a link reset outside  message model; ``test=protocol`` (CE3)
                   two resets in a row.                            a restart.
   M4    medium    After a timeout, a valid ACK fell outside       ACK and NAK act on any frame still in the       message model; ``test=protocol`` (CE4)
                   front to window and a later NAK had no rule.    ring.
   M5    high      A registered start decision lagged the credit   The framer waits two cycles after a close or    ring pipeline model; ``test=protocol`` (CE5)
                   count, so a frame could start with no credit.   abort, and the ring counts reserved credit.
   M6    medium    An RSTACK in the first working cycle after      A restart frame still pending when the restart  ``test=resets``
                   link reset was followed by a restart frame.     ends is dropped.
   M7    medium    ``phy_tx_sop`` and ``phy_tx_eop`` were unknown  Both load only with an accepted beat.           four-state reset check on RTL and netlists
                   while idle after reset in four-state runs.
   M8    medium    ``phy_clk`` stayed unknown in every four-state  The gear-mux handover flag is reset by the APB  four-state reset check on RTL and netlists
                   netlist run, since no gear-mux flop was reset.  reset in the high gear clock.
   ====  ========  ==============================================  ==============================================  ==============================================

The restart epoch is not reset, because it must survive a link reset. A
four-state run therefore shows the epoch bit of restart frames (bit 0 of
``phy_tx_data``) unknown until a random or real power-up value is given,
and the link does not come up in a four-state simulation. Every control
output is defined.

4. Findings on the release 2.0 change
=====================================

The register-file clock gating of release 2.0 was reviewed against the
requirements and the plan by working it through traffic in both gears,
reads with held data, shift and capture, each reset alone, gear switches
under traffic, the NAK bound, drop, area and the power arithmetic. No
failing case was found. One figure was corrected and the margins that the
layout must keep were named.

.. table:: Findings P1 and P2

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Case                                            Fix or reason for none                          Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   P1    low       The FIFO word rate left out that a packet       Figures corrected to 36.5 M words/s in the      ``make port_duty`` on the workload, stated
                   starts on a word boundary: eight blocks are     FIFOs and 153.6 M in the ring (specification,   before the first layout's power was read (run
                   18.5 words, stored as 19.                       section 16.2); the estimate stays 23.5 mW.      r19, section 1); ``power_mw`` of the release
                                                                                                                   2.0 sign-off
   P2    medium    No failing case, but each macro clock pin now   No plan change. The tree hangs each gate where  ``make gating_enables`` (every gate, four
                   has a gate ahead of it, the headrooms on        the macro buffer stood, and an enable that      modes, SS and FF) and the sign-off's slack
                   insertion, skew and setup are small, and every  missed would be fixed in the RTL at its cause.  check; ``make gating_check_clock_targets``
                   enable must meet the gate's setup one gate                                                      (skew and insertion with macro pins, four
                   delay ahead of the macro pin.                                                                   modes) (run r19)
   ====  ========  ==============================================  ==============================================  ==============================================

5. Findings on the release 3.0 change
=====================================

The 1.2 GHz speed grade of release 3.0 was reviewed against the
requirements, the plan and the locked limits by recomputing its budgets
and working gear switches, resets, shift, capture, hold on the shared
tree, the loss of duty cycle in the link tree, power and area through the
change. Four findings were shown, none against the register or port
budgets.

.. table:: Findings Q1 to Q4

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Case                                            Fix or reason for none                          Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   Q1    high      At 1.2 GHz each steady high-gear phase is       The 500 ps bound stays the target of the 1.0    ``make speed_check_gear_switch`` on the
                   416.65 ps, so a gear-switch simulation held to  GHz releases. Release 3.0 states its own by     synthesized and routed netlists, both ways
                   500 ps fails on its first high-gear cycle.      the same rule, half the faster gear period      under traffic (run r24); the README's release
                                                                   (416.65 ps), shown beside the 500 ps.           3.0 column
   Q2    medium    A bound of 416.7 ps lies above the exact half   The simulation runs at 833.3 ps with 10 fs      ``check_gear_switch`` reads exact pulses and
                   period, and at the bench's 1 ps precision the   precision everywhere, and the netlist check     the simulated period from a probe, and
                   half period rounds to 417 ps, so the clock      holds every pulse to exactly half the period    ``check_gear_switch_precision_case`` rejects a
                   runs at 834 ps, not at the signed-off 833.3.    it simulates.                                   1 ps run; the release 3.0 sign-off's bench
                                                                                                                   runs at 10 fs, each run printing its period
                                                                                                                   (run r24)
   Q3    low       The plan's port table has no ``phy_clk``, so a  No design change: ``phy_clk`` has been          the release 3.0 sign-off's sdc and
                   constraint on a forwarded clock could match     forwarded since release 1.0 and is timed as     constrained checks in func_hs and func_ls;
                   nothing or fall outside the locked limits.      ``lclk_hs_phy`` and ``lclk_ls_phy``, which the  PHY port timing from both forwarded clocks
                                                                   locked ``lclk_hs*`` and ``lclk_ls*`` limits     at SS and FF in ``make
                                                                   match.                                          speed_check_clock_targets`` (run r24)
   Q4    low       Workload power rises from 22.80 mW to about     The release 3.0 integration notes give the      ``power_mw`` and the static drop of the
                   24.6 mW, about 8% more supply current, and the  workload power and the measured static drop     release 3.0 sign-off; integration notes,
                   chip's share of the drop limit is built on the  beside the clock.                               release 3.0 section
                   block's figure.
   ====  ========  ==============================================  ==============================================  ==============================================

6. Findings on the release 4.0 change
=====================================

The compact derivative of release 4.0 was reviewed against the
requirements, the whole plan and the release 3.0 scripts and records. The
outline, utilization, pin pitch and macro-row figures were recomputed, and
the spare cells were followed through scan, the clock trees, the checks,
the static drop and a later metal-only change. Three serious findings and
four minor ones were shown. The area, pin-pitch and macro-row arithmetic
was found sound.

.. table:: Findings D1 to D7

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Case                                            Fix or reason for none                          Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   D1    high      At the 54% starting utilization of the          The 54% rule stays the outline rule of          ``make compact_check_floorplan`` (60% to 80%,
                   floorplan rule a 16,000 um2 outline holds at    releases 1.0 to 3.0. The outline of release     70.0% placed) with the 50% to 70% of the
                   most 8,044 um2 against 9,424 um2 of cells and   4.0 follows from the chip's area, its starting  earlier releases unchanged; the measurement
                   macros, and the floorplan check (50% to 70%)    utilization (63.6%) is derived in the           in the new outline (run r29); placement
                   and the placement density (0.62) reject it.     specification, and each release's check and     density 0.78 (specification, section 15.7)
                                                                   density take their own window.
   D2    high      Scan-type spare flops with tied pins stop the   Spare flops are the plain master, named         the floorplan check's spare rule and scan
                   stitch, fail scan coverage and the scan_en      ``spare_``, never swapped or stitched, and      checks, ``make compact_check_scan_shift``
                   tree check, and with tied clock pins leave      clocked by the tree from an ungated leaf of     through every chain, the sign-off's
                   unclocked registers for the constraint checks.  their area with data tied. The scan scripts     constrained check in all four modes (run
                                                                   and the check select spares by prefix, inert    r30); releases 1.0 to 3.0 rebuilt byte for
                                                                   where none exists.                              byte (``runs/release_defs.sha256``)
   D3    high      The plan read 0.40% of a 3% limit as room for   Release 4.0 holds the static drop to the        the ``ir_drop_pct`` goal of 0.9 in
                   thinning straps, but the integration notes      block's share of 0.9% a rail as a goal. Only    ``signoff/bindweed_iqs_compact.toml``, the
                   leave the block 0.9% a rail; straps thinned to  the core M5 and M7 straps may give way, and     sign-off's grid and drop checks (run r30);
                   1.5% would give the chip 3.6%.                  the M6 straps stay whole over the macros.       integration notes, section 14.2
   D4    medium    A spare list that names the nearest clock leaf  Spare flops are joined to their domain's root   the spare rule's ungated-leaf test and its
                   can point a metal-only change at a leaf behind  before the tree is built, and the list gives    case (``tests/cases/spares_bad``); the
                   a resampler or table-row gate, which stops the  each one's leaf net, clock and arrival at SS    spare list of the hand-off
                   new flop whenever that gate is off.             and FF.                                         (``make compact_handoff``)
   D5    low       The example core of 155.628 x 95.58 um is       Core 154.224 x 96.39 um (2,856 sites, 357       the floorplan check's outline and ratio
                   1.628:1, while every release puts the 1.6:1 on  rows), die 158.544 x 100.71 um, 15,967 um2.     (1.604 by the rows); ``die_area_um2`` of the
                   the core.                                                                                       sign-off
   D6    low       The sign-off configuration was placed in        ``signoff/bindweed_iqs_compact.toml``, with     the release 4.0 sign-off (run r30)
                   ``compact/``, but every other configuration is  the release's own files in ``compact/``.
                   in ``signoff/``.
   D7    low       Denser spare clusters in the link area can      The spare grid stays out of both fence boxes.   the spare rule's fence test and its case;
                   land in the exclusive link-root fence or the                                                    the placed-design check
                   PHY port-register band, which are tight for                                                     (``make compact_ci_checks``)
                   their members.
   ====  ========  ==============================================  ==============================================  ==============================================

7. Defects of release 4.0.1 and their tests
===========================================

Tests at the ports of release 4.0.1, at ``TAPS`` of 5 and 8, showed three
design faults and one wrong figure table. Each fault is mended in release
4.1 and has a bench test that fails on the release 4.0.1 RTL and passes
on release 4.1 (``make respin_bench_delivered`` checks the first half).

.. table:: Defects E1 to E4

   ====  ========  ==============================================  ==============================================  ==============================================
   ID    Severity  Case                                            Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  ==============================================
   E1    high      The packer and the framer took up a new B on    The packer alone sets B, and the framer takes   ``test=bchange +bkeep``: cases a to e, each
                   their own, under different conditions, so a     the packer's B through a synchronizer while     frame's payload checked block by block with
                   gear switch or a reset after a BLOCKS write,    the carrier has no packet waiting (design       zero padding; the B crossing in the
                   or presetn with link_rst_n, misframed every     specification, section 6.4).                    sign-off's crossings check
                   later packet of the carrier under a good CRC.
   E2    medium    presetn 10 to 13 ns after the pclk edge of a    The reset selects the high gear at the mux and  ``test=gearswitch +gearcut``: presetn swept
                   CTRL = 0x100 write cleared the handover after   lets a switch finish; the handover is cleared   from 9.0 to 15.0 ns, longest low phase and
                   the high gate had shut, and phy_clk stopped     only after 24 cycles of reset (design           narrowest phase judged; the gear-switch
                   for 10.5 ns.                                    specification, section 2).                      netlist check (``make respin_checks``)
   E3    high      The timer restarted on every ACK, so a timeout  A timeout is due when the front frame has been  ``test=replay +seed=2 +lostframe``: frame and
                   after a lost frame and NAK came a round trip    out for TIMEOUT cycles, and TIMEOUT resets to   NAK lost at the rated workload with a 2.7 us
                   late and 19 packets were dropped at the rated   3,360 cycles (design specification, sections    round trip, no drop and no lost sample
                   workload with a 2.7 us round trip.              9.4 and 12). Review finding R8 asked for this
                                                                   case.
   E4    low       The clock-target check gave the release 3.0     The check takes the period from the mode's      run r34 on the rebuilt release 3.0 layout;
                   PHY pin windows at a 1,000 ps period.           constraints and fails on a line without it.     the release 4.1 table (integration notes,
                                                                                                                   section 15)
   ====  ========  ==============================================  ==============================================  ==============================================
