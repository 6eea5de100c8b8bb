.. ----------------------------------------------------------------------------
.. r33_release.rst : release 4.0.1, every release from a clone
.. ----------------------------------------------------------------------------

==============================================
r33: release 4.0.1, every release from a clone
==============================================

A fresh clone of commit ``2ed2a87``, with an empty ``build/`` and the
locked limits beside it, ran ``make signoff`` in 3 h 29 min and ended with
exit status 0. It rebuilt all six layouts byte for byte, signed off every
release, releases 2.0, 3.0 and 4.0 with the release bars, passed every
step and wrote the release 4.0 hand-off with the two-gear spare list.
Commit ``2ed2a87`` holds every input of the layouts, sign-offs, checks and
views of release 4.0.1. The commits after it add records and documents
only.

The routed DEFs have the SHA-256 of their releases (``make
check_release_defs``, ``OK`` for each): release 1.0 ``895f3061...`` (r10),
1.1 ``3500dc05...`` (r15), 1.2 ``81bcd6aa...`` (r16), 2.0
``e9420b67...`` (r19), 3.0 ``3b5a7f7a...`` (r24) and 4.0
``04c8bcd9...`` (r30).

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
                                       check included (coverage 411 s, mutants 1012 s)
   Own checks, each netlist            ``SCAN PASS``, ``XPROP PASS``, ``GEAR PASS`` and ``CLOCK
                                       TARGETS PASS`` on each of the six netlists, the floorplan
                                       check with ``0 checks failed`` on each; releases 2.0, 3.0
                                       and 4.0 also ``GATE ENABLES PASS``
   Cases                               the faulty floorplan, the faulty spares (five faults), the
                                       faulty spare lists (``spare_list_merge rejects
                                       tests/cases/spare_list_bad``), the gear mux without its
                                       interlock, a run at 833.3 ps without 10 fs precision, the
                                       ``FRAMES`` counters that saturate or miss the preset, and a
                                       changed release DEF were rejected
   Equivalence                         EQUIVALENT: release 3.0 placed, release 4.0 placed and routed
   Release 4.0 hand-off                views checked (``0 checks failed``), spare list of 504
                                       cells and 112 flops in ``func_hs`` and ``func_ls`` written,
                                       byte for byte the list of run r32
   ==================================  =============================================================

The run took 34 minutes longer than r31. CI (``.ci/run``) ran beside its
first 27 minutes, on a fresh clone of ``5f3195e`` (the r32 records over
``2ed2a87``) with an empty ``HOME``, and passed in 26.4 minutes: bench
checks 124 to 238 s each, the release 4.0 coverage 240 s and mutants
458 s.

CI then ran again on a fresh clone of ``5d39add`` (this record's commit)
with an empty ``HOME`` on an otherwise idle machine and passed in 25.5
minutes: bench checks 117 to 188 s each, the release 4.0 coverage 201 s
and mutants 406 s. That is above the 20 minutes aimed at; the bench
checks of the six configurations run one after another.
