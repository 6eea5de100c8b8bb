.. ----------------------------------------------------------------------------
.. r26_mutant_miters_30.rst : miters of the release 3.0 mutant survivors
.. ----------------------------------------------------------------------------

=====================================================
r26: miters of the mutant survivors of release 3.0
=====================================================

The sign-off's default draw on the release 3.0 sources leaves five
survivors of 30 and one of 20 (run r24). Each was written as a patch of
the release 3.0 sources and compared with them in a miter, with the
method of run r21. The release 3.0 patch changes the replay ring, the
framer, the link tracker and the transmitter. Survivors 7, 14 and 27 lie
in modules that it leaves alone, so their miters hold the same logic as
release 2.0's. Survivor 97 is in the framer, whose idle logic is
unchanged, and survivor 1 is in the ring, whose release 2.0 proof
therefore did not carry over.

1. Method
=========

``make speed_mutant_proofs`` runs every row of
``checks/mutants/survivors_speed.csv`` on the release 3.0 sources
(``make speed_src``), with the patches of ``checks/mutants/patches_speed``.
``make speed_mutant_proofs_recorded`` runs the proved rows and the cases.
Both run four rows at a time on one thread each, with abc ``pdr`` for
600 s and, where that does not close, smtbmc with Yices for 300 s. Each
log names the target that wrote it. The start state, clocks, register
files and output masks are those of run r21, with the following changes.

* The release 3.0 ring takes the credit as two flags (above zero, above
  one) that the link tracker registers with the count. The ring tops of
  release 3.0 (``speed_ring_top``, ``speed_ring_transmitter_top``) derive
  both flags from a free count in every cycle, so they never take a pair
  that the tracker cannot give.
* Survivor 8 differs only after 65,536 closed frames from reset, which no
  bounded run reaches. Its row uses ``framer_free_start_top``, a framer
  without the power-up reset, where every register pair starts from one
  shared free value and the low half of ``FRAMES`` can start full. It
  must give a counterexample. The patch keeps the carry flag, which has
  no reader in the mutant, so that it also starts alike in both copies.
* Two cases check the ring tops. ``case_ring_bank0`` never enables the
  read of ring bank 0 and must give a counterexample in both, and
  ``case_3_fifo`` of run r21 runs again on the release 3.0 sources.

Survivor 27 was written as release 2.0's default 26, whose change text it
repeats. With bit 0 stuck at 0 the comparison with 7 never holds, so
B = 7 takes the default of 19 words. The reading "taken as for B = 6",
under which a packet would start with 14 to 16 free words, was not put
in a miter.

2. Results
==========

The table gives every row of the last ``make speed_mutant_proofs``, run
with ``SPEED_MUTANT_LOGS=checks/mutants/logs_speed`` so that its logs are
the committed ones. A result "open" means that the proof ran out of time and the bounded run
found no difference up to the step given. Depths are steps of the miter,
which are clock cycles with one clock and single clock changes with
several.

.. table:: Release 3.0 survivors and cases

   ========================  ==============================  ===========  ========================  ========  ==========
   Row                       Miter top                       Engine       Result                    Step      Time (s)
   ========================  ==============================  ===========  ========================  ========  ==========
   default_1                 ``speed_ring_top``              abc pdr      proved                    n/a       172
   default_1_ports           ``speed_ring_transmitter_top``  abc pdr      proved                    n/a       200
   default_7                 ``dfe_bridge_top``              abc pdr      counterexample            45        546
   default_7_registers       ``register_top``                pdr, smtbmc  open                      22        601+301
   default_8_free_start      ``framer_free_start_top``       abc pdr      counterexample            1         5
   default_14                ``coef_top``                    abc pdr      counterexample            13        442
   default_27                ``packer_top``                  abc pdr      counterexample            8         2
   default_97                ``framer_top``                  abc pdr      counterexample            10        7
   case_ring_bank0           ``speed_ring_top``              abc pdr      counterexample            9         71
   case_ring_bank0_ports     ``speed_ring_transmitter_top``  abc pdr      counterexample            11        81
   case_3_fifo               ``fifo_top``                    abc pdr      counterexample            15        19
   ========================  ==============================  ===========  ========================  ========  ==========

Survivor 1 is proved. The proof at the ports compares every output of the
ring and the transmitter from the first step, with the ring's other
inputs free and the macro writes asserted equal, so the mutant cannot be
seen at the ``phy_tx_*`` ports or at the ring's outputs to the framer and
the link tracker. Its log reads::

   top        speed_ring_transmitter_top (single clock, macro written, compared every_step)
   start      176 register pairs from one shared state, 0 unpaired
   macro      4 read ports with shared words, 4 write ports compared
   prove      abc pdr: PASS in 200 s
   result     proved

The ring alone has 145 register pairs against 108 in release 2.0, the
registered flags and the split entry counts among them. Both ring cases
fail, so the proof does not come from a top that hides the read path.

The last ``make speed_mutant_proofs`` took 16 min 28 s, and ``make
speed_mutant_proofs_recorded`` ran its six rows in 1 min 41 s with the
same results (``default_1`` in 74 s and ``default_1_ports`` in 87 s). The
``pdr`` times vary by a factor of two with the load of the machine, and
its counterexamples are not the shortest: ``default_7`` gave step 64 in
an earlier run and 45 in this one, and the bank 0 case steps 9 to 12.
``make mutant_proofs_recorded`` gave release 2.0's recorded results again
after the changes to ``miter.py`` and the tops (4 min 45 s).

3. Counterexamples
==================

Each difference below is in a part of the block, as in run r21.

* default 7: the bridge alone delivers a different ``configuration`` at
  step 45. With the APB registers and both bridges no difference was found
  to step 22, too few for a whole bridged access, so it stays open.
* default 8: ``FRAMES`` reads 0x0001_0001 in the release and 0x0000_0001
  in the mutant after one close with the carry flag set. The ``FRAMES``
  wrap check remains its answer at the block.
* default 14: the coefficient read data differs at step 13, because row 3
  takes a write half a dfe_clk cycle early.
* default 27: carrier 0 at B = 7 with 18 free words takes the packet in
  the release and drops and counts it in the mutant (``drop_count`` 1),
  as in release 2.0.
* default 97: ``link_idle[1]`` rises at step 10 in the mutant while the
  release still writes the carrier's frame, so ``STATUS[c]`` can rise a
  few link cycles earlier.

4. Not checked
==============

The review draws (seeds 2 to 6) were not run on the release 3.0 sources.
No miter holds the link tracker, whose credit flags are free here, or the
front-end data path. The framer of survivor 8 starts from states that no
reset reaches, and no miter of it from reset was run. The APB inputs of
``register_top`` follow no protocol. The mutants are RTL patches written
from the sign-off's change text, not its mutated netlists, and scan and
test mode are not covered. The proof of survivor 1 does not change the
sign-off's count of 25 of 30, and ``make signoff`` does not run the
release 3.0 miters.
