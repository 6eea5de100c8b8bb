.. ----------------------------------------------------------------------------
.. r08_phy_clock.rst : PHY budgets from phy_clk and the link clock's duty
.. ----------------------------------------------------------------------------

==============================================
r08: PHY budgets from phy_clk, link clock duty
==============================================

The PHY launches and captures on ``phy_clk``, but the functional modes
counted its budgets from the mean arrival of the link registers, and the
forwarded clocks ``lclk_hs_phy`` and ``lclk_ls_phy`` timed nothing. From
commit ``796be72`` the PHY outputs, ``phy_tx_ready`` and ``phy_rx_*`` take
their delays (400 and 450 ps in high gear, 640 and 720 ps in low gear,
minimum 0) against the forwarded clock at its pin. The sign-off's timing
checks on the unchanged layout of r06 (``--only
sdc,slack,constrained,clocks,exceptions``) passed with these budgets, so
the command judges them.

The flow constraints took the same reference in high gear. Their first
run showed 36 paths from low-gear registers to the PHY outputs at -529.9
ps, which the repair had been chasing. ``lclk_hs_phy`` now joins its gear
in the physically exclusive group and the functional side of the test
group, and the flow's last figures match sign-off's again.

The narrowest high-gear pulse at the leaves was 470.1 ps at SS. The late
arrival of both edges was traced stage by stage from the ``lclk_hs`` port
to ``phy_clk`` on the routed layout of r06, and again once both fixes
below were in (commit ``8b7d325``). Each stage widens the high pulse by
the amount given, since every stage's fall delay exceeds its rise delay.

.. table:: Widening of the high pulse by stage, SS (ps)

   ================================  =============  ==============
   Stage                             r06            Final
   ================================  =============  ==============
   Port tree to the gear gate        5.7            2.3
   Gear gate (ICGx2, RVT)            1.2            1.4
   Gear OR gate                      8.4 (RVT)      3.0 (SLVT)
   Link test mux (AO22x2)            8.5 (RVT)      3.5 (SLVT)
   Link tree buffers                 6.0            3.3
   PHY clock buffer                  4.6 (BUFx4)    0.8 (BUFx4f)
   Total at phy_clk                  34.4           14.3
   ================================  =============  ==============

Two fixes were made where they cost nothing else. The gear OR gate, the
link test mux and the PHY clock buffer are swapped for flavours with closer
rise and fall delays before the tree is built (commit ``87b3672``). The
gear mux, the link test mux and the link reset synchronizers, which the
placer had drawn 130 um west towards the scan and configuration ports, are
fenced beside the link clock pins during global placement (commit
``8b7d325``), so that the link clock no longer crosses the die twice.

.. table:: Link clock figures, high gear

   ===================================  =========  =========  ==========
   Figure                               r06        Flavours   Root moved
   ===================================  =========  =========  ==========
   Narrowest leaf pulse, SS             470.1 ps   481.8 ps   486.5 ps
   Narrowest leaf pulse, FF             487.6 ps   491.0 ps   494.5 ps
   phy_clk high / low at SS             534 / 466  519 / 481  514 / 486
   Link insertion, SS                   292.0 ps   272.9 ps   218.0 ps
   ===================================  =========  =========  ==========

The remaining widening is spread over every stage, the largest share in
the OR gate and the test mux, whose RTL cells fix their function. The
requirement judges the gear mux without delays, where the narrowest pulse
is 500 ps, and no limit applies to the routed figure.

The routed figures of this record come from the clock targets
(``make check_clock_targets``) on the layouts of each commit. The final
layout, with the register-file grid of run r09 as well, is signed off in
run r10, whose figures the README gives.
