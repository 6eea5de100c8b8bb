// ----------------------------------------------------------------------------
// iqs_crc32.sv : pipelined CRC-32, 64 bits a cycle
// ----------------------------------------------------------------------------
module iqs_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_lead_beats,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_crc
);

  // --------------------------------------------------------------------------
  // Matrices
  // --------------------------------------------------------------------------
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Reflected shift register, data bit 0 first
  function automatic logic [31:0] shift_word(logic [31:0] state, logic [63:0] data);
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ data[i];
      state    = (state >> 1) ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return state;
  endfunction

  function automatic logic [31:0][63:0] data_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      column = shift_word(32'h0, 64'h1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = shift_word(32'h1 << j, 64'h0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  // A frame is fed with up to three zero beats ahead of it, so the first
  // word is always whole. The start value is the all-ones preset wound back
  // over those zero bits, and the first-word state is it wound forward over
  // a whole word.
  function automatic logic [3:0][31:0] first_states();
    logic [3:0][31:0] states;
    logic [31:0]      state;
    logic             feedback;
    for (int beats = 0; beats < 4; beats++) begin
      state = 32'hFFFFFFFF;
      for (int i = 0; i < 16 * beats; i++) begin
        feedback = state[31];
        state    = state ^ (feedback ? POLYNOMIAL : 32'h0);
        state    = {state[30:0], feedback};
      end
      states[beats] = shift_word(state, 64'h0);
    end
    return states;
  endfunction

  localparam logic [31:0][63:0] DATA_MASKS   = data_masks();
  localparam logic [31:0][31:0] STATE_MASKS  = state_masks();
  localparam logic [3:0][31:0]  FIRST_STATES = first_states();

  // --------------------------------------------------------------------------
  // Data term
  // --------------------------------------------------------------------------
  logic [31:0] data_term;
  logic [31:0] data_term_next;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [1:0]  term_lead_beats;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term_next[i] = ^(DATA_MASKS[i] & in_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_term       <= data_term_next;
      term_first      <= in_first;
      term_last       <= in_last;
      term_lead_beats <= in_lead_beats;
    end
  end

  // --------------------------------------------------------------------------
  // State loop
  // --------------------------------------------------------------------------
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] state_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(STATE_MASKS[i] & state);
    end
    state_next = (term_first ? FIRST_STATES[term_lead_beats] : state_term) ^ data_term;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= term_valid && term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_crc <= '0;
    end else if (term_valid && term_last) begin
      out_crc <= ~state_next;
    end
  end

endmodule
