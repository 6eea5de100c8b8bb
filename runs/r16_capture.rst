.. ----------------------------------------------------------------------------
.. r16_capture.rst : release 1.2 scan capture timing and hold fix
.. ----------------------------------------------------------------------------

===========================================================
r16: release 1.2, scan capture timed and fixed on r13
===========================================================

Release 1.2 adds the scan capture mode (``constraints/capture.sdc``) to the
sign-off and fixes what it showed on the routed layout of release 1.1 (run
r13) by a scripted ECO (``capture/``). The sources, bench and synthesis are
release 1.1's. The rebuilt release 1.1 DEF had the SHA-256 of run r15
(``3500dc05...``), which ``check_eco_def`` requires before the fix starts.
The figures come from the scripts of commit ``52c2af6``, timed by
``signoff/bindweed_iqs_capture.toml`` and by ``capture/capture_classes.tcl``
(``make capture_classes_before`` and ``make capture_classes``), which
reports paths by launching and capturing clock tree, one session a mode
and corner.

1. Expected crossings
=====================

In capture every domain runs on ``scan_clk``, and the crossings of the
design specification, section 3, become paths from one clock tree to
another. Before the first capture timing was read, the RTL gave the counts
below for the first-stage and held-data registers that another tree feeds.
The reset-state synchronizers (eight in the FIFOs, two in the bridges) were
expected untimed, since test mode holds every reset synchronizer output
released and their inputs are constant. The gear select and the gear in use
stay on the gear clocks and keep the bounds of shift. The register files
have no arc between their ports, so they add no crossing path.

.. table:: Crossing endpoints in capture, expected and found (FF)

   ============  =================================================  ========  =====  ================
   From, to      Registers                                          Expected  Found  Worst hold
   ============  =================================================  ========  =====  ================
   dfe, link     closed-packet Gray count, 4 FIFOs of 7 bits        28        28     +31.6 ps
   link, dfe     read pointer Gray, 4 FIFOs of 8 bits               32        32     +26.6 ps
   dfe, pclk     acknowledge 1, state 6, read data 32               39        39     +27.1 ps
   link, pclk    acknowledge 1, state 7, read data 32               40        40     +26.0 ps
   pclk, dfe     request 1, command and configuration 128           129       109    +29.7 ps
   pclk, link    request 1, command and configuration 80            81        48     +24.7 ps
   ============  =================================================  ========  =====  ================

"Found" counts the endpoints with a timed path from the other tree; four
more on each FIFO side and one on each bridge have the other tree in their
fan-in but take a constant, as expected. The bridges came out with fewer
held-data endpoints than the RTL declares, because synthesis removed the
configuration and write-data bits that no register reads (no field above
bit 15, for example). Every crossing met hold by 24 ps or more, with no
exception in the mode.

2. First timing
===============

``signoff run --only timing,crossings`` on the configuration with the
release 1.1 layout (out folder ``cap_first``) timed all four modes. The
three modes of release 1.1 passed as before, and capture failed hold at
FF only, on the PHY receive inputs::

   FAIL  slack        83 of 84 items passed, 256 s
           fail hold/capture/FF: -0.004037 ns (at least 0), phy_rx_symbol[14] to u_tracker.rx_kind[1]$_DFF_P_/D; 6 of 18223 endpoints miss, by 0.01705 ns in all
           pass hold/capture/SS: 0.03132 ns (at least 0), phy_rx_symbol[7] to u_tracker.rx_value[7]$_DFF_P_/D
           pass setup/capture/SS: 0.62194 ns (at least 0), u_clocks.u_gear.hs_enable$_DFF_P_/QN to u_clocks.u_gear.u_gate_hs.u_icg/ENA
   PASS  crossings    14 of 14 items passed, 173 s

