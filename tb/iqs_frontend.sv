// ----------------------------------------------------------------------------
// iqs_frontend.sv : front-end sample source for four carriers
// ----------------------------------------------------------------------------

module iqs_frontend (
  input  logic             dfe_clk,
  output logic [3:0][15:0] fe_i,
  output logic [3:0][15:0] fe_q,
  output logic [3:0]       fe_valid
);

  localparam int STREAMS        = 16;
  localparam int STREAM_SAMPLES = 8192;

  logic [31:0] stream_table [STREAMS * 5];
  logic [31:0] samples      [4 * STREAM_SAMPLES];

  int stream [4] = '{-1, -1, -1, -1};
  int length [4] = '{0, 0, 0, 0};
  int sent   [4] = '{0, 0, 0, 0};
  int limit  [4] = '{0, 0, 0, 0};
  int period [4] = '{4, 4, 4, 4};
  int wait_cycles [4] = '{0, 0, 0, 0};
  bit running [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit jitter  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint cycle = 0;

  initial begin
    $readmemh("tests/cases/streams.hex", stream_table);
    fe_i     = '0;
    fe_q     = '0;
    fe_valid = '0;
  end

  // Loads a stream for a carrier and rewinds it; sending starts with go()
  function automatic void load(input int carrier, input int index);
    stream[carrier]  = index;
    length[carrier]  = int'(stream_table[5 * index + 2]);
    sent[carrier]    = 0;
    limit[carrier]   = length[carrier];
    running[carrier] = 1'b0;
    $readmemh($sformatf("tests/cases/s%0d_smp.hex", index), samples,
              carrier * STREAM_SAMPLES, carrier * STREAM_SAMPLES + length[carrier] - 1);
  endfunction

  function automatic void go(input int carrier, input int sample_period, input bit random_gaps = 1'b0);
    period[carrier]      = sample_period;
    jitter[carrier]      = random_gaps;
    wait_cycles[carrier] = 0;
    running[carrier]     = 1'b1;
  endfunction

  function automatic void halt(input int carrier);
    running[carrier] = 1'b0;
  endfunction

  function automatic void stop_at(input int carrier, input int samples_total);
    limit[carrier] = samples_total < length[carrier] ? samples_total : length[carrier];
  endfunction

  always @(posedge dfe_clk) begin
    cycle++;
    for (int c = 0; c < 4; c++) begin
      automatic bit send = 1'b0;
      if (running[c] && sent[c] < limit[c]) begin
        if (wait_cycles[c] == 0) begin
          send           = 1'b1;
          wait_cycles[c] = period[c] - 1 + (jitter[c] ? $urandom_range(2) : 0);
        end else wait_cycles[c]--;
      end
      if (send) begin
        fe_i[c]     <= samples[c * STREAM_SAMPLES + sent[c]][31:16];
        fe_q[c]     <= samples[c * STREAM_SAMPLES + sent[c]][15:0];
        fe_valid[c] <= 1'b1;
        sent[c]++;
      end else begin
        fe_i[c]     <= 16'($urandom);
        fe_q[c]     <= 16'($urandom);
        fe_valid[c] <= 1'b0;
      end
    end
  end

endmodule
