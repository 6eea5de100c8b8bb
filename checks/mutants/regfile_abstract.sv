// ----------------------------------------------------------------------------
// regfile_abstract.sv : register file with free read words
// ----------------------------------------------------------------------------
module iqs_regfile_128x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        test_enable
);

  // Left undriven on purpose. The miter drives it with a free value in each
  // copy and assumes the two copies equal whenever their read addresses are.
  // That holds if both copies write alike, which the miter can assert on
  // write_request in every step.
  logic [63:0] memory_word;
  (* keep *) logic [6:0]  word_address;
  (* keep *) logic [71:0] write_request;

  assign word_address  = read_address;
  assign write_request = write_enable ? {1'b1, write_address, write_data} : '0;

  // Read port as the macro model, data held while read_enable is low
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= memory_word;
    end
  end

endmodule