The worst path starts at the pin with the tester's minimum delay of zero,
counted from the mean ``scan_clk`` arrival over every register (152.4 ps
at FF), and ends at a link register clocked at 185.6 ps::

   0.0000    0.1524 v input external delay
             0.1973   data arrival time
   0.0025    0.1856 ^ u_tracker.rx_kind[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             0.2014   data required time

The dfe tree holds three quarters of the registers and arrives earliest,
so the mean lies below the link tree's, and the tracker's receive
registers, fed straight from their pins, have almost no data delay. The
table gives each tree's ``scan_clk`` insertion in test mode and the worst
hold path of each class at FF; the class of an endpoint is that of its
worst path.

.. table:: scan_clk insertion in test mode (mean over the tree's clock pins)

   ==========  =====  ========  ========
   Tree        Sinks  FF        SS
   ==========  =====  ========  ========
   link        1,907  185.9 ps  292.4 ps
   dfe         6,518  172.4 ps  281.6 ps
   pclk        465    180.5 ps  294.5 ps
   ==========  =====  ========  ========

.. table:: Worst capture hold at FF by class, release 1.1 layout

   ==================  =========  =======  ==========
   Class               Endpoints  Failing  Worst
   ==================  =========  =======  ==========
   dfe, dfe            12,670     0        +16.5 ps
   dfe, FIFO macro     288        0        +20.6 ps
   link, link          3,599      0        +18.5 ps
   link, ring macro    352        0        +22.0 ps
   pclk, pclk          794        0        +21.6 ps
   crossings           (table 1)  0        +24.7 ps
   ports to dfe        137        0        +22.2 ps
   ports to pclk       30         0        +9.1 ps
   ports to link       38         5        -2.8 ps
   registers to ports  62         0        +74.6 ps
   ==================  =========  =======  ==========

The project's extraction gave five misses where the sign-off's gave six,
and both put the same registers at the bottom, within 1.2 ps.

3. Fix
======

From that report eleven cells were expected: the eleven capture endpoints
below 5 ps of hold at FF, all receive registers of the link tracker
(``rx_kind``, ``rx_value``, ``rx_epoch``, ``rx_valid``), each with one
delay cell of about 10 ps, and the 22 nets on either side of them. The
margin of 5 ps covers the extraction difference above and the reroute. The
release 1.2 configuration holds these as goals (11 cells added, none
moved, 22 nets rerouted).

``make capture`` runs three stages on the rebuilt release 1.1 database.
The first opens it with the FF libraries alone and its SPEF, finds the
endpoints by ``find_timing_paths -path_delay min -slack_max 5``, inserts a
``BUFx2_ASAP7_75t_R`` before each endpoint pin at the register's place,
clears the fillers around it, legalizes with every released cell locked,
refills, and destroys the wires of the touched nets inside an incremental
global route. One cell an endpoint was enough: a second round found no
endpoint still short. The second stage routes the nets without wires (0
violations), and the third checks the grid, writes DEF and SPEF and a
placed view for the floorplan check. Every delay cell lies within 0.9 um
of its register (``build/capture/pnr/capture_place.rpt``). No delay cell
sits on a Gray bus or in a crossing's path, so the Gray pointer skew and the
crossings' bounds are those of release 1.1.

4. Sign-off
===========

The release 1.2 configuration's timing, frozen and goal checks passed on
the fixed layout (out folder ``cap_fix1``)::

   PASS  frozen       6 of 6 items passed, 103 s
   PASS  slack        84 of 84 items passed, 183 s
   figures: period_ns=1 setup_slack_ns=0.056864 hold_slack_ns=0.005186 timed_endpoints=73210 exceptions=70 excepted_endpoints=2006 max_delays_ns=19.934
   cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

The whole sign-off of the configuration (out folder ``cap_full1``) passed
29 checks, with antenna, rebuilt, levels and faults not applicable, and
failed only ``record``, since ``runs/signoff.csv`` had no row for the new
configuration yet. The release run of this record's closing section writes
those rows with ``--record``.

5. Own checks
=============

``make capture_checks`` passed on the release 1.2 layout: floorplan and
scan targets on its placed view (``0 checks failed``), scan shift through
all eight chains (``SCAN PASS``), four-state reset (``XPROP PASS``), gear
switch (``GEAR PASS``, 500 ps narrowest pulse) and the clock targets in all
four modes (``CLOCK TARGETS PASS``), with the Gray pointer skew in both
gears unchanged (98.1 ps worst at SS). In capture the skew over all three
trees together is 39.7 ps at SS and 28.3 ps at FF against 80 ps.

6. Before and after
===================

The table sets the release 1.1 layout (run r13, and capture timed on it in
``cap_first``) beside release 1.2 (``cap_fix1``, ``cap_full1`` and the own
checks of section 5).

.. table:: Release 1.1 and release 1.2

   ==========================================  ==================  ==================
   Figure                                      Release 1.1         Release 1.2
   ==========================================  ==================  ==================
   Capture hold, FF                            -4.0 ps (6 miss)    +5.2 ps
   Capture hold, SS                            +31.3 ps            +37.7 ps
   Capture setup, SS                           +621.9 ps           +621.9 ps
   Setup slack, SS (all modes)                 +56.9 ps            +56.9 ps
   Hold slack, FF (functional and shift)       +15.8 ps            +15.8 ps
   PHY receive setup, high gear SS             +323.3 ps           +297.7 ps
   PHY ports, worst setup / hold               +175.9 / +42.7 ps   +175.9 / +45.0 ps
   Gray pointer skew, worst                    98.1 ps             98.1 ps
   Clock skew per domain, worst                39.7 ps             39.7 ps
   lclk insertion, high / low gear             223.8 / 221.3 ps    223.8 / 221.3 ps
   dfe_clk insertion                           282.9 ps            282.9 ps
   Static IR drop, worst rail                  0.88%               0.88%
   DRC                                         0                   0
   Cells placed                                56,646              56,657
   Wire length                                 310,171 um          310,191 um
   Power                                       59.46 mW            59.47 mW
   ==========================================  ==================  ==================

7. What failed on the way
=========================

* ``make -n capture`` ran the first stage: its recipe calls ``$(MAKE)`` for
  the DEF check, and with the single-shell recipes make runs such a recipe
  even under ``-n``.
* The first place stage estimated parasitics after the first round, which
  replaced the extracted ones of every net, and then found three endpoints
  still short and inserted a second cell; the released nets now keep their
  SPEF and the new short nets are timed without wire. The same stage lost
  track of the new nets, whose names the insertion suffixes with a number;
  they are now taken from the new cells' pins.
* Counting crossings with path queries from every register of one tree to
  every register of another had not finished after 40 minutes. The report
  now finds crossing endpoints from their fan-in and takes the worst path
  from the other tree among each endpoint's own paths (about one minute).
* The release 1.1 synthesis stamp followed the bench as well as the RTL, so
  a bench change rebuilt the ECO layout (deterministically, with the same
  DEF); it now follows the RTL and the RTL patch only.

Not checked here: the sign-off's DRC checked 40 of the die's 198 windows,
as in every run, and whether a window holding a delay cell was among them
was not looked at.
