.. ----------------------------------------------------------------------------
.. r27_draw_miters.rst : miters of the release 3.0 review-draw survivors
.. ----------------------------------------------------------------------------

==========================================================
r27: miters of the review-draw survivors of release 3.0
==========================================================

The review draws (seeds 2 to 6) on the release 3.0 sources with the
current bench leave sixteen survivors. Ten of them repeat release 2.0
survivors in logic that the release 3.0 patch left as it was (seed 2 24,
90, 107, seed 3 0, 96, seed 4 110 and seed 6 30, 97, 102, 108), and
release 2.0's table holds their rows. Seed 2 24 was run again because its
framer rows take seconds. The five survivors in ring and transmitter
logic that release 3.0 changed or added, and seed 3 30 in the resampler,
which has no release 2.0 row, were written as patches of the release 3.0
sources and compared with them in miters.

1. Method
=========

The rows are in ``checks/mutants/survivors_speed.csv`` and run with ``make
speed_mutant_proofs`` and the method of run r26 (abc ``pdr`` for 600 s,
then smtbmc with Yices for 300 s, four rows at a time on one thread each).
Only a closed ``pdr`` run counts as a proof. The patches are written from
the sign-off's change text, with a stuck term replaced by its constant.
The two transmitter survivors give the same logic, since both make
``next_in_flight`` low when the skid beat is loaded.

Three miter tops were added, and each gives a counterexample on a mutant
of its own, so none of them hides a difference.

* ``transmitter_top`` holds the transmitter alone and compares every
  output from the first step. Its free inputs are the ring words
  (``word_valid``, ``word_data``, ``word_first``, ``word_last``,
  ``word_last_beat``), ``rewind``, ``restart_send``, ``restart_epoch``,
  ``restarting`` and ``phy_tx_ready``. A proof here holds in any ring.
* ``speed_link_write_top`` holds the release 3.0 framer and ring, with the
  credit flags derived from a free count as in ``speed_ring_top``. It
  compares the framer's FIFO and status outputs, ``frame_close`` and the
  ring's outputs, the ring words only with ``word_valid``. The case
  ``case_ring_bank0_link`` (bank 0 never read) must give a counterexample
  on it.
* ``resampler_top`` holds the resampler of carrier 0 with five taps in
  functional mode. Its inputs are registered at the clock edge, as the
  block drives them from flops, and the coefficient row is free. It runs
  under the global clock model because of the clock gate latch.
  ``coef_phase`` and ``out_valid`` are compared in every step and the
  output words only with ``out_valid``, as the compressor reads them.

2. Results
==========

The table gives every new row. Steps are clock cycles, except in the
resampler row, whose steps are single clock changes. Times are the
proof's and, where it did not close, the bounded run's.

.. table:: Release 3.0 review-draw survivors

   =============  ==================================  ==========================  ===========  ==============  ======  ========
   Survivor       Change                              Miter top                   Engine       Result          Step    Time (s)
   =============  ==================================  ==========================  ===========  ==============  ======  ========
   seed 3 2       ring ``front_ahead`` ignores the    ``speed_ring_top``          abc pdr      counterexample  12      49
                  sign of the lead                    ``speed_ring_transmitter``  abc pdr      counterexample  13      33
                                                      ``speed_link_write_top``    pdr, smtbmc  open            27      601+301
   seed 4 91      transmitter ``next_in_flight``      ``transmitter_top``         abc pdr      counterexample  11      7
                  low at a skid beat                  ``speed_ring_transmitter``  abc pdr      counterexample  12      44
   seed 6 92      as seed 4 91                        ``transmitter_top``         abc pdr      counterexample  12      9
                                                      ``speed_ring_transmitter``  abc pdr      counterexample  12      42
   seed 2 94      ring ``read_start`` ignores a       ``speed_ring_top``          abc pdr      proved          n/a     96
                  rewind                              ``speed_ring_transmitter``  abc pdr      proved          n/a     140
   seed 4 98      ring ``frame_open`` stuck at 0      ``speed_ring_top``          abc pdr      counterexample  8       16
                                                      ``speed_link_write_top``    pdr, smtbmc  open            27      601+302
   seed 3 30      resampler gate enabled on           ``resampler_top``           abc pdr      counterexample  15      21
                  ``~active``
   seed 2 24      framer holdoff runs 2 to 0          ``framer_top``              abc pdr      counterexample  11      8
                                                      ``speed_link_write_top``    abc pdr      counterexample  12      60
   case           ring bank 0 never read              ``speed_link_write_top``    abc pdr      counterexample  20      146
   =============  ==================================  ==========================  ===========  ==============  ======  ========

