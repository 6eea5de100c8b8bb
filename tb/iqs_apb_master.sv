// ----------------------------------------------------------------------------
// iqs_apb_master.sv : APB master tasks for the register tests
// ----------------------------------------------------------------------------

module iqs_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 4000;

  int errors    = 0;
  int accesses  = 0;
  bit busy      = 1'b0;
  bit in_access = 1'b0;
  int latency   = 0;
  bit hold_through_reset = 1'b0;
  bit held_through       = 1'b0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // One access. Inputs change 1 ns after a rising edge and outputs are
  // read on the falling edge, so the bench never races the design's clock.
  // When presetn falls before the slave answers, the access is dropped and
  // aborted is set, or with hold_through_reset it is held until answered.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted,
                        input bit first_edge = 1'b0);
    int waited = 0;
    while (busy) @(posedge pclk);
    busy    = 1'b1;
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    if (!first_edge) begin
      @(posedge pclk);
      #1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? wdata : 32'($urandom);
    @(posedge pclk);
    #1;
    penable   = 1'b1;
    in_access = 1'b1;
    held_through = 1'b0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        if (!hold_through_reset) begin
          aborted = 1'b1;
          break;
        end
        held_through = 1'b1;
        waited = 0;
        continue;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        errors++;
        $display("BENCH FAIL %0t apb: no pready within %0d cycles at %h", $realtime, WAIT_LIMIT, address);
        break;
      end
    end
    @(posedge pclk);
    #1;
    latency   = waited;
    in_access = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 12'($urandom);
    accesses++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    bit aborted;
    access(1'b1, address, wdata, unused, error, aborted);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    access(1'b0, address, '0, rdata, error, aborted);
  endtask

  // Drives a setup and access phase while presetn is low; nothing may answer
  task automatic attempt_in_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    repeat (2) @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  // Drives a setup phase at once and withdraws it after the next edge, as a
  // master under reset may do. The slave samples it at that edge alone.
  task automatic withdrawn_setup(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    psel   = 1'b0;
    pwrite = 1'b0;
  endtask

endmodule
