// ----------------------------------------------------------------------------
// pulse_probe.sv : exact phy_clk pulse widths of a gear-switch run
// ----------------------------------------------------------------------------
// The bench prints its pulse figures rounded to whole picoseconds, which
// cannot tell 416.65 ps from 417 ps. This probe prints the clock monitor's
// narrowest pulses and its last period in femtoseconds when the run ends.

module iqs_pulse_probe;

  final
    $display("PULSE phy_clk min_high_fs %0d min_low_fs %0d period_fs %0d",
             longint'(iqs_clock_monitor.min_high * 1.0e6), longint'(iqs_clock_monitor.min_low * 1.0e6),
             longint'(iqs_clock_monitor.last_period * 1.0e6));

endmodule

bind iqs_clock_monitor iqs_pulse_probe u_pulse_probe ();
