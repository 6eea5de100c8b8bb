.. ----------------------------------------------------------------------------
.. r20_release.rst : release 2.0, four releases from a clone
.. ----------------------------------------------------------------------------

=============================================
r20: release 2.0, four releases from a clone
=============================================

Release 2.0 is the commit tagged ``v2.0`` (``2c896d4``). A fresh clone of
commit ``55f6e4d``, with an empty ``build/`` and the locked limits beside
it, ran ``make signoff`` in 87 minutes, and every step passed. Commit
``55f6e4d`` holds every input of the four layouts and sign-offs of the
release; the commits after it change the hand-off scripts (``c80da2c``)
and documents and records only. All four layouts were rebuilt byte for
byte: the release 1.0 DEF has the SHA-256 of run r10 (``895f3061...``),
release 1.1 that of run r13 (``3500dc05...``), release 1.2 that of run r16
(``81bcd6aa...``) and release 2.0 that of run r19 (``e9420b67...``).

.. table:: Verdicts of the clean-clone run

   ==================================  =============================================================
   Step                                Result
   ==================================  =============================================================
   Release 1.0 sign-off                ``SIGNOFF PASS bindweed_iqs: 29 passed``
   Release 1.1 sign-off                ``SIGNOFF PASS bindweed_iqs_eco: 31 passed``
   Release 1.2 sign-off                ``SIGNOFF PASS bindweed_iqs_capture: 30 passed``
   Release 2.0 sign-off                ``SIGNOFF PASS bindweed_iqs_gating: 29 passed``
   Own checks, each netlist            floorplan ``0 checks failed``, ``SCAN PASS``, ``XPROP PASS``,
                                       ``GEAR PASS``, ``CLOCK TARGETS PASS`` (four modes from 1.2
                                       on); release 2.0 also ``GATE ENABLES PASS``
   Release 2.0 release run             ``SIGNOFF PASS bindweed_iqs_gating: 29 passed`` with
                                       ``--release``, nothing open
   Hand-off, four layouts              ``make gating_handoff`` on ``c80da2c`` in 32 minutes, with
                                       ``make handoff``, ``eco_handoff`` and ``capture_handoff``
                                       before it: every view check passing; each written SDC equal
                                       to its source within 0.01 ps in every mode and corner
                                       (largest difference 0.0000 ps); abstract and pin file of 1.1
                                       equal to 1.0's, of 1.2 to 1.1's and of 2.0 to 1.2's
   Hand-off cases                      ``make handoff_case``, ``handoff_sdc_case`` and
                                       ``gating_enables_case``: each planted fault rejected
   CI on another fresh clone           passed with an empty ``HOME`` in 19.4 minutes on ``55f6e4d``,
                                       beside the clean-clone sign-off, and in 18.4 minutes on
                                       ``2c896d4``, beside the hand-offs
   ==================================  =============================================================

The release 2.0 sign-off repeated run r19's figures: power 22.80 mW at
the workload, setup +57.1 ps at SS, hold +19.9 ps at FF in the functional
modes and +18.9 ps in capture, static drop 0.34%, no DRC marker in its 40
windows, 26 of 30 and 19 of 20 mutants caught on the release 2.0 sources.
The earlier releases repeated runs r10, r13 and r16.

The comparison of the release 2.0 hand-off SDCs with their sources
(``build/gating/handoff/work/sdc_compare.rpt``) reads as follows, six of
its twelve rows shown.

.. code-block:: text

   mode     corner  figures  largest_ps  at  result
   -------  ------  -------  ----------  --  ------
   func_hs  SS      2654     +0.0000     -   PASS
   func_hs  FF      2654     +0.0000     -   PASS
   func_ls  SS      2660     +0.0000     -   PASS
   shift    FF      1469     +0.0000     -   PASS
   capture  SS      1542     +0.0000     -   PASS
   capture  FF      1542     +0.0000     -   PASS
   0 of 12 sessions failed

Between releases 1.0 and 1.1 the written SDCs differ only in their
reference pins, since the ECO moved the mean arrival of dfe_clk and pclk
by 0.05 to 0.34 ps and another register became the nearest; the source
SDCs are equal. Release 2.0's means lie 6 to 13 ps later than release
1.2's, from the gates at the macro pins.

Not run here: the review draws of the mutants with other seeds (run r17
gives them for the bench shared by every release), DRC windows beyond each
run's 40, and a timer other than OpenROAD's reading the written SDCs.
