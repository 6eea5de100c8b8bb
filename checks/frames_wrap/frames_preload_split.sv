// ----------------------------------------------------------------------------
// frames_preload_split.sv : FRAMES preload for the release 3.0 counter
// ----------------------------------------------------------------------------

module iqs_frames_preload_split;

  logic [31:0] preload;

  // Release 3.0 keeps the counter in two halves with a registered flag for a
  // full low half, so all three are preloaded together, at the same moment
  // as the release 1.0 preload.
  initial
    if ($value$plusargs("frames_preload=%h", preload)) begin
      @(negedge iqs_tb.link_rst_n);
      @(posedge iqs_tb.dut.u_framer.rst_n);
      repeat (4) @(posedge iqs_tb.dut.u_framer.clk);
      @(negedge iqs_tb.dut.u_framer.clk);
      force iqs_tb.dut.u_framer.frames_low      = preload[15:0];
      force iqs_tb.dut.u_framer.frames_high     = preload[31:16];
      force iqs_tb.dut.u_framer.frames_low_full = preload[15:0] == 16'hFFFF;
      release iqs_tb.dut.u_framer.frames_low;
      release iqs_tb.dut.u_framer.frames_high;
      release iqs_tb.dut.u_framer.frames_low_full;
      $display("%0t frames preload: counter set to %h", $realtime, iqs_tb.dut.u_framer.frames_closed);
    end

endmodule

bind iqs_tb iqs_frames_preload_split u_frames_preload ();
