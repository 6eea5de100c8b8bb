// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through the netlist scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift.svh"

  logic [SCAN_WIDTH-1:0] patterns [SHIFT_COUNT];

  logic                  scan_clk = 1'b0;
  logic                  lclk_hs  = 1'b0;
  logic                  lclk_ls  = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in  = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Only the gear-mux flops stay on the link clocks in test mode
  always #0.5 lclk_hs = ~lclk_hs;
  always #0.8 lclk_ls = ~lclk_ls;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  bindweed_iqs dut (
    .fe_c0_i       ('0),
    .fe_c0_q       ('0),
    .fe_c0_valid   (1'b0),
    .fe_c1_i       ('0),
    .fe_c1_q       ('0),
    .fe_c1_valid   (1'b0),
    .fe_c2_i       ('0),
    .fe_c2_q       ('0),
    .fe_c2_valid   (1'b0),
    .fe_c3_i       ('0),
    .fe_c3_q       ('0),
    .fe_c3_valid   (1'b0),
    .phy_tx_data   (),
    .phy_tx_sop    (),
    .phy_tx_eop    (),
    .phy_tx_abort  (),
    .phy_tx_valid  (),
    .phy_tx_ready  (1'b1),
    .phy_clk       (),
    .phy_rx_symbol ('0),
    .phy_rx_valid  (1'b0),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dfe_clk       (1'b0),
    .dfe_rst_n     (1'b1),
    .lclk_hs       (lclk_hs),
    .lclk_ls       (lclk_ls),
    .link_rst_n    (1'b1)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each input bit is set with the clock low, 5 ns before its rising edge,
  // and every output is recorded 4 ns after that edge.
  initial begin
    $readmemb("patterns.mem", patterns);
    for (int shift = 0; shift < SHIFT_COUNT; shift++) begin
      scan_in = patterns[shift];
      #5 scan_clk = 1'b1;
      #4 $display("SHIFT %0d %b", shift, scan_out);
      #1 scan_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
