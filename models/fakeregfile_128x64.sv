// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the register file macro
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // Write port, masked by bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, data registered on rclk and held while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

`ifdef REGFILE_GATE_CHECK
  // ==========================================================================
  // Clock gate check
  // ==========================================================================

  // In every cycle of its reference clock a gated port must see one rising
  // edge if its enable or scan_en was high before the edge, and none if not.
  // The enables are followed while the reference is low, as the gate's latch
  // follows them, because a reset can drop one in the low phase.
  int   port         [2] = '{-1, -1};
  int   edge_count   [2] = '{0, 0};
  bit   open         [2] = '{1'b0, 1'b0};
  logic enable_low   [2];
  logic scan_low     [2];
  logic enable_taken [2];
  logic scan_taken   [2];
  bit   fifo               = 1'b0;

  initial begin
    automatic string path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      automatic string unit  = path.substr(i, i + 5);
      automatic int    index = int'(path[i + 6]) - int'("0");
      if ((unit != "u_fifo" && unit != "u_bank") || index < 0 || index > 3) continue;
      fifo    = unit == "u_fifo";
      port[0] = (fifo ? 0 : 8) + index;
      port[1] = port[0] + 4;
    end
    if (port[0] < 0) begin
      $error("register-file gate check: %s is neither a FIFO memory nor a ring bank", path);
    end else begin
      iqs_gate_watch::found[port[0]] = 1'b1;
      iqs_gate_watch::found[port[1]] = 1'b1;
    end
  end

  always_latch
    if ((fifo ? iqs_gate_watch::write_reference : iqs_gate_watch::link_reference) === 1'b0) begin
      enable_low[0] = wen_in;
      scan_low[0]   = iqs_gate_watch::scan_enable;
    end

  always_latch
    if (iqs_gate_watch::link_reference === 1'b0) begin
      enable_low[1] = ren_in;
      scan_low[1]   = iqs_gate_watch::scan_enable;
    end

  always @(posedge wclk) edge_count[0]++;
  always @(posedge rclk) edge_count[1]++;

  function automatic void take_enable(input int side);
    enable_taken[side] = enable_low[side];
    scan_taken[side]   = scan_low[side];
  endfunction

  // A cycle runs from one falling reference edge to the next
  function automatic void close_cycle(input int side);
    int number   = port[side];
    int expected = enable_taken[side] === 1'b1 || scan_taken[side] === 1'b1 ? 1 : 0;
    if (number >= 0 && open[side] && iqs_gate_watch::armed) begin
      iqs_gate_watch::cycles[number]++;
      iqs_gate_watch::edges[number] += edge_count[side];
      if (enable_taken[side] === 1'b1) iqs_gate_watch::enabled_cycles[number]++;
      if (scan_taken[side] === 1'b1) iqs_gate_watch::scan_cycles[number]++;
      if (edge_count[side] != expected)
        $error("register-file gate check: %s at %0t, enable %b, scan_en %b, %0d clock edges in the cycle, expected %0d",
               iqs_gate_watch::port_name(number), $realtime, enable_taken[side], scan_taken[side], edge_count[side],
               expected);
    end
    open[side]       = iqs_gate_watch::armed;
    edge_count[side] = 0;
  endfunction

  always @(posedge iqs_gate_watch::write_reference)
    if (fifo) take_enable(0);

  always @(posedge iqs_gate_watch::link_reference) begin
    if (!fifo) take_enable(0);
    take_enable(1);
  end

  always @(negedge iqs_gate_watch::write_reference)
    if (fifo) close_cycle(0);

  always @(negedge iqs_gate_watch::link_reference) begin
    if (!fifo) close_cycle(0);
    close_cycle(1);
  end
`endif

endmodule
