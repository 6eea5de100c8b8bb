// ----------------------------------------------------------------------------
// iqs_coef_table.sv : resampler coefficients, one gated row per phase
// ----------------------------------------------------------------------------
module iqs_coef_table #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 write_enable,
  input  logic [3:0]           write_phase,
  input  logic [2:0]           write_tap,
  input  logic [11:0]          write_data,
  input  logic [3:0]           read_phase,
  input  logic [2:0]           read_tap,
  output logic [11:0]          read_data,
  input  logic [3:0]           phase0,
  input  logic [3:0]           phase1,
  input  logic [3:0]           phase2,
  input  logic [3:0]           phase3,
  output logic [TAPS*12-1:0]   row0,
  output logic [TAPS*12-1:0]   row1,
  output logic [TAPS*12-1:0]   row2,
  output logic [TAPS*12-1:0]   row3
);

  logic [TAPS*12-1:0] rows [16];
  logic               tap_in_range;

  assign tap_in_range = 32'(write_tap) < TAPS;

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------
  // Every row gate is held open during reset, so the synchronous clear
  // reaches all rows.
  for (genvar phase = 0; phase < 16; phase++) begin : g_row
    logic               row_write;
    logic               row_clk;
    logic [TAPS*12-1:0] row;

    assign row_write = write_enable & tap_in_range & (write_phase == 4'(phase));

    iqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        for (int k = 0; k < TAPS; k++) begin
          if (32'(write_tap) == k) begin
            row[12*k +: 12] <= write_data;
          end
        end
      end
    end

    assign rows[phase] = row;
  end

  // ---------------------------------------------------------------------------
  // Resampler reads
  // ---------------------------------------------------------------------------
  assign row0 = rows[phase0];
  assign row1 = rows[phase1];
  assign row2 = rows[phase2];
  assign row3 = rows[phase3];

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (32'(read_tap) == k) begin
        read_data = rows[read_phase][12*k +: 12];
      end
    end
  end

endmodule
