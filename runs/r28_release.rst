.. ----------------------------------------------------------------------------
.. r28_release.rst : release 3.0.1, every release from a clone
.. ----------------------------------------------------------------------------

================================================
r28: release 3.0.1, every release from a clone
================================================

A fresh clone of commit ``7e6b2ab``, with an empty ``build/`` and the
locked limits beside it, ran ``make signoff`` in 2 h 42 min. It rebuilt all
five layouts byte for byte, signed off every release with the bench of
release 3.0.1, releases 2.0 and 3.0 with the release bars, and passed
every step. Commit ``7e6b2ab`` holds every input of the layouts,
sign-offs and checks. The commits after it add records and documents, and
the miters of the review-draw survivors with two proved rows of seed 2 94
in the recorded set of release 3.0, which ``make
speed_mutant_proofs_recorded`` ran in the working checkout on commit
``5e5832d``: default 1 and s2 94 proved at the ring and at the ports,
and the four cases and the free-start row of survivor 8 gave
counterexamples, in 3.7 minutes.

The routed DEFs have the SHA-256 of their releases (``make
check_release_defs``): release 1.0 ``895f3061...`` (r10), 1.1
``3500dc05...`` (r15), 1.2 ``81bcd6aa...`` (r16), 2.0 ``e9420b67...``
(r19) and 3.0 ``3b5a7f7a...`` (r24).

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``, registers run
                                       without ``saturate``
   Release 1.1 sign-off                ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Release 1.2 sign-off                ``SIGNOFF PASS bindweed_iqs_capture: 30 passed``
   Release 2.0 sign-off, release bars  ``SIGNOFF PASS bindweed_iqs_gating: 29 passed``
   Release 3.0 sign-off, release bars  ``SIGNOFF PASS bindweed_iqs_speed: 29 passed``
   Mutants, default draw               26 of 30 and 19 of 20 in every configuration
   Coverage, lines and branches        99.78% and 99.74% (1.0 to 2.0), 99.80% and 99.76% (3.0)
   Own checks, each netlist            floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS`` on each of the five
                                       netlists; releases 2.0 and 3.0 also ``GATE ENABLES PASS``;
                                       release 3.0's cases rejected the faulty floorplan, the gear
                                       mux without its interlock and a 1 ps run at 833.3 ps
   ``FRAMES`` wrap                     PASS on the RTL of 1.0, 1.1 and 1.2, 2.0 and 3.0; the
                                       saturating, unloaded and split-counter cases rejected
   Gate check, hand mutants            each of the five mutants stopped by the gate check's error
   Mutant proofs, recorded rows        release 2.0: default 1 and s2 94 proved, cases as recorded;
                                       release 3.0: default 1 proved at the ring and at the
                                       ports, cases as recorded
   Release 2.0 bench at 1.2 GHz        all twelve runs pass at 0.8333 ns
   Release 3.0 equivalence             EQUIVALENT, placed netlist against the patched RTL
   Release 3.0 bench at 1.0 ns         all twelve runs pass: 1000 beats, NAK 7, pulses 500/500 ps
   ==================================  =============================================================

CI (``.ci/run``) passed on a fresh clone of ``7e6b2ab`` with an empty
``HOME`` in 26.6 minutes. It ran beside the clean clone's release 1.0 and
1.1 sign-offs and two review draws of the mutants, so its time is longer
than it would be alone (release 2.0.1's CI took 18.3 minutes on an idle
machine). The four bench checks of releases 1.0 to 2.0 took 192 to 253 s
each inside it, most of it the bench's build, and the release 3.0
coverage check 223 s.

A first clone, of commit ``74a9d3a``, was stopped when its release 1.0
sign-off began beside the release 3.0 sign-off of run r27, to keep one
whole sign-off at a time. The run above is a second, fresh clone started
after that sign-off ended.

CI passed again on a fresh clone of ``c0ac188``, with the records and the
miters of the review draws, on an otherwise idle machine in 23.4 minutes.
The five configurations' bench checks took 130 to 170 s each, mostly the
bench's build, and the release 3.0 coverage and mutants checks 181 and
503 s. The longer registers run adds its time to each bench check and to
the mutants that reach it, so CI is about 5 minutes longer than release
2.0.1's. Nothing was moved out of CI.

Not run here: the hand-offs, which the bench release leaves unchanged
(run r24 wrote and checked release 3.0's on the same layout), the open
rows of the mutant miters, and DRC windows beyond each sign-off's own
sample.
