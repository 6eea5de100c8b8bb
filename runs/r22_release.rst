.. ----------------------------------------------------------------------------
.. r22_release.rst : release 2.0.1, every release from a clone
.. ----------------------------------------------------------------------------

================================================
r22: release 2.0.1, every release from a clone
================================================

Release 2.0.1 is the commit tagged ``v2.0.1`` (``793d6aa``). A fresh clone of commit
``b335381``, with an empty ``build/`` and the locked limits beside it, ran
``make signoff`` in 121 minutes, and every step passed. Commit
``b335381`` holds every input of the layouts, sign-offs and checks of the
release, and the commits after it change documents and records only. All
four layouts were rebuilt byte for byte: the release 1.0 DEF has the
SHA-256 of run r10 (``895f3061...``), release 1.1 that of run r13
(``3500dc05...``), release 1.2 that of run r16 (``81bcd6aa...``) and
release 2.0 that of run r19 (``e9420b67...``).

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``
   Release 1.1 sign-off                ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Release 1.2 sign-off                ``SIGNOFF PASS bindweed_iqs_capture: 30 passed``
   Release 2.0 sign-off                ``SIGNOFF PASS bindweed_iqs_gating: 29 passed``
   Own checks, each netlist            floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS`` on each of the four
                                       netlists; release 2.0 also ``GATE ENABLES PASS``
   ``FRAMES`` wrap                     PASS on the RTL of 1.0, 1.1 and 1.2, and 2.0; both faulty
                                       cases rejected
   Gate check, hand mutants            clean RTL passes all 12 runs; each of the five mutants
                                       stopped by the gate check's error
   Mutant proofs, recorded rows        default 1 and s2 94 proved in both miters; the cases give
                                       a counterexample (step 14) and a proof
   Release 2.0 bench at 1.2 GHz        all twelve runs pass at 0.8333 ns: 1000 beats, NAK 7,
                                       pulses 417/417 ps
   Release 2.0 release run             ``SIGNOFF PASS bindweed_iqs_gating: 29 passed`` with
                                       ``--release``, nothing open
   ==================================  =============================================================

The release run of the release 2.0 configuration ran in the working
checkout on the sources of ``b335381``, beside the clean clone's layout
stages. CI (``.ci/run``) passed on a fresh clone of ``ec0b39d`` with an
empty ``HOME`` in 18.3 minutes; the commits after it change records and
documents only.

The first clean-clone run, of commit ``ec0b39d``, rebuilt the four layouts
byte for byte and then failed the release 1.0 sign-off on its record check
alone: the new bench moves ``bench_phy_clk_max_low_ps`` from 6,130 to
6,530 ps in every configuration, and only the release 2.0 row had been
renewed (run r21, section 3). Commit ``b335381`` renews the rows of
releases 1.0 to 1.2, and the run above followed.

Not run here: the hand-offs, which the bench release does not change (run
r20 wrote and checked them for the same layouts), the open rows of the
mutant miters (``make mutant_proofs``, logs of run r21), and DRC windows
beyond each run's 40.
