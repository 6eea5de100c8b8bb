.. ----------------------------------------------------------------------------
.. r27_frames_bench.rst : release 3.0.1 bench, FRAMES past 65,536 frames
.. ----------------------------------------------------------------------------

=========================================================
r27: release 3.0.1 bench, ``FRAMES`` past 65,536 frames
=========================================================

Release 3.0 keeps ``FRAMES`` as two 16-bit halves, and the high half
steps on a flag registered with the low half. The sign-off's default draw
on the release 3.0 sources holds a mutant that never steps the high half
(mutant 8), and no run of the release 2.0.1 bench closed more than a few
hundred frames, so it survived and the mutants bar was missed with 25 of
30 (run r24). This run measures what a run past 65,536 frames costs, puts
the frames into an existing run of the bench and signs off release 3.0
with it. The RTL, patches, constraints, flow and layouts did not change.

1. Measurement
==============

The shortest data frame (B = 1) takes 14 beats: two header beats, ten
payload beats and two CRC beats. 65,536 of them need 917,504 link cycles
with the link never idle, 764.6 us at 833.3 ps and 917.5 us at 1.0 ns.
Four carriers at one sample a dfe_clk cycle close 245.8 M packets/s of
B = 1, three and a half times what the link carries, so the link is the
limit.

The table gives the simulator's rate on the registers run with
``saturate``, whose saturation phase already holds the link at rest for
most of a millisecond. The "before" column is the release 2.0.1 bench in
the sign-off of run r24 (``speed_try3``), the "after" column this run's
sign-off (``speed301``), both at 833.3 ps. The RTL figure of 82 us/s was
taken alone on the same build, the others inside the sign-off with its
other checks beside them.

.. table:: Simulator rate on the registers run, 833.3 ps

   ==================================  ===================  ===================  ==================
   Model                               Before, us/s         After, us/s          After, link cycles/s
   ==================================  ===================  ===================  ==================
   RTL, sign-off bench                 125.0                72.2 (82 alone)      86,600 (98,400)
   Synthesized netlist                 5.75 to 5.85         5.98 to 6.31         7,200 to 7,600
   Final netlist                       1.72 to 1.75         1.83 to 1.90         2,200 to 2,280
   RTL with the mutant harness         25.0                 22.1                 26,500
   ==================================  ===================  ===================  ==================

At these rates a run that added the 917,504 cycles on their own would
cost about 10 s on the RTL, 125 s on the synthesized and 415 s on the
final netlist for each of the four starts, and 35 s for every mutant that
reaches it. That would have taken the registers run from 1.18 ms to
1.94 ms at 833.3 ps and 2.10 ms at 1.0 ns.

2. Bench change
===============

The saturation phase spent 0.78 ms waiting with the link at rest while
the four carriers filled their ``DROP`` counters with dropped packets.
The frames now run in that wait. After the NAK and timeout phases the
modem takes 32 buffers and returns its ACKs, and every carrier's B = 1
frames go out on full credit while the carriers keep overflowing their
FIFOs, so each frame is a later packet of its looped stream and is found
and checked bit exact by the scoreboard. At 65,472 frames the modem holds
its credit, the link comes to rest, and the modem then grants credit one
frame at a time. ``FRAMES`` is read at rest against the modem's count of
frames taken since the restart before the bulk, below the wrap, at
0xFFFD, after each single frame up to 0x10002, and at the end of the run.
Credit, ACK, sequence numbers (256 wraps), ring and CRC are checked on
every frame as in every other run, and ``REPLAYS`` must not move. The
bulk then stops each carrier after ``SAT_DROPS`` packets more than the
frames it sent, so the ``DROP`` steps of the phase read the same counts
as before.

.. code-block:: text

   114449770000 saturate: FRAMES 0000fffd after 65533 frames taken (three below the wrap)
   114513770000 saturate: FRAMES 0000ffff after 65535 frames taken (one frame at a time)
   114545770000 saturate: FRAMES 00010000 after 65536 frames taken (one frame at a time)
   114609770000 saturate: FRAMES 00010002 after 65538 frames taken (one frame at a time)
   saturate: 65538 frames across the FRAMES wrap, 16383 16384 16383 16383 of carriers 0 to 3, in 767.0 us
   143950770000 saturate: FRAMES 000100aa after 65706 frames taken (at the end)

