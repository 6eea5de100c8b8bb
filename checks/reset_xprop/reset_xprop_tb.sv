// ----------------------------------------------------------------------------
// reset_xprop_tb.sv : unknown outputs after reset from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xprop_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic lclk_hs = 1'b0;
  logic lclk_ls = 1'b0;
  logic dfe_clk = 1'b0;
  logic pclk    = 1'b0;

  always #0.5 lclk_hs = ~lclk_hs;

  initial begin
    #0.13;
    forever #0.8 lclk_ls = ~lclk_ls;
  end

  initial begin
    #0.31;
    forever #1.01725 dfe_clk = ~dfe_clk;
  end

  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Design, idle inputs
  // ==========================================================================
  logic        dfe_rst_n    = 1'b1;
  logic        link_rst_n   = 1'b1;
  logic        presetn      = 1'b1;
  logic        phy_tx_ready = 1'b0;

  logic [15:0] phy_tx_data;
  logic        phy_tx_sop;
  logic        phy_tx_eop;
  logic        phy_tx_abort;
  logic        phy_tx_valid;
  logic        phy_clk;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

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
    .phy_tx_data   (phy_tx_data),
    .phy_tx_sop    (phy_tx_sop),
    .phy_tx_eop    (phy_tx_eop),
    .phy_tx_abort  (phy_tx_abort),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_ready  (phy_tx_ready),
    .phy_clk       (phy_clk),
    .phy_rx_symbol ('0),
    .phy_rx_valid  (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .dfe_clk       (dfe_clk),
    .dfe_rst_n     (dfe_rst_n),
    .lclk_hs       (lclk_hs),
    .lclk_ls       (lclk_ls),
    .link_rst_n    (link_rst_n)
  );

  // ==========================================================================
  // Outputs under watch
  // ==========================================================================
  // Control outputs are judged. Data outputs are reported only, and scan_out
  // is judged unless the netlist has its chains stitched to data flops.
  localparam int OUTPUTS = 10;

  string   names  [OUTPUTS] = '{"phy_clk", "phy_tx_valid", "phy_tx_sop", "phy_tx_eop", "phy_tx_abort",
                                 "apb_pready", "apb_pslverr", "scan_out", "phy_tx_data", "apb_prdata"};
  bit      judged [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 0};
  int      unknown_samples [OUTPUTS];
  int      unknown_valid   [OUTPUTS];
  realtime first_unknown   [OUTPUTS];
  realtime last_unknown    [OUTPUTS];
  int      samples  = 0;
  bit      watching = 1'b0;
  realtime watch_start;

  function automatic bit unknown(input int output_index);
    case (output_index)
      0:       return $isunknown(phy_clk);
      1:       return $isunknown(phy_tx_valid);
      2:       return $isunknown(phy_tx_sop);
      3:       return $isunknown(phy_tx_eop);
      4:       return $isunknown(phy_tx_abort);
      5:       return $isunknown(apb_pready);
      6:       return $isunknown(apb_pslverr);
      7:       return $isunknown(scan_out);
      8:       return $isunknown(phy_tx_data);
      default: return $isunknown(apb_prdata);
    endcase
  endfunction

  // Sampled every 100 ps, so both phases of every clock are seen
  initial begin
    foreach (unknown_samples[index]) begin
      unknown_samples[index] = 0;
      unknown_valid[index]   = 0;
      first_unknown[index]   = -1.0;
      last_unknown[index]    = -1.0;
    end
    forever begin
      #0.1;
      if (watching) begin
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (unknown(index)) begin
            if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
            last_unknown[index] = $realtime;
            unknown_samples[index]++;
            if (phy_tx_valid !== 1'b0) unknown_valid[index]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  task automatic report();
    int failures = 0;
    // The last column counts unknown samples at which phy_tx_valid was not low
    $display("XPROP %13s %9s %9s %12s %12s %9s", "output", "role", "unknown", "first_ns", "last_ns",
             "valid");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP %13s %9s %9d %12.3f %12.3f %9d", names[index], judged[index] ? "judged" : "reported",
               unknown_samples[index], first_unknown[index], last_unknown[index], unknown_valid[index]);
      if (judged[index] && unknown_samples[index] > 0) failures++;
    end
    $display("XPROP %0d samples from %0.3f ns to %0.3f ns", samples, watch_start, $realtime);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  initial begin
    static int idle_cycles     = 400;
    static bit scan_out_judged = 1'b1;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("scan_out_judged=%d", scan_out_judged));
    judged[7] = scan_out_judged;

    // Power-up: the pins fall after time 0, so every synchronizer sees a fall
    #0.5;
    dfe_rst_n  = 1'b0;
    link_rst_n = 1'b0;
    presetn    = 1'b0;
    pclk_cycles(10);
    presetn = 1'b1;
    #3.1;
    dfe_rst_n = 1'b1;
    #2.2;
    link_rst_n = 1'b1;
    watch_start = $realtime;
    watching    = 1'b1;

    // The PHY is not ready at first, so output registers hold what reset left
    pclk_cycles(idle_cycles / 2);
    phy_tx_ready = 1'b1;
    pclk_cycles(idle_cycles - idle_cycles / 2);

    // Each reset alone
    dfe_rst_n = 1'b0;
    pclk_cycles(4);
    dfe_rst_n = 1'b1;
    pclk_cycles(50);
    link_rst_n = 1'b0;
    pclk_cycles(4);
    link_rst_n = 1'b1;
    pclk_cycles(50);
    presetn = 1'b0;
    pclk_cycles(4);
    presetn = 1'b1;
    pclk_cycles(50);

    report();
    $finish;
  end

endmodule
