.. ----------------------------------------------------------------------------
.. runs.rst : table of layout runs
.. ----------------------------------------------------------------------------

=================
Bindweed-IQS runs
=================

Each row is one run of the flow that decided something. Slacks are at the
SS corner in ps, with the implementation constraints, 5% OCV and the
macro's 10% derate. A record of each run is kept beside this table.

.. table:: Runs

   ====  ========  ===============  ==============  ============  ======  =========  ====  =============  ==========================
   Run   Commit    Stage reached    WNS (clock)     TNS           Hold    Overflow   DRC   Area (um2)     Record
   ====  ========  ===============  ==============  ============  ======  =========  ====  =============  ==========================
   r01   a7e8c2a+  detailed place   +142 (lclk_hs)  0             n/a     0          n/a   10,142 (59%)   ``r01_first_synthesis``
   r02   cbc12b4   detailed place   +184 (lclk_hs)  0             n/a     0          n/a   10,339 (59%)   ``r02_taps_five``
   r03   a42761a   GDS              +72 (Gray)      0             +17.3   1 edge     0     10,703 (61%)   ``r03_first_route``
   r04   eadde43   GDS              +72 (Gray)      0             +17.3   1 edge     0     10,703 (61%)   ``r04_ir_drop``
   r05   80befad   sign-off pass    +93 (Gray)      0             +19.0   1 edge     0     10,656 (61%)   ``r05_signoff_pass``
   r06   408fa0b   sign-off pass    +79 (Gray)      0             +19.3   2 edges    0     10,651 (61%)   ``r06_m1_free``
   r07   e70fa9b   global route     +61 (Gray)      0             n/a     20 edges   n/a   10,767 (62%)   ``r07_carrier_bands``
   r08   95348d6   GDS              +42 (Gray)      0             +19.0   n/a        0     10,699 (61%)   ``r08_phy_clock``
   r09   b3201f2   GDS              +80 (Gray)      0             +20.1   n/a        0     n/a            ``r09_register_file_grid``
   r10   0bce8b7   sign-off pass    +62 (Gray)      0             +17.7   2 edges    0     10,681 (61%)   ``r10_final_layout``
   r11   468986e   release pass     +62 (Gray)      0             +17.7   2 edges    0     10,681 (61%)   ``r11_release``
   r12   fe55cf2   release pass     +62 (Gray)      0             +17.7   2 edges    0     10,681 (61%)   ``r12_release``
   r13   2bc2674   ECO sign-off     +57 (NAK cnt)   0             +15.8   n/a        0     10,696 (61%)   ``r13_eco``
   r14   34be202   release pass     +57 (NAK cnt)   0             +15.8   n/a        0     10,696 (61%)   ``r14_release``
   r15   12895f3   release pass     +57 (NAK cnt)   0             +15.8   n/a        0     10,696 (61%)   ``r15_release``
   r16   52c2af6   capture fix      +57 (NAK cnt)   0             +5.2    n/a        0     10,697 (61%)   ``r16_capture``
   r18   dccae43   release pass     +57 (NAK cnt)   0             +5.2    n/a        0     10,697 (61%)   ``r18_release``
   r19   d280b7c   sign-off pass    +57 (Gray)      0             +18.9   6 edges    0     10,690 (61%)   ``r19_gating``
   r20   55f6e4d   release pass     +57 (Gray)      0             +18.9   6 edges    0     10,690 (61%)   ``r20_release``
   r22   b335381   release pass     +57 (Gray)      0             +18.9   6 edges    0     10,690 (61%)   ``r22_release``
   r23   a47255f   sign-off timing  +52 (CRC)       0             +19.7   19 edges   n/a   10,789 (62%)   ``r23_speed_measure``
   r24   6fd100e   sign-off open    +49 (PHY rdy)   0             +20.7   15 edges   0     10,783 (62%)   ``r24_speed_layout``
   r25   e1e0d01   clean clone      +49 (PHY rdy)   0             +20.7   15 edges   0     10,783 (62%)   ``r25_release``
   r28   7e6b2ab   clean clone      +49 (PHY rdy)   0             +20.7   15 edges   0     10,783 (62%)   ``r28_release``
   r29   669a295   detailed route   +31 (PHY port)  0             +20.0   10 edges   0     10,759 (72%)   ``r29_compact_measure``
   r30   f33f6dd   sign-off pass    +60 (PHY rx)    0             +19.3   13 edges   0     10,817 (73%)   ``r30_compact_layout``
   r31   66ba1e6   clean clone      +60 (PHY rx)    0             +19.3   13 edges   0     10,817 (73%)   ``r31_release``
   r32   2ed2a87   power and drop   +45 (flow)      0             +20.3   2 edges    0     10,757 (72%)   ``r32_spares_handoff``
   r33   2ed2a87   clean clone      +60 (PHY rx)    0             +19.3   13 edges   0     10,817 (73%)   ``r33_release``
   r34   5a277b7+  clock check      +49 (PHY rdy)   0             +20.7   15 edges   0     10,783 (62%)   ``r34_phy_table``
   r35   1ce9b03   sign-off pass    +55 (PHY rdy)   0             +20.4   4 edges    0     11,208 (75%)   ``r35_respin_layout``
   r36   189eff4   clean clone 4.1  +55 (PHY rdy)   0             +20.4   4 edges    0     11,208 (75%)   ``r36_release``
   ====  ========  ===============  ==============  ============  ======  =========  ====  =============  ==========================

