// ----------------------------------------------------------------------------
// iqs_resampler.sv : polyphase fractional resampler, I and Q
// ----------------------------------------------------------------------------
module iqs_resampler #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 active,
  input  logic                 sample_valid,
  input  logic [15:0]          sample_i,
  input  logic [15:0]          sample_q,
  input  logic [15:0]          step,
  output logic [3:0]           coef_phase,
  input  logic [TAPS*12-1:0]   coef_row,
  output logic                 out_valid,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + $clog2(TAPS);
  localparam int TOTAL_WIDTH   = SUM_WIDTH + 9;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The gate stays open for one edge after active falls, so that edge clears
  // the delay line, the position and the valid pipeline.
  logic was_active;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_active <= 1'b0;
    end else begin
      was_active <= active;
    end
  end

  iqs_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | was_active | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Position and delay line
  // ---------------------------------------------------------------------------
  logic               accept;
  logic               emit;
  logic [15:0]        step_used;
  logic [15:0]        position;
  logic [15:0]        position_next;
  logic signed [15:0] line_i [TAPS];
  logic signed [15:0] line_q [TAPS];
  logic [2:0]         stage_valid;

  assign accept    = active & sample_valid;
  assign emit      = accept & (position[15:12] == 4'd0);
  assign step_used = (step[15:12] == 4'd0) ? 16'h1000 : step;

  always_comb begin
    if (emit) begin
      position_next = position + step_used - 16'h1000;
    end else begin
      position_next = position - 16'h1000;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !active) begin
      position    <= '0;
      stage_valid <= '0;
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], emit};
      if (accept) begin
        position  <= position_next;
        line_i[0] <= sample_i;
        line_q[0] <= sample_q;
        for (int k = 1; k < TAPS; k++) begin
          line_i[k] <= line_i[k-1];
          line_q[k] <= line_q[k-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient row
  // ---------------------------------------------------------------------------
  // The row is taken at every edge. At the edge that shifts in an emitting
  // sample it belongs to that sample's phase, and it is used in the next cycle
  // together with the shifted delay line.
  logic signed [11:0] coef [TAPS];

  assign coef_phase = position[11:8];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      coef[k] <= coef_row[12*k +: 12];
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  // Each 16x12 product is split at bit 8 of the sample: a signed high byte and
  // an unsigned low byte, summed separately below.
  logic signed [PRODUCT_WIDTH-1:0] high_i [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] high_q [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] low_i  [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] low_q  [TAPS];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      high_i[k] <= coef[k] * $signed(line_i[k][15:8]);
      high_q[k] <= coef[k] * $signed(line_q[k][15:8]);
      low_i[k]  <= coef[k] * $signed({1'b0, line_i[k][7:0]});
      low_q[k]  <= coef[k] * $signed({1'b0, line_q[k][7:0]});
    end
  end

  // ---------------------------------------------------------------------------
  // Tap sums
  // ---------------------------------------------------------------------------
  // The rounding constant 1024 is added with the low sums.
  logic signed [SUM_WIDTH-1:0] high_sum_i;
  logic signed [SUM_WIDTH-1:0] high_sum_q;
  logic signed [SUM_WIDTH-1:0] low_sum_i;
  logic signed [SUM_WIDTH-1:0] low_sum_q;

  always_ff @(posedge gated_clk) begin
    logic signed [SUM_WIDTH-1:0] acc_high_i;
    logic signed [SUM_WIDTH-1:0] acc_high_q;
    logic signed [SUM_WIDTH-1:0] acc_low_i;
    logic signed [SUM_WIDTH-1:0] acc_low_q;

    acc_high_i = '0;
    acc_high_q = '0;
    acc_low_i  = SUM_WIDTH'(1024);
    acc_low_q  = SUM_WIDTH'(1024);
    for (int k = 0; k < TAPS; k++) begin
      acc_high_i = acc_high_i + SUM_WIDTH'(high_i[k]);
      acc_high_q = acc_high_q + SUM_WIDTH'(high_q[k]);
      acc_low_i  = acc_low_i + SUM_WIDTH'(low_i[k]);
      acc_low_q  = acc_low_q + SUM_WIDTH'(low_q[k]);
    end
    high_sum_i <= acc_high_i;
    high_sum_q <= acc_high_q;
    low_sum_i  <= acc_low_i;
    low_sum_q  <= acc_low_q;
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] saturate(
    input logic signed [SUM_WIDTH-1:0] high_sum,
    input logic signed [SUM_WIDTH-1:0] low_sum
  );
    // The bits below 11 only carry into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [TOTAL_WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [TOTAL_WIDTH-12:0] scaled;

    total  = (TOTAL_WIDTH'(high_sum) <<< 8) + TOTAL_WIDTH'(low_sum);
    scaled = total[TOTAL_WIDTH-1:11];
    if (scaled > 32767) begin
      return 16'h7FFF;
    end else if (scaled < -32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !active) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    out_i <= saturate(high_sum_i, low_sum_i);
    out_q <= saturate(high_sum_q, low_sum_q);
  end

endmodule
