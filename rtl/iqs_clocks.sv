// ----------------------------------------------------------------------------
// iqs_clocks.sv : clock roots, test muxes and reset synchronizers
// ----------------------------------------------------------------------------
module iqs_clocks (
  input  logic lclk_hs,
  input  logic lclk_ls,
  input  logic dfe_clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic dfe_rst_n,
  input  logic link_rst_n,
  input  logic presetn,
  input  logic low_gear,
  output logic lclk,
  output logic dfe_clk_root,
  output logic pclk_root,
  output logic phy_clk,
  output logic dfe_rst_sync_n,
  output logic link_rst_sync_n,
  output logic apb_rst_sync_n,
  output logic low_gear_in_use
);

  logic gear_clk;
  logic low_gear_active;

  // ==========================================================================
  // Link clock
  // ==========================================================================
  logic gear_rst_n;

  iqs_reset_sync u_gear_reset (
    .clk         (lclk_hs),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (gear_rst_n)
  );

  iqs_gear_mux u_gear (
    .lclk_hs         (lclk_hs),
    .lclk_ls         (lclk_ls),
    .rst_n           (gear_rst_n),
    .test_enable     (scan_en),
    .low_gear        (low_gear),
    .gear_clk        (gear_clk),
    .low_gear_active (low_gear_active)
  );

  iqs_clock_mux u_link_test_mux (
    .clk0    (gear_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (lclk)
  );

  BUFx4_ASAP7_75t_R u_phy_clk_buffer (
    .A (lclk),
    .Y (phy_clk)
  );

  // ==========================================================================
  // Front-end and APB clocks
  // ==========================================================================
  iqs_clock_mux u_dfe_test_mux (
    .clk0    (dfe_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (dfe_clk_root)
  );

  iqs_clock_mux u_pclk_test_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  iqs_reset_sync u_dfe_reset (
    .clk         (dfe_clk_root),
    .rst_async_n (dfe_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (dfe_rst_sync_n)
  );

  iqs_reset_sync u_link_reset (
    .clk         (lclk),
    .rst_async_n (link_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (link_rst_sync_n)
  );

  iqs_reset_sync u_apb_reset (
    .clk         (pclk_root),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_sync_n)
  );

  // ==========================================================================
  // Gear in use, seen in pclk
  // ==========================================================================
  iqs_sync2 u_gear_status (
    .clk      (pclk_root),
    .async_in (low_gear_active),
    .sync_out (low_gear_in_use)
  );

endmodule
