// ----------------------------------------------------------------------------
// iqs_clock_monitor.sv : narrowest pulse and period of phy_clk
// ----------------------------------------------------------------------------

module iqs_clock_monitor (
  input logic clk
);

  realtime rise_time    = -1.0;
  realtime fall_time    = -1.0;
  realtime min_high     = 1.0e9;
  realtime min_low      = 1.0e9;
  realtime max_low      = 0.0;
  realtime last_period  = 0.0;
  int      edges        = 0;

  always @(posedge clk) begin
    if (rise_time >= 0.0) last_period = $realtime - rise_time;
    if (fall_time >= 0.0 && $realtime - fall_time < min_low) min_low = $realtime - fall_time;
    if (fall_time >= 0.0 && $realtime - fall_time > max_low) max_low = $realtime - fall_time;
    rise_time = $realtime;
    edges++;
  end

  always @(negedge clk) begin
    if (rise_time >= 0.0 && $realtime - rise_time < min_high) min_high = $realtime - rise_time;
    fall_time = $realtime;
  end

  // Restarts the minimum after the clock has settled
  function automatic void clear();
    min_high = 1.0e9;
    min_low  = 1.0e9;
    max_low  = 0.0;
  endfunction

endmodule
