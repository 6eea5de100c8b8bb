// ----------------------------------------------------------------------------
// frames_preload.sv : FRAMES counter preload for the wrap check
// ----------------------------------------------------------------------------

module iqs_frames_preload;

  logic [31:0] preload;

  // The counter is forced and released at once between two link edges, so
  // it holds the preload until the next frame closes. That happens a few
  // cycles after the first release of the framer's reset, before the
  // restart has ended and any data frame can close.
  initial
    if ($value$plusargs("frames_preload=%h", preload)) begin
      @(negedge iqs_tb.link_rst_n);
      @(posedge iqs_tb.dut.u_framer.rst_n);
      repeat (4) @(posedge iqs_tb.dut.u_framer.clk);
      @(negedge iqs_tb.dut.u_framer.clk);
      force iqs_tb.dut.u_framer.frames_closed = preload;
      release iqs_tb.dut.u_framer.frames_closed;
      $display("%0t frames preload: counter set to %h", $realtime, iqs_tb.dut.u_framer.frames_closed);
    end

endmodule

bind iqs_tb iqs_frames_preload u_frames_preload ();
