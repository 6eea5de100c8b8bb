.. ----------------------------------------------------------------------------
.. r10_final_layout.rst : sign-off of the final layout
.. ----------------------------------------------------------------------------

==================================
r10: sign-off of the final layout
==================================

The layout of commit ``0bce8b7`` holds the PHY budgets from ``phy_clk``
and the link clock changes of run r08, the register-file grid of run r09
and the bchange bench run. ``make signoff`` rebuilt it from synthesis and
ran the whole sign-off and the project's own checks on the routed
netlist. The sign-off's verdict lines, less their notes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  electrical   19 of 19 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  corners      14 of 14 items passed, 216 s
   PASS  slack        63 of 63 items passed, 216 s
   PASS  crossings    11 of 11 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  macros       7 of 7 items passed, 366 s
   PASS  bench        19 of 19 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 413 s
   PASS  drc          3 of 3 items passed, 416 s
   PASS  routing      5 of 5 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  power        7 of 7 items passed, 549 s
   PASS  clocks       27 of 27 items passed, 598 s
   PASS  constrained  26 of 26 items passed, 598 s
   PASS  sdc          33 of 33 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  rtl          7 of 7 items passed, 916 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 21 items passed, 0 s
   SIGNOFF FAIL bindweed_iqs (not signed off): 28 passed; failed: record

The one miss was the record: the new bench figure
``bench_bchange_rounds`` was not yet in ``runs/signoff.csv``. Every other
recorded figure lay within 2% of run r06's. A run of the checks that own
the figures (``--record --only bench,size,slack,sdc,routing,power,goals``)
wrote the file again, and the goals, including the die area of the frozen
outline, passed. The DRC check drew its 40 of 198 windows with the
default seed, and five more draws on the same layout (``--only drc --seed``
2 to 6) passed as well.

The own checks passed on the routed netlist: floorplan and scan targets,
scan shift through all eight chains, four-state reset, the gear switch on
the synthesized and routed netlists (run record ``r10_gear_switch``) and
the clock targets (run record ``r10_gray_skew`` for the Gray buses).

.. table:: r06 against r10

   ===============================  ================  ================
   Figure                           r06               r10
   ===============================  ================  ================
   Setup slack, SS                  +79.0 ps          +62.2 ps
   Hold slack, FF                   +19.3 ps          +17.7 ps
   Skew, worst domain and mode      33.7 ps           39.6 ps
   lclk insertion, high / low gear  292.0 / 290.2 ps  223.8 / 221.2 ps
   dfe_clk insertion                274.9 ps          282.6 ps
   Gray bus spread, worst           100.7 ps          98.1 ps
   Narrowest high-gear pulse, SS    470.1 ps          486.8 ps
   phy_clk high / low, high gear    534.0 / 466.0 ps  512.9 / 487.1 ps
   Static drop VDD / VSS            2.93 / 1.94%      0.77 / 0.88%
   SLVT share                       1.5%              1.6%
   Power                            59.5 mW           59.5 mW
   Wire length                      303,854 um        305,120 um
   ===============================  ================  ================

The PHY ports are timed against ``phy_clk`` at its pin. The clock targets
give the worst path of each port group in each functional mode and corner,
with its slack against the budgets of the mode (ps):

.. table:: Worst PHY paths against phy_clk (run r10)

   =======  ======  ======  ======  ========  ========================================  ========================================
   Mode     Corner  Group   Check   Slack     From                                      To
   =======  ======  ======  ======  ========  ========================================  ========================================
   func_hs  SS      output  setup      392.0  u_tx.phy_tx_data[3]$_DFFE_PP_/QN          phy_tx_data[3]
   func_hs  SS      output  hold        98.0  u_tx.phy_tx_sop$_DFFE_PP_/QN              phy_tx_sop
   func_hs  SS      ready   setup      175.8  phy_tx_ready                              u_tx.phy_tx_data[0]$_DFFE_PP_/D
   func_hs  SS      ready   hold       107.4  phy_tx_ready                              u_tx.abort_pending$_DFFE_PP_/D
   func_hs  SS      rx      setup      323.4  phy_rx_valid                              u_tracker.rx_valid$_DFF_P_/D
   func_hs  SS      rx      hold       102.5  phy_rx_symbol[7]                          u_tracker.rx_value[7]$_DFF_P_/D
   func_hs  FF      output  setup      482.9  u_tx.phy_tx_eop$_DFFE_PP_/QN              phy_tx_eop
   func_hs  FF      output  hold        45.0  u_tx.phy_tx_sop$_DFFE_PP_/QN              phy_tx_sop
   func_hs  FF      ready   setup      335.9  phy_tx_ready                              u_tx.phy_tx_data[0]$_DFFE_PP_/D
   func_hs  FF      ready   hold        50.9  phy_tx_ready                              u_tx.phy_tx_eop$_DFFE_PP_/D
   func_hs  FF      rx      setup      418.3  phy_rx_valid                              u_tracker.rx_valid$_DFF_P_/D
   func_hs  FF      rx      hold        42.7  phy_rx_symbol[13]                         u_tracker.rx_kind[0]$_DFF_P_/D
   func_ls  SS      output  setup      734.0  u_tx.phy_tx_data[3]$_DFFE_PP_/QN          phy_tx_data[3]
   func_ls  SS      output  hold        98.0  u_tx.phy_tx_sop$_DFFE_PP_/QN              phy_tx_sop
   func_ls  SS      ready   setup      487.8  phy_tx_ready                              u_tx.phy_tx_data[0]$_DFFE_PP_/D
   func_ls  SS      ready   hold       107.4  phy_tx_ready                              u_tx.abort_pending$_DFFE_PP_/D
   func_ls  SS      rx      setup      635.4  phy_rx_valid                              u_tracker.rx_valid$_DFF_P_/D
   func_ls  SS      rx      hold       102.5  phy_rx_symbol[7]                          u_tracker.rx_value[7]$_DFF_P_/D
   func_ls  FF      output  setup      825.0  u_tx.phy_tx_eop$_DFFE_PP_/QN              phy_tx_eop
   func_ls  FF      output  hold        45.0  u_tx.phy_tx_sop$_DFFE_PP_/QN              phy_tx_sop
   func_ls  FF      ready   setup      647.9  phy_tx_ready                              u_tx.phy_tx_data[0]$_DFFE_PP_/D
   func_ls  FF      ready   hold        50.9  phy_tx_ready                              u_tx.phy_tx_eop$_DFFE_PP_/D
   func_ls  FF      rx      setup      730.3  phy_rx_valid                              u_tracker.rx_valid$_DFF_P_/D
   func_ls  FF      rx      hold        42.7  phy_rx_symbol[13]                         u_tracker.rx_kind[0]$_DFF_P_/D
   =======  ======  ======  ======  ========  ========================================  ========================================

``phy_clk`` reaches the driver of its pin after the mean arrival of the
link registers, as the table below gives (ps, from the clock port).

.. table:: phy_clk arrival against the link registers (run r10)

   =======  ======  =============  =============  ==========
   Mode     Corner  phy_clk late   phy_clk early  Mean lclk
   =======  ======  =============  =============  ==========
   func_hs  SS              239.3          205.1       195.8
   func_hs  FF              144.4          124.8       119.6
   func_ls  SS              236.8          202.3       193.2
   func_ls  FF              142.7          123.0       117.9
   =======  ======  =============  =============  ==========

The worst setup path is the 300 ps bound on FIFO 3's Gray write count,
which is placement-dependent, and hold is worst at FF on the front-end
input ``fe_c1_i[2]``.
