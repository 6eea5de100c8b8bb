.. ----------------------------------------------------------------------------
.. r25_release.rst : release 3.0, every release from a clone
.. ----------------------------------------------------------------------------

==============================================
r25: release 3.0, every release from a clone
==============================================

A fresh clone of commit ``e1e0d01``, with an empty ``build/`` and the
locked limits beside it, ran ``make signoff`` in 160 minutes. It rebuilt
all five layouts byte for byte and passed every step but one: release 3.0
ends SIGNOFF OPEN on its pending mutants item, so the target ends with
``signoff: release 3.0 is not signed off`` and fails, as it must while
that item is open. Commit ``e1e0d01`` holds every input of the layouts,
sign-offs and checks; the commits after it add the check of the released
DEF hashes to ``make signoff`` and change records and documents.

The routed DEFs have the SHA-256 of their releases: release 1.0
``895f3061...`` (r10), 1.1 ``3500dc05...`` (r15), 1.2 ``81bcd6aa...``
(r16), 2.0 ``e9420b67...`` (r19) and 3.0 ``3b5a7f7a...``, the layout of
run r24. ``runs/release_defs.sha256``, checked by hand on the clone's
build folder, passed for all five.

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``
   Release 1.1 sign-off                ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Release 1.2 sign-off                ``SIGNOFF PASS bindweed_iqs_capture: 30 passed``
   Release 2.0 sign-off                ``SIGNOFF PASS bindweed_iqs_gating: 29 passed``
   Release 3.0 sign-off                ``SIGNOFF OPEN bindweed_iqs_speed (not signed off): 28
                                       passed; open: mutants``, the record check equal to run
                                       r24's rows
   Own checks, each netlist            floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS`` on each of the five
                                       netlists; releases 2.0 and 3.0 also ``GATE ENABLES PASS``;
                                       release 3.0's cases rejected the faulty floorplan, the gear
                                       mux without its interlock and a 1 ps run at 833.3 ps
   ``FRAMES`` wrap                     PASS on the RTL of 1.0, 1.1 and 1.2, 2.0 and 3.0; the
                                       saturating, unloaded and split-counter cases rejected
   Gate check, hand mutants            each of the five mutants stopped by the gate check's error
   Mutant proofs, recorded rows        default 1 and s2 94 proved; the cases give a counterexample
                                       and a proof
   Release 2.0 bench at 1.2 GHz        all twelve runs pass at 0.8333 ns
   Release 3.0 equivalence             EQUIVALENT, placed netlist against the patched RTL
   Release 3.0 bench at 1.0 ns         all twelve runs pass: 1000 beats, NAK 7, pulses 500/500 ps
   ==================================  =============================================================

CI (``.ci/run``) passed on a fresh clone of ``e1e0d01`` with an empty
``HOME`` in 25.2 minutes. It ran beside the clean clone's layout stages and
release 1.0 sign-off, so its time is longer than it would be alone
(release 2.0.1's CI took 18.3 minutes on an idle machine).

Not run here: ``signoff run --release`` on the release 3.0 configuration,
which cannot pass while an item is pending, the hand-offs (run r24 wrote
and checked release 3.0's, with the chain of earlier releases, on the
same layouts), the open rows of the mutant miters, the review draws of
the mutants on the release 3.0 sources, and DRC windows beyond each run's
40.
