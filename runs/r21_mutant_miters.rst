.. ----------------------------------------------------------------------------
.. r21_mutant_miters.rst : miters of the mutant survivors of release 2.0
.. ----------------------------------------------------------------------------

=====================================================
r21: miters of the mutant survivors of release 2.0
=====================================================

The default draw of the release 2.0 configuration leaves four survivors of
30 and one of 20 (run r19), and the review draws of seeds 2 to 6 leave the
thirteen of the design specification, section 13. The seeds were drawn
again on the release 2.0 sources with the current bench, and their
survivors are the same mutants with the same change text (s5 105, a
register address loaded at every cycle, is set aside by the sign-off and
not counted). Each survivor was written as a patch of the release 2.0 RTL
and compared with the release in a miter. A survivor proved equal in a
hierarchy that holds everything between it and the block's ports cannot be
seen there.

1. Method
=========

``make mutant_proofs`` (``checks/mutants/mutants.mk``) runs every row of
``checks/mutants/survivors.csv``. ``miter.py`` copies the release sources
twice, applies the patch to one copy, reads both with Yosys, flattens the
miter top of the row in each and joins them with ``miter -equiv``. SBY then
tries an unbounded proof with abc ``pdr`` (600 s), and where that does not
close, a bounded run with smtbmc and Yices (300 s). Four rows run at a time,
each on one thread. The miters are built as follows.

* Start state. Every register pair starts from one shared arbitrary value.
  The miter top holds its reset pins low for the first four edges of each
  of its clocks, the power-up rule of 40 ns as pclk sees it, and the pins
  pass the block's own reset synchronizer, so each later reset lasts two
  edges at least. Outputs are compared once every hold has ended, or from
  the first step in the rows marked ``every_step``.
* Clocks. Rows with more than one clock or with a clock gate run with every
  clock as a free input of one global clock (``clk2fflogic``, without the
  rewrite of clock-gate latches into flops). A step is then one change of
  any clock, not a cycle.
* Register files. In the ring and FIFO miters each macro read port loads a
  free word, equal in both copies whenever their read addresses are equal.
  The write ports are left out, since no mutant here touches them. In the
  rows with macro ``written`` every step also asserts that both copies make
  the same write to each macro, so that their contents, equal at the start,
  stay equal, and the shared word for equal addresses follows from the
  proof instead of resting on the mutant.
* Outputs. Each output is compared in every step, except where its only
  reader ignores it: ring words and their flags only with ``word_valid``,
  packer words only with ``word_valid``, framer ring data only with
  ``ring_write_valid`` and the length only with ``frame_close``, and dfe
  register write data and address only with ``register_write``. Register
  read data is made to differ with the register address, so a difference in
  the address taken reaches the ports. The framer's applied B and sequence
  number have no reader in the block and are not compared.
  ``ring_transmitter_top`` holds the ring and the transmitter, everything
  between the ring and the ``phy_tx_*`` ports, and compares every output,
  the ring's outputs to the framer and the link tracker with the
  transmitter's, with no mask.
* Functional mode only, with ``scan_en`` and ``test_mode`` low in the gear
  and coefficient miters.

The check was seen to fail and to pass on two cases of its own:
``case_3_fifo``, the default draw's killed mutant 3 (``u_fifo3`` free words),
gives a counterexample at step 15, and ``case_equal_bridge``, a rewrite of
the dfe bridge's ``register_write`` that changes no function, proves.

2. Results
==========

The table gives each survivor's miters. A result "open" means that the
proof ran out of time and the bounded run found no difference up to the
step given. Times are the proof's and the bounded run's.

.. table:: Survivors and their miters

   ========================  ==================================  ========================  =======================  ========
   Survivor                  Change                              Miter top                 Result                   Time (s)
   ========================  ==================================  ========================  =======================  ========
   default 1                 ring bank read enable not reset     ``ring_top``              proved                   89
                                                                 ``ring_transmitter_top``  proved                   132
   default 7                 dfe deferred flag cleared at        ``dfe_bridge_top``        counterexample, step 50  305
                             acknowledge                         ``register_top``          open, step 23            602+302
   default 14                row 3 gate on row 0's inverted      ``coef_top``              counterexample, step 13  333
                             clock
   default 26                packer 0 room for B = 7 read as 19  ``packer_top``            counterexample, step 9   2
   default 98, s3 96         framer idle ignores the frame       ``framer_top``            counterexample, step 10  3
   s2 19                     dfe reset synchronizer stage 2 not  ``reset_top``             counterexample, step 13  0
                             reset
   s2 108, s4 105            gear reset synchronizer stage 2     ``gear_top``              counterexample, step 19  1
                             not reset
   s2 23                     framer holdoff runs 2 to 0          ``framer_top``            counterexample, step 14  5
                                                                 ``link_write_top``        counterexample, step 12  21
   s4 95                     ring frame_open stuck at 0          ``ring_top``              counterexample, step 9   13
                                                                 ``link_write_top``        open, step 29            602+270
   s2 90                     framer read_arrive not reset by     ``framer_top``            open, step 16            601+302
                             link reset
   s2 94                     ring read_start ignores a rewind    ``ring_top``              proved                   93
                                                                 ``ring_transmitter_top``  proved                   120
   s3 0                      framer tail loaded at index W       ``framer_top``            open, step 16            601+301
   s5 95                     CRC lead-beat count loaded without  ``crc_top``               counterexample, step 8   1
                             valid                               ``framer_top``            open, step 16            601+301
   s4 108                    dfe deferred flag never set         ``dfe_bridge_top``        counterexample, step 35  336
                                                                 ``register_top``          open, step 21            601+302
   s6 30                     packer 0 takes up B with a packet   ``packer_top``            counterexample, step 8   2
                             open                                ``packer_status_top``     counterexample, step 9   4
   s6 97                     link snapshot reloaded every cycle  ``link_bridge_top``       counterexample, step 29  21
                                                                 ``register_top``          counterexample, step 23  602+262
   s6 102                    dfe write data loaded without a     ``dfe_bridge_top``        counterexample, step 33  267
                             take                                ``register_top``          open, step 22            601+302
   s6 108                    link bridge takes again while       ``link_bridge_top``       counterexample, step 39  57
                             acknowledging                       ``register_top``          open, step 21            601+302
   ========================  ==================================  ========================  =======================  ========

