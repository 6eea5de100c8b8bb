// ----------------------------------------------------------------------------
// iqs_packer.sv : blocks into 64-bit FIFO words
// ----------------------------------------------------------------------------
module iqs_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic [3:0]   blocks_config,
  input  logic         block_valid,
  input  logic [147:0] block_data,
  input  logic [7:0]   fifo_free_words,
  input  logic         fifo_flush,
  input  logic         fifo_empty,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         packet_close,
  output logic         packet_discard,
  output logic [15:0]  drop_count,
  output logic [3:0]   blocks_applied,
  output logic         idle
);

  // ---------------------------------------------------------------------------
  // Packet size
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] packet_words(input logic [3:0] blocks);
    case (blocks)
      4'd1:    return 5'd3;
      4'd2:    return 5'd5;
      4'd3:    return 5'd7;
      4'd4:    return 5'd10;
      4'd5:    return 5'd12;
      4'd6:    return 5'd14;
      4'd7:    return 5'd17;
      default: return 5'd19;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Block admission
  // ---------------------------------------------------------------------------
  logic       accept;
  logic       first_block;
  logic       last_block;
  logic       room;
  logic       take;
  logic       drop;
  logic [2:0] block_index;
  logic       dropping;
  logic       open;
  logic       closing;

  assign accept      = active & block_valid;
  assign first_block = block_index == 3'd0;
  assign last_block  = {1'b0, block_index} == blocks_applied - 4'd1;
  assign room        = ~fifo_flush & ({3'b000, packet_words(blocks_applied)} <= fifo_free_words);
  assign take        = accept & ~fifo_flush & (first_block ? room : ~dropping);
  assign drop        = accept & first_block & ~room;

  // ---------------------------------------------------------------------------
  // Bit accumulator
  // ---------------------------------------------------------------------------
  // A block is placed above the bits left over from the previous one. The
  // leftover is always below 64 bits and a multiple of 4, so the block shift
  // takes bits 5:2 of the count only.
  logic [207:0] accum;
  logic [7:0]   count;
  logic [207:0] placed;
  logic [63:0]  keep;
  logic         emit;

  assign placed = {60'd0, block_data} << {count[5:2], 2'b00};
  assign keep   = ~(64'hFFFF_FFFF_FFFF_FFFF << count[5:0]);
  assign emit   = (count[7:6] != 2'b00) | closing;

  assign word_valid     = emit & active & ~fifo_flush;
  assign word_data      = accum[63:0];
  assign packet_close   = word_valid & closing & (count <= 8'd64);
  assign packet_discard = open & (~active | fifo_flush);
  assign idle           = ~active & ~open & fifo_empty;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_index    <= '0;
      dropping       <= 1'b0;
      open           <= 1'b0;
      closing        <= 1'b0;
      count          <= '0;
      drop_count     <= '0;
      blocks_applied <= 4'd8;
    end else if (!active) begin
      block_index <= '0;
      dropping    <= 1'b0;
      open        <= 1'b0;
      closing     <= 1'b0;
      count       <= '0;
      if (!open && fifo_empty) begin
        blocks_applied <= blocks_config;
      end
    end else begin
      if (accept) begin
        block_index <= last_block ? 3'd0 : block_index + 3'd1;
        if (first_block) begin
          dropping <= ~room;
        end
      end

      if (drop) begin
        drop_count <= drop_count + 16'd1;
      end

      if (fifo_flush) begin
        open    <= 1'b0;
        closing <= 1'b0;
        count   <= '0;
        if (open) begin
          dropping <= 1'b1;
        end
      end else if (take) begin
        open    <= 1'b1;
        closing <= last_block;
        count   <= count + 8'd148;
      end else if (emit) begin
        count <= (count > 8'd64) ? count - 8'd64 : 8'd0;
        if (packet_close) begin
          open    <= 1'b0;
          closing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      accum <= placed | {144'd0, accum[63:0] & keep};
    end else if (word_valid) begin
      accum <= accum >> 64;
    end
  end

  // Blocks arrive at least 8 cycles apart, so every word of a block has left
  // before the next block is placed.
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (count < 8'd64 && !closing && count[1:0] == 2'b00);
    end
  end

endmodule
