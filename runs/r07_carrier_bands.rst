.. ----------------------------------------------------------------------------
.. r07_carrier_bands.rst : carrier bands for global placement, dropped
.. ----------------------------------------------------------------------------

===============================================
r07: carrier bands in global placement, dropped
===============================================

The placer alone decides where the front end goes, and in run r06 carrier
3's resampler centred at x = 139 um, inside the link third, while carrier
0's sat below carrier 1's. One try guided each carrier's chain into a band
between its pins and its FIFO macro (commit ``e70fa9b``, on top of
``dbb56cd``, the layout of r06). It was compared with r06 at global route,
with the same seed and settings.

The capture registers, resampler, compressor and packer of carrier c, and
every cell that drives only them, formed one group of about 8,050 cells and
1,250 um2. The coefficient registers, the FIFO logic and all shared logic
stayed free. Each group was fenced into a full-height band under its pins
for the global placement only, sized at the placement density from the
rows read from the database (x = 2.2 to 21.6, 28.5 to 47.8, 54.8 to 77.7
and 84.6 to 114.0 um, with 6.9 um channels), and the fences were removed
before the stage was saved. The placement was legal.

The table below compares the two placements at the same stages.

.. table:: r06 against the carrier bands

   ========================================  ====================  ====================
   Figure                                    r06                   Bands
   ========================================  ====================  ====================
   Wire length, detailed placement           254,013 um            342,989 um
   Wire length, global route                 415,970 um            521,292 um
   Overflow after global route               2 edges               20 edges
   dfe_clk WNS, placement / global route     243.4 / 247.8 ps      328.8 / 244.7 ps
   lclk_hs_gated WNS, global route           131.1 ps              92.0 ps
   Gray count slack, worst FIFO              93.9 ps               60.5 ps
   Hold buffers at global route              289                   618
   Area after global route                   10,634 um2 (61%)      10,767 um2 (62%)
   ========================================  ====================  ====================

Every chain then lay under its own pins, but the bands pushed the shared
logic aside. The coefficient table spread over x = 23 to 134 um, the DFE
register bridge followed it, and the write sides of FIFOs 2 and 3 moved
45 to 55 um east of their macros into the link third. Of the 89,000 um of
extra wire after detailed placement, 22,600 um came from the coefficient
table and its row multiplexers and 18,600 um from the register bridge.
The gain in dfe_clk slack at placement was gone by global route.

The bands are dropped and the placer stays free. The try was neither
routed in detail nor signed off, and only one seed was run.