From r03 on, WNS and hold are the sign-off's figures at the SS and FF
corners with extracted parasitics; the overflow is the global route's.
Hold is judged only after the clock tree is built. Before r03 the overflow
is the global route estimate after placement. WNS of r01 and r02 is after the placement stage's setup repair, with
ideal clocks. r08 gives the sign-off's timing checks on the layout of its
commit and r09 the flow's own routed timing, since neither was signed off
whole. r10 also has the records ``r10_gear_switch`` and ``r10_gray_skew``.
r13 is the release 1.1 ECO on the layout of r10, routed incrementally, so
it has no global-route overflow of its own. r14 and r15 are its
clean-clone sign-offs together with release 1.0, whose figures they
repeated; r14's commit was withdrawn as a release and r15's is release 1.1.
r16 is the release 1.2 capture fix on the layout of r13, whose hold column
is the capture mode's at FF (the functional modes keep +15.8). r17 reviews
the bench with other draws of the mutants and has no layout of its own,
so it has no row. r18 is the clean-clone sign-off of all three releases,
whose figures repeated those of r10, r13 and r16, and its commit is
release 1.2. r19 is release 2.0, a new layout with gated register-file
clocks whose flow repairs capture as well, so its hold column is the
worst of the four modes at FF (capture). r20 is the clean-clone sign-off
of all four releases, whose figures repeated those of r10, r13, r16 and
r19; the release 2.0 tag is on a later commit that adds the hand-off
scripts and documents. r21 is the bench of release 2.0.1, with the records
``r21_bench`` and ``r21_mutant_miters``, and has no layout of its own, so
it has no row. r22 is the clean-clone sign-off of every release with the
bench of release 2.0.1, whose figures repeated those of r10, r13, r16 and
r19. From r23 on the high-gear period is 833.3 ps. r23 is the measurement
of release 3.0: its row gives the release 2.0 sources taken through the
flow at the new period and timed by the sign-off's timing checks alone.
r24 is the release 3.0 layout (the third of three in its record), whose
whole sign-off passed every check but the mutants bar, which stands in
the pending list. r25 is the clean-clone run of all five releases, whose
figures repeated those of r10, r13, r16, r19 and r24; release 3.0 ends
SIGNOFF OPEN there too. r26 puts the survivors of the release 3.0 mutant
draw in miters (record ``r26_mutant_miters_30``) and has no layout of its
own, so it has no row. r27 is the bench of release 3.0.1, which closes
65,538 frames in the registers run, with the sign-off of release 3.0 that
it passes and the review draws of the mutants, and has no layout of its
own either. r28 is the clean-clone sign-off of all five releases with
that bench, whose figures repeated those of r10, r13, r16, r19 and r24;
release 3.0 is signed off there. From r29 on the die is 15,967 um2. r29
is the measurement of release 4.0, the release 3.0 netlist and settings in
the new outline, timed by the flow and the release 3.0 path scripts and
not signed off, so its WNS and hold are the flow's and its DRC count is
the router's. r30 is the release 4.0 layout with spare cells (the third of
four attempts in its record). Its overflow, like every row's, is the first
pass of the global route. The last pass, after repair, left 14 edges in
r29 and 1 in r30 (release 3.0: 8). r31 is the clean-clone run of all six
releases, whose figures repeated those of r10, r13, r16, r19, r24 and r30.
r32 is the release 4.0 settings laid out without spare cells, for the
static drop only: its power and drop are the sign-off's power and ir
checks, its WNS and hold the flow's and its DRC count the router's; the
same record gives the spare list in both gears of release 4.0.1 on the
r30 layout.
r33 is the clean-clone run of all six releases for release 4.0.1, whose
figures repeated those of r10, r13, r16, r19, r24 and r30.
r34 is the clock-target check on the release 3.0 layout rebuilt from
commit ``5a277b7`` with the check's change in the working tree (the
plus), for the PHY pin table at the mode's own period; its other columns
are those of r24.
r35 is release 4.1: layout A (commit ``cbbe22b``, 3 edges, dfe skew
failed) and layout B, whose figures the row gives; its DEF was built from
``1ce9b03`` and signed off there and, with the bench of ``467ffe8``, with
the release bars.
r36 is release 4.1 alone from a fresh clone, whose figures repeated those
of r35.
r37 is a directed simulation of the release 4.1 gear mux for one row of
the design specification's gear-mux table; it has no layout of its own,
so it has no row.

The commit of r01 is marked with a plus, because its RTL was not yet
committed when it ran; the RTL landed in the next commits unchanged but for
later fixes.
