.. ----------------------------------------------------------------------------
.. r18_release.rst : release 1.2, scan capture signed off
.. ----------------------------------------------------------------------------

=============================================
r18: release 1.2, three releases from a clone
=============================================

Release 1.2 is commit ``dccae43``. A fresh clone of it, with an empty
``build/`` and the locked limits beside it, ran ``make signoff`` in 61.6
minutes, and every step passed. All three layouts were rebuilt byte for
byte: the release 1.0 DEF has the SHA-256 of run r10 (``895f3061...``),
the release 1.1 DEF that of run r13 (``3500dc05...``) and the release 1.2
DEF that of run r16 (``81bcd6aa...``).

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``
   Own checks, release 1.0 netlist     floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS``
   Release 1.1 sign-off                ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Own checks, release 1.1 netlist     floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS``
   Release 1.2 sign-off                ``SIGNOFF PASS bindweed_iqs_capture: 30 passed``
   Own checks, release 1.2 netlist     floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS`` (four modes)
   Release 1.2 release run             ``SIGNOFF PASS bindweed_iqs_capture: 30 passed`` with
                                       ``--release``, nothing open
   Hand-off, three layouts             ``0 checks failed`` on each (``make capture_handoff``); abstract,
                                       pin file and three SDCs of 1.1 equal to 1.0's and of 1.2 equal
                                       to 1.1's; ``capture.sdc`` in the release 1.2 views
   CI on another fresh clone           passed in 15.3 minutes with an empty ``HOME``, beside the
                                       clean-clone sign-off
   ==================================  =============================================================

The release 1.2 sign-off repeated run r16's figures: capture hold +5.2 ps
at FF and +37.7 ps at SS, capture setup +621.9 ps at SS, setup +56.9 ps at
SS and hold +15.8 ps at FF in the other modes, 11 cells added, none moved,
22 nets rerouted, static drop 0.88%, no DRC marker in its 40 windows. All
three sign-offs ran the bench with the directed phases of run r17; each
default mutant draw caught 26 of 30 and 19 of 20.

Not run here: the review draws of seeds 2 to 6, which run r17 gives on the
same bench, and DRC windows beyond each run's 40.