``speed_ring_transmitter`` stands for ``speed_ring_transmitter_top``.
Seed 2 94 is proved again on the release 3.0 ring. The proof at the ports
compares every output of the ring and the transmitter from the first
step, with the macro writes asserted equal, so the mutant cannot be seen
at the ``phy_tx_*`` ports or at the ring's outputs. Its log reads::

   top        speed_ring_transmitter_top (single clock, macro written, compared every_step)
   start      176 register pairs from one shared state, 0 unpaired
   macro      4 read ports with shared words, 4 write ports compared
   prove      abc pdr: PASS in 140 s
   result     proved

Both seed 2 94 rows and ``case_ring_bank0_link`` take less than three
minutes, so they were added to the recorded set. The seed 4 98 rows log
one unpaired register, ``u_ring.entry_free_open``, which has no reader in
the mutant. It is reset within the power-up hold, and the outputs are
compared only after the hold.

3. Counterexamples
==================

* Seeds 4 91 and 6 92: a PHY stall inside a frame puts the next beat in
  the skid register. When that beat is sent, the mutant clears
  ``frame_in_flight``, and a rewind one cycle later then ends the frame
  with no abort beat (``phy_tx_abort`` 1 in the release and 0 in the
  mutant at step 12 of the ring and transmitter top). The term is
  therefore not redundant, and the difference is at the ``phy_tx_*``
  ports with the ring's inputs free. A test can kill both mutants by
  stalling the PHY for one cycle inside a frame and giving a NAK in the
  cycle after the held beat leaves.
* Seed 3 2: with the sign ignored, a frame being read that is newer than
  the front counts as freed, so the ring takes its free words from the
  read address instead of from the start of the oldest unacknowledged
  frame. The ring tops show ``may_start`` falling in the mutant, with
  frames of fewer than four words, which the framer never writes.
  With the framer no difference was found to step 27. In normal operation
  the mutant can report room that unacknowledged words still hold, but a
  frame that overwrites them needs a ring nearly full of unacknowledged
  frames, far beyond the bounded depth, so this stays open.
* Seed 4 98: with one word of a frame written and one credit, the release
  holds ``may_start`` low and the mutant raises it. The framer reads
  ``may_start`` only while no frame is active and its holdoff of two
  cycles after a close or an abort has run out, and no difference was
  found with the framer to step 27, which is not a proof. A longer run of
  ``miter.py`` on ``speed_link_write_top`` outside the make target (a
  proof of 1,500 s and a bounded run of 60 s) did not close either:
  abc ``pdr`` stopped at frame 35 and the bounded run reached step 22.
* Seed 3 30: at the first edge of an enable (``active`` high,
  ``was_active`` low) the release clocks the resampler and the mutant's
  gate stays shut, so a sample that is valid in the first cycle of
  ``active`` is lost. ``coef_phase`` differs after the second edge of the
  enable (2 in the release, 1 in the mutant), and the valid pipeline then
  holds one emit fewer (``stage_valid`` 3 against 1), so the mutant gives
  one output word fewer. While ``active`` is low the mutant's gate is open,
  which changes only output words that are not valid. ``u_compressor0.active``
  in the change text is the net ``carrier_active[0]``, shared with
  ``u_resampler0``. A test can kill it if a sample is valid in the first
  dfe_clk cycle of a carrier enable.
* Seed 2 24: as release 2.0's seed 2 23, the framer starts the next frame
  one cycle early after an abort when ``may_start`` is high for that cycle
  only. With the credit count free, whether the link tracker can give
  that was not checked.

4. Runs and what was not checked
================================

The rows were written by ``make speed_mutant_proofs`` runs with
``SPEED_MUTANT_LOGS=checks/mutants/logs_speed``, whose logs are committed.
The nine ring and transmitter rows took 2 min 22 s, the resampler and the
two framer and ring rows 15 min 27 s, and the seed 2 24 rows 1 min 10 s.
``case_ring_bank0_link`` was run alone. ``make
speed_mutant_proofs_recorded`` then ran its nine rows with the results of
the table, in 4 min 13 s on three threads and in 3 min 1 s on four in a
last run (``s2_94`` in 93 s, ``s2_94_ports`` in 113 s). ``make
mutant_proofs_recorded`` gave release 2.0's recorded results again with
the new tops (4 min 4 s on three threads).

No miter holds the link tracker or the front end, so the credit flags and
the resampler's samples are free. Seeds 3 2 and 4 98 are open with the
framer, and the traces of seeds 4 91, 6 92 and 3 30 were not replayed on
the block. The ten repeated survivors other than seed 2 24 were not run
again on the release 3.0 sources. Scan and test mode are not covered.