Two survivors are proved, the ring's bank read enable without reset or
rewind term (default 1) and the ring's read start that ignores a rewind
(s2 94). The ``ring_transmitter_top`` proofs compare every output of the
ring and the transmitter from the first step, with the ring's other inputs
free and the macro contents kept equal by proved writes, so neither mutant
can be seen at the block's ports. No test can kill them, and they can leave
the open list.

The three framer rows were run once more outside ``make mutant_proofs``,
with a proof of 2,100 s and a bounded run of 60 s on the same miters. None
closed: abc ``pdr`` stopped at frame 11 (s2 90) and 17 (s3 0, s5 95), and
the bounded runs reached step 16, so they stay open.

3. Counterexamples
==================

A counterexample in a part of the block shows the part's difference, not
yet the block's. The traces were read as follows.

* default 26: carrier 0 at B = 7 with 17 free words takes the packet in the
  release and drops and counts it in the mutant. The interface drops only a
  packet that finds no room, so a test can kill it. Whole packets at B = 7
  leave 128 - 17k free words, never 17 or 18, so the packet must start
  while the link drains the FIFO: seven packets held behind a PHY stall
  leave 9 free words, and a packet started as the drain passes 17 or 18
  free words (as the dfe side sees them) must arrive.
* default 98: the link idle flag of a disabled carrier rises while its last
  frame is still written to the ring, so ``STATUS[c]`` can rise a few link
  cycles earlier. The interface (section 8.2) does not say whether it may,
  so a test cannot claim either.
* default 14: row 3 of the coefficient table is written half a dfe_clk cycle
  early, so a resampler that reads phase 3 in the cycle of a COEF write sees
  the new value one cycle earlier. The moment a COEF write takes effect is
  not specified, so this is not a fault that a test may claim.
* s2 19, s2 108 and s4 105: the domain behind the synchronizer enters reset
  one edge later. For the gear reset, a ``presetn`` that falls while the
  high gear side is handing over keeps the handover for one more lclk_hs
  edge, which can add a low-gear pulse to ``phy_clk``. The number of such
  pulses at a reset is not specified either.
* s2 23: after an aborted frame the framer may start the next frame one
  cycle earlier, when ``may_start`` is high for that cycle only. The
  framer and ring miter shows it with the credit count free. Whether the
  link tracker can give that credit was not checked.
* s6 30: the packer takes up the new B one dfe cycle before the release
  does, so ``STATUS[c]`` rises one cycle earlier. The moment is free under
  the interface (section 8.2).
* default 7, s4 108, s6 102 and s6 108: the bridge alone differs with free
  command inputs, for instance with a second command waiting at the first
  start after a deferred access (default 7), or with a pclk reset during a
  request and a new start while the destination still sees the old request
  (s6 102, s6 108). With the APB registers and both bridges no difference
  was found, but the 21 to 23 steps reached are too few for a whole bridged
  access, so these stay open.
* s6 97: the bridge alone differs when the snapshot changes under a
  request. With the APB registers the counterexample starts a second setup
  phase with a new ``PADDR`` and no access phase, which breaks the APB
  protocol, and then asserts ``presetn`` during the configuration transfer.
  It is therefore not shown to be a block-level one.
* s4 95 and s5 95: the ring alone differs when a frame starts while one is
  open, and the CRC alone when the lead-beat count changes inside a frame.
  The framer should give neither, and the miters that hold the framer
  found no difference in the steps reached, which is not a proof.

4. Not checked
==============

The APB inputs of ``register_top`` are free and follow no protocol, so its
counterexample for s6 97 is not a block-level one, and its bounded depths
(21 to 23 steps of three free clocks) cover only a few pclk cycles. The
framer miters reach 16 steps. Only the two ``ring_transmitter_top`` rows
hold the transmitter, and no miter holds the link tracker or the dfe
datapath, so s2 19 and the framer survivors stay open whatever their
module-level result. The mutants are RTL patches
written from the sign-off's change text, not the sign-off's own mutated
netlists. Scan and test mode are not covered.
