.. ----------------------------------------------------------------------------
.. r02_taps_five.rst : TAPS set to 5 and outline refrozen
.. ----------------------------------------------------------------------------

=====================================
r02: TAPS set to 5, outline refrozen
=====================================

The requirements accept 4 to 8 taps and plan about 50,000 cells. At TAPS = 6
the design had 55,492 cells (r01). A synthesis at TAPS = 5 gave 50,262,
which is the nearest to 50,000 (TAPS = 4 would give about 45,000), so the
default became 5 and the outline was derived again from that synthesis.

.. table:: Outline

   ==================  ==================  ==================
   Figure              TAPS = 6 (r01)      TAPS = 5 (r02)
   ==================  ==================  ==================
   Cells               55,492              50,262
   Cell area (LEF)     7,941 um2           7,177 um2
   Core                173.718 x 108.54    167.184 x 104.49
   Placed utilization  59%                 59.3%
   ==================  ==================  ==================

Placed timing at SS after the stage's setup repair, with ideal clocks.

.. table:: Slack after detailed placement (ps)

   ==============  ==============  ==============
   Clock           Before repair   After repair
   ==============  ==============  ==============
   lclk_hs_gated   -116            +184
   lclk_ls_gated   +466            +766
   dfe_clk         +75             +220
   pclk            +4,408          +4,439
   scan_clk        +3,221          +3,488
   ==============  ==============  ==============

The floorplan check passed (eight chains of one domain each, 8,692 scan
flops). Not checked in this run: hold, clock tree, routing.
