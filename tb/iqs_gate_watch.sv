// ----------------------------------------------------------------------------
// iqs_gate_watch.sv : shared state of the register-file clock gate check
// ----------------------------------------------------------------------------

package iqs_gate_watch;

  // Ports, in this order: FIFO write, FIFO read, ring bank write, ring bank read
  localparam int PORTS = 16;

  // Driven by the bench
  logic write_reference = 1'b0;
  logic link_reference  = 1'b0;
  logic scan_enable     = 1'b0;
  bit   armed           = 1'b0;

  // Filled by the register-file model
  bit found          [PORTS];
  int cycles         [PORTS];
  int enabled_cycles [PORTS];
  int scan_cycles    [PORTS];
  int edges          [PORTS];

  function automatic string port_name(input int port);
    string side = port % 8 < 4 ? "write" : "read";
    if (port < 8) return $sformatf("u_fifo%0d %s", port % 4, side);
    return $sformatf("u_ring.u_bank%0d %s", port % 4, side);
  endfunction

endpackage
