// ----------------------------------------------------------------------------
// iqs_fe_capture.sv : front-end sample pin registers
// ----------------------------------------------------------------------------
module iqs_fe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fe_c0_i,
  input  logic [15:0] fe_c0_q,
  input  logic        fe_c0_valid,
  input  logic [15:0] fe_c1_i,
  input  logic [15:0] fe_c1_q,
  input  logic        fe_c1_valid,
  input  logic [15:0] fe_c2_i,
  input  logic [15:0] fe_c2_q,
  input  logic        fe_c2_valid,
  input  logic [15:0] fe_c3_i,
  input  logic [15:0] fe_c3_q,
  input  logic        fe_c3_valid,
  output logic [15:0] sample0_i,
  output logic [15:0] sample0_q,
  output logic        sample0_valid,
  output logic [15:0] sample1_i,
  output logic [15:0] sample1_q,
  output logic        sample1_valid,
  output logic [15:0] sample2_i,
  output logic [15:0] sample2_q,
  output logic        sample2_valid,
  output logic [15:0] sample3_i,
  output logic [15:0] sample3_q,
  output logic        sample3_valid
);

  // Sample registers
  always_ff @(posedge clk) begin
    sample0_i <= fe_c0_i;
    sample0_q <= fe_c0_q;
    sample1_i <= fe_c1_i;
    sample1_q <= fe_c1_q;
    sample2_i <= fe_c2_i;
    sample2_q <= fe_c2_q;
    sample3_i <= fe_c3_i;
    sample3_q <= fe_c3_q;
  end

  // Valid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample0_valid <= 1'b0;
      sample1_valid <= 1'b0;
      sample2_valid <= 1'b0;
      sample3_valid <= 1'b0;
    end else begin
      sample0_valid <= fe_c0_valid;
      sample1_valid <= fe_c1_valid;
      sample2_valid <= fe_c2_valid;
      sample3_valid <= fe_c3_valid;
    end
  end

endmodule
