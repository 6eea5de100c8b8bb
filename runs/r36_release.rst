.. ----------------------------------------------------------------------------
.. r36_release.rst : release 4.1 rebuilt and signed off from a fresh clone
.. ----------------------------------------------------------------------------

==============================================
r36: release 4.1 from a fresh clone of 189eff4
==============================================

A fresh clone of commit ``189eff4``, with an empty build folder, rebuilt
release 4.1 and ran its release sign-off and own checks. The other six
layouts and their sign-offs, which ``make signoff`` adds, were not run.

.. table:: Steps

   ==============================================================  =======  ===========
   Step                                                            Time     Result
   ==============================================================  =======  ===========
   ``make respin`` (sources, synthesis, layout to GDS)             111 s    DEF ``942b1dfe...``, as r35
   ``signoff run signoff/bindweed_iqs_respin.toml --release``      30 min   SIGNOFF PASS, 29 passed
   ``make respin_checks respin_enables respin_equiv``              15 min   every check and case passes,
   ``respin_equiv_final respin_handoff``                                    both proofs EQUIVALENT
   ==============================================================  =======  ===========

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bindweed_iqs_respin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   wrote build/respin/handoff/bindweed_iqs.spares, 504 spare cells, 112 flops, modes func_hs func_ls

The figures repeat those of run r35.