The traffic took 767.0 us at 833.3 ps and 920.1 us at 1.0 ns, within 0.3%
of the link's limit. The run grew from 1.18 ms to 1.44 ms at both periods,
because the bulk of dropped packets now sets its length. A copy of the
release 3.0 RTL whose high half never steps fails at the read after
65,536 frames (``FRAMES reads 00000000``).

The registers run with ``saturate`` is now the last of the twelve, so a
mutant that a short run catches fails before it. The gearswitch run
prints the narrowest pulses and the period to 10 fs, and bounds the
pulses by exactly half the faster period (416.65 ps at 833.3 ps).

.. code-block:: text

   test gearswitch, seed 1, lclk_hs period 0.83330 ns
   phy_clk narrowest high 416.65 ps, narrowest low 416.65 ps, last period 0.83330 ns, bound 416.65 ps

3. Cost
=======

The twelve runs take 30.9 s together on the RTL at 833.3 ps, 19.5 s of
them in the registers run, so the bench's time in the design files stays
at 40 s. The table gives the checks of the release 3.0 sign-off before and
after, wall time inside the whole run.

.. table:: Check times of the release 3.0 sign-off, seconds

   ==========  ============================  ===========================
   Check       Before (r24, ``speed_try3``)  After (``speed301``)
   ==========  ============================  ===========================
   bench       975                           1,308
   coverage    1,636                         1,536
   mutants     2,135                         1,960
   gatesim     1,998                         2,346
   whole run   about 36 min                  41 min
   ==========  ============================  ===========================

The mutants check became shorter because the long run now comes last.

4. Sign-off of release 3.0
==========================

The whole sign-off of ``signoff/bindweed_iqs_speed.toml`` on commit
``ae3eebb``, with the pending row removed, passed (out folder
``speed301``, run with ``-j 11`` beside the miters of run r26):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1960 s
   PASS  gatesim      24 of 24 items passed, 2346 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bindweed_iqs_speed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants 26 of 30 (86.7%) and 19 of 20 (95%), with mutant 8 caught by
``test=registers,saturate``. Coverage rose from 99.59% to 99.80% of lines
and from 99.52% to 99.76% of branches. The layout figures are those of
run r24 (setup +48.8 ps, hold +20.7 ps, 23.46 mW). The survivors are 1, 7,
14 and 27 of 30 and 97 of 20, answered in run r26 and the design
specification, section 13.

5. Review draws
===============

The draws of seeds 2 to 6 ran on the release 3.0 sources with the new
bench (``signoff run signoff/bindweed_iqs_speed.toml --only mutants
--seed N``, out folders ``speed301_sN``, three or four cores each, beside
the clean-clone run of r28). The table gives each draw against the
sign-off's bars (26 of 30 and 14 of 20) and the review bar of run r17
(85% of each set), with release 2.0's draws of run r21 for comparison.

.. table:: Mutants caught by draw on the release 3.0 sources

   =======  =============  =============  =====================  ===============================
   Draw     All            Control        Bars                   Release 2.0 sources (r21)
   =======  =============  =============  =====================  ===============================
   default  26 of 30       19 of 20       met                    26 of 30, 19 of 20
   seed 2   29 of 30       17 of 20       met                    29 of 30, 17 of 20
   seed 3   27 of 30       19 of 20       met                    29 of 30, 19 of 20
   seed 4   30 of 30       17 of 20       met                    30 of 30, 17 of 20
   seed 5   30 of 30       20 of 20       met                    30 of 30, 19 of 20
   seed 6   29 of 30       16 of 20       sign-off bars met,     29 of 30, 17 of 20
                                          review bar missed
                                          (80% of control)
   =======  =============  =============  =====================  ===============================

Every draw meets the sign-off's bars. Seed 6 misses the review bar of
85% in control logic with 16 of 20, one fewer than on the release 2.0
sources, and stays open with its survivors (design specification,
section 13). The survivors of the review draws and their answers are
listed in the design specification, section 13, and the miters of those
in logic that release 3.0 changed are recorded in ``r27_draw_miters``.
