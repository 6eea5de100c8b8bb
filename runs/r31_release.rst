.. ----------------------------------------------------------------------------
.. r31_release.rst : release 4.0, every release from a clone
.. ----------------------------------------------------------------------------

============================================
r31: release 4.0, every release from a clone
============================================

A fresh clone of commit ``66ba1e6``, with an empty ``build/`` and the
locked limits beside it, ran ``make signoff`` in 2 h 55 min and ended with
exit status 0. It rebuilt all six layouts byte for byte, signed off every
release, releases 2.0, 3.0 and 4.0 with the release bars, and passed every
step. Commit ``66ba1e6`` holds every input of the layouts, sign-offs and
checks. The commits after it add records and documents only.

The routed DEFs have the SHA-256 of their releases (``make
check_release_defs``): release 1.0 ``895f3061...`` (r10), 1.1
``3500dc05...`` (r15), 1.2 ``81bcd6aa...`` (r16), 2.0 ``e9420b67...``
(r19), 3.0 ``3b5a7f7a...`` (r24) and 4.0 ``04c8bcd9...`` (r30).

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``
   Release 1.1 sign-off                ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Release 1.2 sign-off                ``SIGNOFF PASS bindweed_iqs_capture: 30 passed``
   Release 2.0 sign-off, release bars  ``SIGNOFF PASS bindweed_iqs_gating: 29 passed``
   Release 3.0 sign-off, release bars  ``SIGNOFF PASS bindweed_iqs_speed: 29 passed``
   Release 4.0 sign-off, release bars  ``SIGNOFF PASS bindweed_iqs_compact: 29 passed``, the record
                                       check included
   Own checks, each netlist            ``SCAN PASS``, ``XPROP PASS``, ``GEAR PASS`` and ``CLOCK
                                       TARGETS PASS`` on each of the six netlists, the floorplan
                                       check with ``0 checks failed``; releases 2.0, 3.0 and 4.0
                                       also ``GATE ENABLES PASS``
   Cases                               the faulty floorplan, the faulty spares (five faults), the
                                       gear mux without its interlock, a 1 ps run at 833.3 ps and a
                                       changed release DEF were rejected
   Equivalence                         EQUIVALENT: release 3.0 placed, release 4.0 placed and routed
   Release 4.0 hand-off                views checked, spare list of 504 cells written
   ==================================  =============================================================

CI (``.ci/run``) passed on a fresh clone of ``66ba1e6`` with an empty
``HOME`` in 24.9 minutes, beside this run's release 1.0 sign-off and the
measurement's power and drop run of r29. Inside it the six bench checks
took 119 to 213 s each, and the release 4.0 coverage and mutants checks
224 s and 414 s. No CI run on an idle machine was made for release 4.0.
