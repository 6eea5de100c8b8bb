.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : first full synthesis and placement
.. ----------------------------------------------------------------------------

===========================================
r01: first full synthesis and placement
===========================================

The whole design was synthesized at the planned TAPS = 6 and placed on an
outline derived from that synthesis at 54% utilization. The count came to
55,492 cells (9,563 registers), 11% over the planned 50,000, with the four
resamplers holding 28,518 of them.

.. table:: Cells by unit (TAPS = 6, gates counted with the first register they feed)

   ===================  ======
   Unit                 Cells
   ===================  ======
   resamplers           28,518
   packers              8,456
   coefficient table    3,589
   framer               3,124
   replay ring          2,828
   compressors          2,408
   dfe bridge           1,670
   carrier FIFOs        1,656
   transmitter          1,363
   other                1,880
   ===================  ======

Before the placement stage's setup repair, ten link endpoints missed by up to
116 ps, all starting in the framer, where the carrier select fans out to the
FIFO read-data mux over a long wire. After repair every clock met.

.. table:: Slack after detailed placement (ps, SS, ideal clocks)

   ==============  ==============  ==============
   Clock           Before repair   After repair
   ==============  ==============  ==============
   lclk_hs_gated   -113            +142
   lclk_ls_gated   +469            +724
   dfe_clk         +42             +301
   ==============  ==============  ==============

The count decided the tap number (run r02). Not checked in this run: hold,
clock tree, routing.
