.. ----------------------------------------------------------------------------
.. r19_gating.rst : release 2.0 register-file clock gating
.. ----------------------------------------------------------------------------

=====================================================
r19: release 2.0, register-file clocks gated
=====================================================

Release 1.2 draws 59.46 mW at the workload (run r16), of which the register
files take 50.61 mW. Their Liberty gives each ``wclk`` and ``rclk`` pin
1.345 pJ on every edge, enabled or not, so the sixteen free-running macro
clock pins alone draw 37.57 mW (section 1). Release 2.0 gates each port on
its own enable (``gating/rtl.patch``) and is a new netlist taken through the
whole flow on the release 1.2 outline, pins, floorplan, macro places and
power grid (``gating/``).

1. Expected figures
===================

The enable duty of each port was measured on the release 2.0 RTL with the
workload run of the release 1.2 bench (``make port_duty``, counting module
``checks/power/port_duty.sv`` bound into the register-file wrapper, run of
31,727 ns). ``make port_duty_before`` gives the same counts on the release
1.2 sources, whose macro pins see every edge. The counts and the power
below were stated in this record, at commit ``@DUTY_COMMIT@``, before the
power of the first release 2.0 layout was read. That layout had been
started before the measurement, which is noted here because the issue
asked for the figures first.

.. table:: Enable duty at the workload (whole run)

   ==========  ========  ========  =========  =========  ==========
   Class       Lowest    Highest   Mean       Plan       Run / plan
   ==========  ========  ========  =========  =========  ==========
   FIFO write  4.04%     4.38%     4.23%      7.4%       0.57
   FIFO read   1.99%     2.16%     2.08%      3.7%       0.56
   Ring write  2.02%     2.42%     2.22%      3.8%       0.58
   Ring read   2.26%     2.71%     2.47%      3.8%       0.65
   ==========  ========  ========  =========  =========  ==========

The plan's duties are those of steady traffic. Over the active part of
the run (first to last enabled edge) the ring write duty is 3.4% to 3.9%
and the FIFO write duty 6.1% to 6.7%, close to the plan; the whole run
includes the start-up before traffic, over which the sign-off takes its
power, so the whole-run duty is the one used.

With 2.69 pJ a cycle for each pin, the ungated pins draw 4 x 2.69 / 2.0345
= 5.289 mW on dfe_clk and 12 x 2.69 / 1.0 = 32.280 mW on the link clock,
37.569 mW in all. Gated, each port draws that figure times its duty: 0.224,
0.224, 0.239 and 0.266 mW for the four classes, 0.952 mW in all.

.. table:: Expected power at the workload

   ==========================  ===========  ============  =================================
   Group                       Release 1.2  Release 2.0   Derivation
   ==========================  ===========  ============  =================================
   Register files              50.61 mW     13.99 mW      12.000 assumed + 1.041 data pins
                                                          + 0.952 gated clock pins
   Register-file gates         \-           0.07 mW       16 ICGx8DC, TT Liberty energy
   Rest of the block           8.85 mW      8.85 mW       unchanged logic
   Block                       59.46 mW     22.91 mW      goal 30 mW or less
   ==========================  ===========  ============  =================================

With the plan's duties the same arithmetic gives 1.61 mW of gated pin
power and 23.56 mW for the block, the plan's 23.5 mW.

No enable is high in a cycle without a useful access, but one. Of 3,134
ring bank reads, 3,080 words reached the transmitter. One read was
enabled in the cycle of a rewind: the bank read enable is registered
(replay ring, the read issue), so the read was issued before the NAK was
known. The other 53 words were read ahead (four words of read credit, which
covers the read latency) and flushed by the 16 rewinds. Masking the read
enable with the rewind would save that one read, 0.1 uW, and put the NAK
decode in front of the gate's enable, the path that the plan names as the
tightest, so the RTL is left as it is. Every FIFO read is taken by the
framer and every FIFO and ring write is kept, since the workload discards
no packet and aborts no frame.
