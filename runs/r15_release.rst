.. ----------------------------------------------------------------------------
.. r15_release.rst : release 1.1 on the extended bench
.. ----------------------------------------------------------------------------

=============================================
r15: release 1.1 on the extended bench
=============================================

Release 1.1 is commit ``12895f3``, whose bench patch takes all four
carriers past the ``DROP`` limit (commit ``1087db0``, run r13, section 4).
A fresh clone of it, with an empty ``build/`` and the locked limits beside
it, ran ``make signoff`` in 35.2 minutes with exit status 0. Both
layouts were rebuilt byte for byte: the release 1.0 DEF has the SHA-256 of
run r10 (``895f3061...``) and the ECO DEF that of run r13
(``3500dc05...``), since the bench does not reach the layout.

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``
   Own checks, release 1.0 netlist     floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS``
   ECO sign-off                        ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Own checks, ECO netlist             floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS``
   ECO release run (``--release``)     ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``, nothing open
   Hand-off, both layouts              ``0 checks failed`` on each; abstract, pin file and SDCs equal to
                                       release 1.0's; the four planted faults rejected
   CI on another fresh clone           passed in 9.8 minutes with an empty ``HOME``
   ==================================  =============================================================

The ECO sign-off's figures equal run r13's, and its bench, coverage,
gatesim and mutants checks ran the extended saturation phase: the 12 runs
took 9.9 s of RTL simulation in all, and the default mutant draw caught
26 of 30 and 19 of 20.
