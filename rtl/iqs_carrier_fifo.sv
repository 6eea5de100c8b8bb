// ----------------------------------------------------------------------------
// iqs_carrier_fifo.sv : two-clock carrier FIFO of whole packets
// ----------------------------------------------------------------------------
module iqs_carrier_fifo (
  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        packet_close,
  input  logic        packet_discard,
  output logic [7:0]  free_words,
  output logic        write_flush,
  output logic        write_empty,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  input  logic        packet_taken,
  output logic [6:0]  packets_waiting,
  output logic [63:0] read_data,
  output logic        read_flush,
  output logic        read_empty
);

  localparam int DEPTH = 128;

  function automatic logic [7:0] to_gray(logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Write side state
  logic       read_reset_seen_n;
  logic [7:0] read_pointer_gray_seen;
  logic [7:0] read_pointer_seen;
  logic [7:0] write_pointer;
  logic [7:0] published_pointer;
  logic [6:0] write_count;
  logic [6:0] write_count_next;
  logic [6:0] write_count_gray;
  logic       write_hold;
  logic       memory_write;

  // Read side state
  logic       write_reset_seen_n;
  logic [6:0] write_count_gray_seen;
  logic [6:0] published_count;
  logic [6:0] taken_count;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_next;
  logic [7:0] read_pointer_gray;
  logic       read_hold;
  logic       memory_read;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  iqs_sync2 #(.WIDTH(1)) u_read_reset_sync (
    .clk      (write_clk),
    .async_in (read_rst_n),
    .sync_out (read_reset_seen_n)
  );

  iqs_sync2 #(.WIDTH(8)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_gray_seen)
  );

  assign write_flush  = !read_reset_seen_n;
  assign write_hold   = !write_rst_n || write_flush;
  assign memory_write = word_valid && !packet_discard && !write_hold;

  assign write_count_next = write_count + 7'd1;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      read_pointer_seen <= '0;
      write_pointer     <= '0;
      published_pointer <= '0;
      write_count       <= '0;
      write_count_gray  <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_pointer_gray_seen);

      if (packet_discard) begin
        write_pointer <= published_pointer;
      end else if (word_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (packet_close && !packet_discard) begin
        published_pointer <= write_pointer + 8'(word_valid);
        write_count       <= write_count_next;
        write_count_gray  <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  // Full to the writer while either side is in reset
  assign free_words  = write_hold ? 8'd0 : 8'(DEPTH) - (write_pointer - read_pointer_seen);
  assign write_empty = write_hold || (write_pointer == read_pointer_seen);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  iqs_sync2 #(.WIDTH(1)) u_write_reset_sync (
    .clk      (read_clk),
    .async_in (write_rst_n),
    .sync_out (write_reset_seen_n)
  );

  iqs_sync2 #(.WIDTH(7)) u_write_count_sync (
    .clk      (read_clk),
    .async_in (write_count_gray),
    .sync_out (write_count_gray_seen)
  );

  assign read_flush  = !write_reset_seen_n;
  assign read_hold   = !read_rst_n || read_flush;
  assign memory_read = read_enable && !read_hold;

  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      published_count   <= '0;
      taken_count       <= '0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      published_count <= 7'(from_gray({1'b0, write_count_gray_seen}));

      if (packet_taken) begin
        taken_count <= taken_count + 7'd1;
      end

      if (read_enable) begin
        read_pointer      <= read_pointer_next;
        read_pointer_gray <= to_gray(read_pointer_next);
      end
    end
  end

  // Empty to the reader while either side is in reset
  assign packets_waiting = read_hold ? 7'd0 : published_count - taken_count;
  assign read_empty      = packets_waiting == 7'd0;

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------
  iqs_regfile_128x64 u_memory (
    .write_clk     (write_clk),
    .write_enable  (memory_write),
    .write_address (write_pointer[6:0]),
    .write_data    (word_data),
    .read_clk      (read_clk),
    .read_enable   (memory_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge write_clk) begin
    if (!write_hold && word_valid && !packet_discard) begin
      assert (free_words != 8'd0);
    end
  end

endmodule
