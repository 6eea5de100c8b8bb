// ----------------------------------------------------------------------------
// iqs_compressor.sv : block floating point, 8 samples a block
// ----------------------------------------------------------------------------
module iqs_compressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         active,
  input  logic         in_valid,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,
  output logic         block_valid,
  output logic [147:0] block_data
);

  logic accept;

  assign accept = active & in_valid;

  // ---------------------------------------------------------------------------
  // Block buffer
  // ---------------------------------------------------------------------------
  // A shift register, newest sample in entry 0. After the eighth sample the
  // first one of the block sits in entry 7.
  logic        buffer_clk;
  logic [15:0] buffer_i [8];
  logic [15:0] buffer_q [8];

  iqs_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_i[0] <= in_i;
    buffer_q[0] <= in_q;
    for (int k = 1; k < 8; k++) begin
      buffer_i[k] <= buffer_i[k-1];
      buffer_q[k] <= buffer_q[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Exponent
  // ---------------------------------------------------------------------------
  // Bit j of spread is set when a value differs from its sign in bit j+8,
  // so that value needs an exponent of at least j+1.
  function automatic logic [6:0] spread(input logic [7:0] high_byte);
    return high_byte[6:0] ^ {7{high_byte[7]}};
  endfunction

  function automatic logic [2:0] encode(input logic [6:0] bits);
    logic [2:0] exponent;

    exponent = 3'd0;
    for (int j = 0; j < 7; j++) begin
      if (bits[j]) begin
        exponent = 3'(j + 1);
      end
    end
    return exponent;
  endfunction

  logic [2:0] count;
  logic [6:0] block_spread;
  logic [6:0] merged_spread;
  logic [2:0] exponent;

  assign merged_spread = block_spread | spread(in_i[15:8]) | spread(in_q[15:8]);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      count        <= '0;
      block_spread <= '0;
      block_valid  <= 1'b0;
    end else begin
      block_valid <= accept & (count == 3'd7);
      if (accept) begin
        count <= count + 3'd1;
        if (count == 3'd7) begin
          block_spread <= '0;
        end else begin
          block_spread <= merged_spread;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      exponent <= encode(merged_spread);
    end
  end

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------
  function automatic logic [8:0] mantissa(input logic [15:0] value, input logic [2:0] shift);
    return 9'($signed(value) >>> shift);
  endfunction

  always_comb begin
    block_data[3:0] = {1'b0, exponent};
    for (int k = 0; k < 8; k++) begin
      block_data[4 + 18*k +: 9]  = mantissa(buffer_i[7-k], exponent);
      block_data[13 + 18*k +: 9] = mantissa(buffer_q[7-k], exponent);
    end
  end

endmodule
