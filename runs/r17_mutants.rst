.. ----------------------------------------------------------------------------
.. r17_mutants.rst : review draws of the mutants and the bench's answers
.. ----------------------------------------------------------------------------

====================================================
r17: review draws of the mutants, before and after
====================================================

The sign-off draws 30 mutants over all modules and 20 more in control logic
and requires 85% and 70% of them caught. A second draw (seed 2) caught 24
of 30 in run r13, so the bench's figure depended on the draw. Five draws of
the release 1.1 configuration beside the default (seeds 2 to 6) were run
with ``signoff run --only bench,coverage,mutants``, each in its own out
folder, and every survivor was given a directed test or listed. The bar
used here is 85% on both sets, at most four survivors of 30 and three of
20. The bench changes of commit ``b72efbf`` were written from the
specifications apart from the RTL, and the RTL, the draw and the layout
did not change.

1. Draws
========

.. table:: Mutants caught by draw, release 1.1 configuration

   ===========  ==================  ==================  ==================  ==================
   Draw         All, before         All, after          Control, before     Control, after
   ===========  ==================  ==================  ==================  ==================
   default      26 of 30            26 of 30            19 of 20            19 of 20
   seed 2       24 of 30 (miss)     28 of 30            17 of 20            17 of 20
   seed 3       28 of 30            29 of 30            16 of 20 (miss)     19 of 20
   seed 4       28 of 30            30 of 30            17 of 20            17 of 20
   seed 5       28 of 30            30 of 30            14 of 20 (miss)     19 of 20
   seed 6       28 of 30            29 of 30            16 of 20 (miss)     17 of 20
   ===========  ==================  ==================  ==================  ==================

The release 1.0 configuration's default draw gives 26 of 30 and 19 of 20
before and after. Coverage stayed at 99.78% of lines and 99.74% of
branches. The "before" draws are those of this session on commit
``1099490`` (out folders ``mut11_sN``), the "after" ones on the bench of
``b72efbf`` (out folders ``h15_r11_sN`` and ``h15_r10_s0``). A mutant that
hangs a run counts as caught, and one that the sign-off proves equivalent
is replaced by another, so a draw's members move a little between the two
columns.

2. Survivors answered by a test
===============================

Each new phase rides on an existing run under a plusarg, since all twelve
runs are in use, and each was first seen to fail on the sign-off's mutated
netlist of its draw (``+signoff_mutant=N``) and to pass without a mutant.

.. table:: Survivors and the phase that catches them

   =============================  ============================================  =====================================
   Draw and mutant                Change                                        Run and phase
   =============================  ============================================  =====================================
   s2 16, s4 17                   pclk test mux, scan_clk leg inverted, or      gearswitch +testmode: APB and both
                                  stuck at 1                                    bridges on scan_clk
   s6 94                          dfe bridge held_write not loaded at start     gearswitch +testmode
   s5 111                         STEP written while pclk is in reset           resets +corners: writes withdrawn in
                                                                                the last cycle of presetn
   s3 91, s5 114, s6 29           bridge command_error after a resend           resets +corners: reads cut by their
                                  inverted (dfe, link, link)                    domain's reset
   s5 96                          dfe bridge deferred set at every start        resets +corners: dfe reset released
                                                                                in 2.5 ns steps around a DROP read
   s3 93                          link bridge resending never set               resets +corners: CTRL write stepped
                                                                                across a link reset release
   s5 13                          dfe_running stuck at 1 for carrier 2          resets +corners: B kept through a
                                                                                dfe reset
   s2 2, s2 28                    framer ignores a flush of carrier 3; ring     resets +corners: dfe reset stepped
                                  write pointer rolls back to a wrong base      across a carrier 3 frame
   s2 29, s3 90                   ring front_moved held low; ACK bypass range   protocol +symbols: symbol pairs on
                                  check always true                             consecutive cycles
   s4 1                           ring ack_hit stuck at 0                       protocol +symbols: ACK of frames
                                                                                unsent by a rewind
   s5 100                         timeout reload bit 6 stuck at 0               protocol +symbols: replay period at
                                                                                TIMEOUT 0x5555 and 0x2AAA
   s5 101                         framer last carrier updated without a frame   blocks: round-robin order under
                                                                                overflow
   s3 13, s5 2                    link enable of carrier 0 stuck low; framer    bchange +busy: BLOCKS written while
                                  enables_previous[2] inverted                  carriers 0 and 2 send
   =============================  ============================================  =====================================

