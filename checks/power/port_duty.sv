// ----------------------------------------------------------------------------
// port_duty.sv : register-file port enable counts for power
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module iqs_port_duty (
  input logic        write_clk,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_clk,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic        macro_write_clk,
  input logic        macro_read_clk
);

  // Edge and enable counts
  longint write_edges       = 0;
  longint write_enabled     = 0;
  longint read_edges        = 0;
  longint read_enabled      = 0;
  longint macro_write_edges = 0;
  longint macro_read_edges  = 0;

  // Edge numbers of the first and last enabled cycle
  longint write_first       = 0;
  longint write_last        = 0;
  longint read_first        = 0;
  longint read_last         = 0;

  // Enabled cycles without a useful access
  longint write_repeat      = 0;
  longint write_silent      = 0;
  longint write_overwritten = 0;
  longint read_repeat       = 0;
  longint read_again        = 0;
  longint read_unwritten    = 0;

  // Shadow of the macro. Each write of an address gets a serial number, and
  // a read records the serial that it saw, so that a word read or overwritten
  // is known without comparing times.
  logic [63:0] content      [128];
  int          write_serial [128];
  int          read_serial  [128];
  logic [127:0] written     = '0;
  logic [6:0]  last_write_address;
  logic [63:0] last_write_data;
  logic        have_write   = 1'b0;
  logic [6:0]  last_read_address;
  logic        have_read    = 1'b0;
  int          unread;

  initial begin
    for (int address = 0; address < 128; address++) begin
      write_serial[address] = 0;
      read_serial[address]  = 0;
    end
  end

  // Write port
  // State goes by nonblocking assignment, so that a read on the same edge
  // sees the word before the write, as the macro does. A word read and
  // overwritten on the same edge still counts as overwritten unread, which
  // neither the FIFOs nor the ring allow.
  always @(posedge write_clk) begin
    write_edges++;
    if (write_enable) begin
      write_enabled++;
      if (write_first == 0) write_first = write_edges;
      write_last = write_edges;
      if (have_write && write_address == last_write_address && write_data == last_write_data)
        write_repeat++;
      if (written[write_address] && content[write_address] == write_data)
        write_silent++;
      if (written[write_address] && read_serial[write_address] != write_serial[write_address])
        write_overwritten++;
      content[write_address]      <= write_data;
      write_serial[write_address] <= write_serial[write_address] + 1;
      written[write_address]      <= 1'b1;
      last_write_address          <= write_address;
      last_write_data             <= write_data;
      have_write                  <= 1'b1;
    end
  end

  // Read port
  always @(posedge read_clk) begin
    read_edges++;
    if (read_enable) begin
      read_enabled++;
      if (read_first == 0) read_first = read_edges;
      read_last = read_edges;
      if (!written[read_address]) begin
        read_unwritten++;
      end else if (read_serial[read_address] == write_serial[read_address]) begin
        read_again++;
        if (have_read && read_address == last_read_address)
          read_repeat++;
      end
      read_serial[read_address] <= write_serial[read_address];
      last_read_address         <= read_address;
      have_read                 <= 1'b1;
    end
  end

  // Macro clock pins, gated or not
  always @(posedge macro_write_clk) macro_write_edges++;
  always @(posedge macro_read_clk) macro_read_edges++;

  // Count line, with the words left unread
  final begin
    unread = 0;
    for (int address = 0; address < 128; address++) begin
      if (written[address] && read_serial[address] != write_serial[address]) unread++;
    end
    $write("PORT_DUTY %m write_edges=%0d write_enabled=%0d read_edges=%0d read_enabled=%0d",
           write_edges, write_enabled, read_edges, read_enabled);
    $write(" macro_write_edges=%0d macro_read_edges=%0d write_first=%0d write_last=%0d read_first=%0d read_last=%0d",
           macro_write_edges, macro_read_edges, write_first, write_last, read_first, read_last);
    $write(" write_repeat=%0d write_silent=%0d write_overwritten=%0d",
           write_repeat, write_silent, write_overwritten);
    $display(" read_repeat=%0d read_again=%0d read_unwritten=%0d unread_at_end=%0d end_ps=%0d",
             read_repeat, read_again, read_unwritten, unread, longint'($realtime * 1000.0));
  end

endmodule

// ----------------------------------------------------------------------------
// Ring reads against words taken by the transmitter
// ----------------------------------------------------------------------------
module iqs_ring_reads (
  input logic       clk,
  input logic [3:0] bank_read_enable,
  input logic       data_valid,
  input logic       word_taken,
  input logic       rewind,
  input logic       frame_abort
);

  longint reads         = 0;
  longint taken         = 0;
  longint rewinds       = 0;
  longint rewind_reads  = 0;
  longint rewind_drops  = 0;
  longint aborts        = 0;

  // A bank read in a rewind cycle, and a word arriving in one, are dropped
  always @(posedge clk) begin
    reads += longint'($countones(bank_read_enable));
    if (word_taken) taken++;
    if (rewind) begin
      rewinds++;
      rewind_reads += longint'($countones(bank_read_enable));
      if (data_valid) rewind_drops++;
    end
    if (frame_abort) aborts++;
  end

  final begin
    $display("RING_READS %m reads=%0d taken=%0d rewinds=%0d rewind_reads=%0d rewind_drops=%0d aborts=%0d",
             reads, taken, rewinds, rewind_reads, rewind_drops, aborts);
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------
bind iqs_regfile_128x64 iqs_port_duty u_port_duty (
  .write_clk       (write_clk),
  .write_enable    (write_enable),
  .write_address   (write_address),
  .write_data      (write_data),
  .read_clk        (read_clk),
  .read_enable     (read_enable),
  .read_address    (read_address),
  .macro_write_clk (u_macro.wclk),
  .macro_read_clk  (u_macro.rclk)
);

bind iqs_replay_ring iqs_ring_reads u_ring_reads (
  .clk              (clk),
  .bank_read_enable (bank_read_enable),
  .data_valid       (data_valid),
  .word_taken       (word_taken),
  .rewind           (rewind),
  .frame_abort      (frame_abort)
);