3. Tried and did not catch at first
===================================

* The carrier 3 abort sweep first used a stream whose first packet is all
  zero, so a frame completed from the flushed FIFO, which repeats its last
  word, still matched and s2 2 survived. A stream with no zero packet
  catches it.
* The cut read first used reset delays of 3 and 12 ns straight after the
  previous transfer. At 3 ns the bridge sees the domain in reset before it
  raises the request, and at 12 ns the acknowledge of the previous resend
  was still seen. Twenty idle pclk cycles before the read and delays of 12
  and 20 ns reach the request path.
* The first read after the dfe reset was first stepped by whole pclk
  cycles. The dfe clock phase differs from one reset to the next, so in
  some starts no step met the ready edge and the design itself failed.
  Steps of 2.5 ns meet it in every start tried (zeros, ones, two random).

4. Survivors still open
=======================

No equivalence proof or formal property was completed, so each survivor
below stays open. The reasons are an analysis of the mutated line against
the specification, not proofs. The first row is the default draw's, whose
reasons stand in the design specification, section 13.

.. table:: Survivors without a test or proof

   ========================  ==============================================  ================================================
   Draw and mutant           Change                                          Why the ports do not show it (analysis)
   ========================  ==============================================  ================================================
   default 1, 7, 14, 26, 98  ring read enable at reset, dfe bridge           design specification, section 13
   and s3 96                 deferred, row 3 gate clock, packer room at
                             B = 7, framer idle
   s2 19                     dfe reset synchronizer stage 2 not reset        the dfe domain enters reset one dfe_clk edge
                                                                             later; it drives no port, and only a reset
                                                                             with dfe_clk stopped would be lost
   s2 108, s4 105            gear reset synchronizer stage 2 not reset       the handover flag takes presetn one lclk_hs
                                                                             edge later
   s2 23                     framer holdoff runs 2 to 0                      a frame may start one cycle earlier after a
                                                                             close, which does not reach the link
   s4 95                     ring frame_open stuck at 0                      no frame starts while one is open
   s2 90                     framer read state not reset by link reset       a read under way runs out while the reset
                                                                             lasts
   s2 94                     ring read_start ignores a rewind                the rewind clears that read, and the next
                                                                             start reloads what it loaded
   s3 0                      framer tail loaded at stream index W            the CRC is never ready at W; simulated over
                                                                             every B of the bench, not proved
   s5 95                     CRC lead-beat count loaded without valid        the count is constant over a frame
   s4 108                    dfe bridge deferred never set                   as the default draw's mutant 7
   s6 30                     packer 0 takes up B in the first inactive       the open packet is discarded in that cycle
                             cycle with a packet open
   s6 97                     link bridge snapshot reloaded every cycle       the link takes a request within three link
                                                                             cycles, before the registers can change
   s6 102                    dfe bridge write data loaded without a take     the request synchronizer leaves a cycle
                                                                             without a take after the data change
   s6 108                    link bridge takes again while acknowledging     the same command is taken again until the
                                                                             request falls
   ========================  ==============================================  ================================================

The most tractable proof is s6 102 (the bridge alone, two clocks, with an
invariant on the request synchronizer), then s5 95 and s2 94.

5. Not checked
==============

Only the default draw of the release 1.0 configuration was run. Gate-level
simulation of the new phases ran only in the whole sign-offs of the release
run (r18). The CTRL write sweep across the link reset release has no check
of its own that it reaches its timing window, unlike the other sweeps.
