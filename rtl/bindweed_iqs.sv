// ----------------------------------------------------------------------------
// bindweed_iqs.sv : multi-carrier I/Q link serializer top level
// ----------------------------------------------------------------------------
module bindweed_iqs #(
  parameter int TAPS = 5
) (
  // Front end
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

  // PHY
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_sop,
  output logic        phy_tx_eop,
  output logic        phy_tx_abort,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic        phy_clk,
  input  logic [15:0] phy_rx_symbol,
  input  logic        phy_rx_valid,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Clocks and resets
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  input  logic        lclk_hs,
  input  logic        lclk_ls,
  input  logic        link_rst_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic lclk;
  logic dfe_clk_root;
  logic pclk_root;
  logic dfe_rst_sync_n;
  logic link_rst_sync_n;
  logic apb_rst_sync_n;
  logic low_gear;
  logic low_gear_in_use;

  iqs_clocks u_clocks (
    .lclk_hs         (lclk_hs),
    .lclk_ls         (lclk_ls),
    .dfe_clk         (dfe_clk),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .dfe_rst_n       (dfe_rst_n),
    .link_rst_n      (link_rst_n),
    .presetn         (presetn),
    .low_gear        (low_gear),
    .lclk            (lclk),
    .dfe_clk_root    (dfe_clk_root),
    .pclk_root       (pclk_root),
    .phy_clk         (phy_clk),
    .dfe_rst_sync_n  (dfe_rst_sync_n),
    .link_rst_sync_n (link_rst_sync_n),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .low_gear_in_use (low_gear_in_use)
  );

  // ==========================================================================
  // Registers and bridges
  // ==========================================================================
  localparam logic [83:0] DFE_CONFIG_RESET  = {{4{16'h1000}}, 16'h8888, 4'h0};
  localparam logic [35:0] LINK_CONFIG_RESET = {16'd4096, 16'h8888, 4'h0};

  logic [83:0] dfe_snapshot;
  logic [35:0] link_snapshot;
  logic        dfe_command_valid;
  logic        link_command_valid;
  logic        command_config;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_write_data;
  logic        dfe_done;
  logic        dfe_error;
  logic [31:0] dfe_read_data;
  logic        link_done;
  logic        link_error;
  logic [31:0] link_read_data;
  logic        dfe_ready;
  logic        link_ready;
  logic [3:0]  dfe_idle;
  logic [4:0]  link_state;

  iqs_apb_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                (pclk_root),
    .rst_n              (apb_rst_sync_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .low_gear           (low_gear),
    .dfe_config         (dfe_snapshot),
    .link_config        (link_snapshot),
    .low_gear_in_use    (low_gear_in_use),
    .dfe_idle           (dfe_idle),
    .link_idle          (link_state[3:0]),
    .link_restarting    (link_state[4]),
    .dfe_ready          (dfe_ready),
    .link_ready         (link_ready),
    .dfe_command_valid  (dfe_command_valid),
    .link_command_valid (link_command_valid),
    .command_config     (command_config),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .dfe_done           (dfe_done),
    .dfe_error          (dfe_error),
    .dfe_read_data      (dfe_read_data),
    .link_done          (link_done),
    .link_error         (link_error),
    .link_read_data     (link_read_data)
  );

  // dfe side of the bridge
  logic        dfe_running;
  logic [83:0] dfe_config;
  logic [3:0]  carrier_active;
  logic [15:0] dfe_blocks;
  logic [15:0] step [4];
  logic [3:0]  dfe_status;
  logic        dfe_register_write;
  logic [9:0]  dfe_register_address;
  logic [31:0] dfe_register_write_data;
  logic [31:0] dfe_register_read_data;

  iqs_reg_bridge #(
    .CONFIG_WIDTH (84),
    .CONFIG_RESET (DFE_CONFIG_RESET),
    .STATUS_WIDTH (4)
  ) u_dfe_bridge (
    .source_clk          (pclk_root),
    .source_rst_n        (apb_rst_sync_n),
    .command_valid       (dfe_command_valid),
    .command_config      (command_config),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_write_data  (command_write_data),
    .config_snapshot     (dfe_snapshot),
    .command_done        (dfe_done),
    .command_error       (dfe_error),
    .command_read_data   (dfe_read_data),
    .destination_ready   (dfe_ready),
    .destination_status  (dfe_idle),
    .destination_clk     (dfe_clk_root),
    .destination_rst_n   (dfe_rst_sync_n),
    .domain_running      (dfe_running),
    .configuration       (dfe_config),
    .register_write      (dfe_register_write),
    .register_address    (dfe_register_address),
    .register_write_data (dfe_register_write_data),
    .register_read_data  (dfe_register_read_data),
    .status              (dfe_status)
  );

  assign carrier_active = dfe_config[3:0] & {4{dfe_running}};
  assign dfe_blocks     = dfe_config[19:4];
  assign step[0]        = dfe_config[35:20];
  assign step[1]        = dfe_config[51:36];
  assign step[2]        = dfe_config[67:52];
  assign step[3]        = dfe_config[83:68];

  // link side of the bridge
  logic        link_running;
  logic [35:0] link_config;
  logic [3:0]  link_enables;
  logic [15:0] link_blocks;
  logic [15:0] link_timeout;
  logic [9:0]  link_register_address;
  logic [31:0] link_register_read_data;
  logic [3:0]  link_idle;
  logic        link_restarting;
  logic        unused_link_register_write;
  logic [31:0] unused_link_register_write_data;

  iqs_reg_bridge #(
    .CONFIG_WIDTH (36),
    .CONFIG_RESET (LINK_CONFIG_RESET),
    .STATUS_WIDTH (5)
  ) u_link_bridge (
    .source_clk          (pclk_root),
    .source_rst_n        (apb_rst_sync_n),
    .command_valid       (link_command_valid),
    .command_config      (command_config),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_write_data  (command_write_data),
    .config_snapshot     (link_snapshot),
    .command_done        (link_done),
    .command_error       (link_error),
    .command_read_data   (link_read_data),
    .destination_ready   (link_ready),
    .destination_status  (link_state),
    .destination_clk     (lclk),
    .destination_rst_n   (link_rst_sync_n),
    .domain_running      (link_running),
    .configuration       (link_config),
    .register_write      (unused_link_register_write),
    .register_address    (link_register_address),
    .register_write_data (unused_link_register_write_data),
    .register_read_data  (link_register_read_data),
    .status              ({link_restarting, link_idle})
  );

  assign link_enables = link_config[3:0] & {4{link_running}};
  assign link_blocks  = link_config[19:4];
  assign link_timeout = link_config[35:20];

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic [15:0] sample_i [4];
  logic [15:0] sample_q [4];
  logic [3:0]  sample_valid;

  iqs_fe_capture u_input (
    .clk           (dfe_clk_root),
    .rst_n         (dfe_rst_sync_n),
    .fe_c0_i       (fe_c0_i),
    .fe_c0_q       (fe_c0_q),
    .fe_c0_valid   (fe_c0_valid),
    .fe_c1_i       (fe_c1_i),
    .fe_c1_q       (fe_c1_q),
    .fe_c1_valid   (fe_c1_valid),
    .fe_c2_i       (fe_c2_i),
    .fe_c2_q       (fe_c2_q),
    .fe_c2_valid   (fe_c2_valid),
    .fe_c3_i       (fe_c3_i),
    .fe_c3_q       (fe_c3_q),
    .fe_c3_valid   (fe_c3_valid),
    .sample0_i     (sample_i[0]),
    .sample0_q     (sample_q[0]),
    .sample0_valid (sample_valid[0]),
    .sample1_i     (sample_i[1]),
    .sample1_q     (sample_q[1]),
    .sample1_valid (sample_valid[1]),
    .sample2_i     (sample_i[2]),
    .sample2_q     (sample_q[2]),
    .sample2_valid (sample_valid[2]),
    .sample3_i     (sample_i[3]),
    .sample3_q     (sample_q[3]),
    .sample3_valid (sample_valid[3])
  );

  // ==========================================================================
  // Coefficient table
  // ==========================================================================
  localparam logic [2:0] COEF_REGION = 3'b010;

  logic               coef_region;
  logic [11:0]        coef_read_data;
  logic [3:0]         coef_phase [4];
  logic [TAPS*12-1:0] coef_row   [4];

  // Word address 0x100 + 8p + k
  assign coef_region = dfe_register_address[9:7] == COEF_REGION;

  iqs_coef_table #(
    .TAPS (TAPS)
  ) u_coef (
    .clk          (dfe_clk_root),
    .rst_n        (dfe_rst_sync_n),
    .test_enable  (scan_en),
    .write_enable (dfe_register_write && coef_region),
    .write_phase  (dfe_register_address[6:3]),
    .write_tap    (dfe_register_address[2:0]),
    .write_data   (dfe_register_write_data[11:0]),
    .read_phase   (dfe_register_address[6:3]),
    .read_tap     (dfe_register_address[2:0]),
    .read_data    (coef_read_data),
    .phase0       (coef_phase[0]),
    .phase1       (coef_phase[1]),
    .phase2       (coef_phase[2]),
    .phase3       (coef_phase[3]),
    .row0         (coef_row[0]),
    .row1         (coef_row[1]),
    .row2         (coef_row[2]),
    .row3         (coef_row[3])
  );

  // ==========================================================================
  // Carriers
  // ==========================================================================
  logic         resampled_valid       [4];
  logic [15:0]  resampled_i           [4];
  logic [15:0]  resampled_q           [4];
  logic         block_valid           [4];
  logic [147:0] block_data            [4];
  logic         packed_valid          [4];
  logic [63:0]  packed_data           [4];
  logic         packet_close          [4];
  logic         packet_discard        [4];
  logic [15:0]  drop_count            [4];
  logic [3:0]   dfe_blocks_applied    [4];
  logic [3:0]   packer_idle;
  logic [7:0]   fifo_free_words       [4];
  logic [3:0]   fifo_write_flush;
  logic [3:0]   fifo_write_empty;
  logic [3:0]   fifo_read_enable;
  logic [3:0]   fifo_packet_taken;
  logic [6:0]   fifo_packets_waiting  [4];
  logic [63:0]  fifo_read_data        [4];
  logic [3:0]   fifo_read_flush;
  logic [3:0]   unused_fifo_read_empty;

  // Carrier 0
  iqs_resampler #(
    .TAPS (TAPS)
  ) u_resampler0 (
    .clk          (dfe_clk_root),
    .rst_n        (dfe_rst_sync_n),
    .test_enable  (scan_en),
    .active       (carrier_active[0]),
    .sample_valid (sample_valid[0]),
    .sample_i     (sample_i[0]),
    .sample_q     (sample_q[0]),
    .step         (step[0]),
    .coef_phase   (coef_phase[0]),
    .coef_row     (coef_row[0]),
    .out_valid    (resampled_valid[0]),
    .out_i        (resampled_i[0]),
    .out_q        (resampled_q[0])
  );

  iqs_compressor u_compressor0 (
    .clk         (dfe_clk_root),
    .rst_n       (dfe_rst_sync_n),
    .test_enable (scan_en),
    .active      (carrier_active[0]),
    .in_valid    (resampled_valid[0]),
    .in_i        (resampled_i[0]),
    .in_q        (resampled_q[0]),
    .block_valid (block_valid[0]),
    .block_data  (block_data[0])
  );

  iqs_packer u_packer0 (
    .clk             (dfe_clk_root),
    .rst_n           (dfe_rst_sync_n),
    .active          (carrier_active[0]),
    .blocks_config   (dfe_blocks[3:0]),
    .block_valid     (block_valid[0]),
    .block_data      (block_data[0]),
    .fifo_free_words (fifo_free_words[0]),
    .fifo_flush      (fifo_write_flush[0]),
    .fifo_empty      (fifo_write_empty[0]),
    .word_valid      (packed_valid[0]),
    .word_data       (packed_data[0]),
    .packet_close    (packet_close[0]),
    .packet_discard  (packet_discard[0]),
    .drop_count      (drop_count[0]),
    .blocks_applied  (dfe_blocks_applied[0]),
    .idle            (packer_idle[0])
  );

  iqs_carrier_fifo u_fifo0 (
    .write_clk       (dfe_clk_root),
    .write_rst_n     (dfe_rst_sync_n),
    .word_valid      (packed_valid[0]),
    .word_data       (packed_data[0]),
    .packet_close    (packet_close[0]),
    .packet_discard  (packet_discard[0]),
    .free_words      (fifo_free_words[0]),
    .write_flush     (fifo_write_flush[0]),
    .write_empty     (fifo_write_empty[0]),
    .read_clk        (lclk),
    .read_rst_n      (link_rst_sync_n),
    .read_enable     (fifo_read_enable[0]),
    .packet_taken    (fifo_packet_taken[0]),
    .packets_waiting (fifo_packets_waiting[0]),
    .read_data       (fifo_read_data[0]),
    .read_flush      (fifo_read_flush[0]),
    .read_empty      (unused_fifo_read_empty[0])
  );

  // Carrier 1
  iqs_resampler #(
    .TAPS (TAPS)
  ) u_resampler1 (
    .clk          (dfe_clk_root),
    .rst_n        (dfe_rst_sync_n),
    .test_enable  (scan_en),
    .active       (carrier_active[1]),
    .sample_valid (sample_valid[1]),
    .sample_i     (sample_i[1]),
    .sample_q     (sample_q[1]),
    .step         (step[1]),
    .coef_phase   (coef_phase[1]),
    .coef_row     (coef_row[1]),
    .out_valid    (resampled_valid[1]),
    .out_i        (resampled_i[1]),
    .out_q        (resampled_q[1])
  );

  iqs_compressor u_compressor1 (
    .clk         (dfe_clk_root),
    .rst_n       (dfe_rst_sync_n),
    .test_enable (scan_en),
    .active      (carrier_active[1]),
    .in_valid    (resampled_valid[1]),
    .in_i        (resampled_i[1]),
    .in_q        (resampled_q[1]),
    .block_valid (block_valid[1]),
    .block_data  (block_data[1])
  );

  iqs_packer u_packer1 (
    .clk             (dfe_clk_root),
    .rst_n           (dfe_rst_sync_n),
    .active          (carrier_active[1]),
    .blocks_config   (dfe_blocks[7:4]),
    .block_valid     (block_valid[1]),
    .block_data      (block_data[1]),
    .fifo_free_words (fifo_free_words[1]),
    .fifo_flush      (fifo_write_flush[1]),
    .fifo_empty      (fifo_write_empty[1]),
    .word_valid      (packed_valid[1]),
    .word_data       (packed_data[1]),
    .packet_close    (packet_close[1]),
    .packet_discard  (packet_discard[1]),
    .drop_count      (drop_count[1]),
    .blocks_applied  (dfe_blocks_applied[1]),
    .idle            (packer_idle[1])
  );

  iqs_carrier_fifo u_fifo1 (
    .write_clk       (dfe_clk_root),
    .write_rst_n     (dfe_rst_sync_n),
    .word_valid      (packed_valid[1]),
    .word_data       (packed_data[1]),
    .packet_close    (packet_close[1]),
    .packet_discard  (packet_discard[1]),
    .free_words      (fifo_free_words[1]),
    .write_flush     (fifo_write_flush[1]),
    .write_empty     (fifo_write_empty[1]),
    .read_clk        (lclk),
    .read_rst_n      (link_rst_sync_n),
    .read_enable     (fifo_read_enable[1]),
    .packet_taken    (fifo_packet_taken[1]),
    .packets_waiting (fifo_packets_waiting[1]),
    .read_data       (fifo_read_data[1]),
    .read_flush      (fifo_read_flush[1]),
    .read_empty      (unused_fifo_read_empty[1])
  );

  // Carrier 2
  iqs_resampler #(
    .TAPS (TAPS)
  ) u_resampler2 (
    .clk          (dfe_clk_root),
    .rst_n        (dfe_rst_sync_n),
    .test_enable  (scan_en),
    .active       (carrier_active[2]),
    .sample_valid (sample_valid[2]),
    .sample_i     (sample_i[2]),
    .sample_q     (sample_q[2]),
    .step         (step[2]),
    .coef_phase   (coef_phase[2]),
    .coef_row     (coef_row[2]),
    .out_valid    (resampled_valid[2]),
    .out_i        (resampled_i[2]),
    .out_q        (resampled_q[2])
  );

  iqs_compressor u_compressor2 (
    .clk         (dfe_clk_root),
    .rst_n       (dfe_rst_sync_n),
    .test_enable (scan_en),
    .active      (carrier_active[2]),
    .in_valid    (resampled_valid[2]),
    .in_i        (resampled_i[2]),
    .in_q        (resampled_q[2]),
    .block_valid (block_valid[2]),
    .block_data  (block_data[2])
  );

  iqs_packer u_packer2 (
    .clk             (dfe_clk_root),
    .rst_n           (dfe_rst_sync_n),
    .active          (carrier_active[2]),
    .blocks_config   (dfe_blocks[11:8]),
    .block_valid     (block_valid[2]),
    .block_data      (block_data[2]),
    .fifo_free_words (fifo_free_words[2]),
    .fifo_flush      (fifo_write_flush[2]),
    .fifo_empty      (fifo_write_empty[2]),
    .word_valid      (packed_valid[2]),
    .word_data       (packed_data[2]),
    .packet_close    (packet_close[2]),
    .packet_discard  (packet_discard[2]),
    .drop_count      (drop_count[2]),
    .blocks_applied  (dfe_blocks_applied[2]),
    .idle            (packer_idle[2])
  );

  iqs_carrier_fifo u_fifo2 (
    .write_clk       (dfe_clk_root),
    .write_rst_n     (dfe_rst_sync_n),
    .word_valid      (packed_valid[2]),
    .word_data       (packed_data[2]),
    .packet_close    (packet_close[2]),
    .packet_discard  (packet_discard[2]),
    .free_words      (fifo_free_words[2]),
    .write_flush     (fifo_write_flush[2]),
    .write_empty     (fifo_write_empty[2]),
    .read_clk        (lclk),
    .read_rst_n      (link_rst_sync_n),
    .read_enable     (fifo_read_enable[2]),
    .packet_taken    (fifo_packet_taken[2]),
    .packets_waiting (fifo_packets_waiting[2]),
    .read_data       (fifo_read_data[2]),
    .read_flush      (fifo_read_flush[2]),
    .read_empty      (unused_fifo_read_empty[2])
  );

  // Carrier 3
  iqs_resampler #(
    .TAPS (TAPS)
  ) u_resampler3 (
    .clk          (dfe_clk_root),
    .rst_n        (dfe_rst_sync_n),
    .test_enable  (scan_en),
    .active       (carrier_active[3]),
    .sample_valid (sample_valid[3]),
    .sample_i     (sample_i[3]),
    .sample_q     (sample_q[3]),
    .step         (step[3]),
    .coef_phase   (coef_phase[3]),
    .coef_row     (coef_row[3]),
    .out_valid    (resampled_valid[3]),
    .out_i        (resampled_i[3]),
    .out_q        (resampled_q[3])
  );

  iqs_compressor u_compressor3 (
    .clk         (dfe_clk_root),
    .rst_n       (dfe_rst_sync_n),
    .test_enable (scan_en),
    .active      (carrier_active[3]),
    .in_valid    (resampled_valid[3]),
    .in_i        (resampled_i[3]),
    .in_q        (resampled_q[3]),
    .block_valid (block_valid[3]),
    .block_data  (block_data[3])
  );

  iqs_packer u_packer3 (
    .clk             (dfe_clk_root),
    .rst_n           (dfe_rst_sync_n),
    .active          (carrier_active[3]),
    .blocks_config   (dfe_blocks[15:12]),
    .block_valid     (block_valid[3]),
    .block_data      (block_data[3]),
    .fifo_free_words (fifo_free_words[3]),
    .fifo_flush      (fifo_write_flush[3]),
    .fifo_empty      (fifo_write_empty[3]),
    .word_valid      (packed_valid[3]),
    .word_data       (packed_data[3]),
    .packet_close    (packet_close[3]),
    .packet_discard  (packet_discard[3]),
    .drop_count      (drop_count[3]),
    .blocks_applied  (dfe_blocks_applied[3]),
    .idle            (packer_idle[3])
  );

  iqs_carrier_fifo u_fifo3 (
    .write_clk       (dfe_clk_root),
    .write_rst_n     (dfe_rst_sync_n),
    .word_valid      (packed_valid[3]),
    .word_data       (packed_data[3]),
    .packet_close    (packet_close[3]),
    .packet_discard  (packet_discard[3]),
    .free_words      (fifo_free_words[3]),
    .write_flush     (fifo_write_flush[3]),
    .write_empty     (fifo_write_empty[3]),
    .read_clk        (lclk),
    .read_rst_n      (link_rst_sync_n),
    .read_enable     (fifo_read_enable[3]),
    .packet_taken    (fifo_packet_taken[3]),
    .packets_waiting (fifo_packets_waiting[3]),
    .read_data       (fifo_read_data[3]),
    .read_flush      (fifo_read_flush[3]),
    .read_empty      (unused_fifo_read_empty[3])
  );

  // ==========================================================================
  // dfe registers and status
  // ==========================================================================
  localparam logic [9:0] DROP_WORD = 10'h00C;

  always_comb begin
    dfe_register_read_data = '0;
    if (coef_region) begin
      dfe_register_read_data = {20'd0, coef_read_data};
    end else if (dfe_register_address[9:2] == DROP_WORD[9:2]) begin
      dfe_register_read_data = {16'd0, drop_count[dfe_register_address[1:0]]};
    end
  end

  // Coefficients are 12 bits wide
  logic unused_dfe_write_data;

  assign unused_dfe_write_data = ^dfe_register_write_data[31:12];

  // A carrier is idle once its packer has also applied the programmed B
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      dfe_status[c] = packer_idle[c] && dfe_blocks_applied[c] == dfe_blocks[4*c +: 4];
    end
  end

  // ==========================================================================
  // Link
  // ==========================================================================
  logic        may_start;
  logic        ring_write_valid;
  logic [63:0] ring_write_data;
  logic        frame_close;
  logic [6:0]  frame_length_beats;
  logic [7:0]  frame_seq;
  logic        frame_abort;
  logic [15:0] unused_link_blocks_applied;
  logic [31:0] frames_closed;

  iqs_framer u_framer (
    .clk                (lclk),
    .rst_n              (link_rst_sync_n),
    .enables            (link_enables),
    .blocks_config      (link_blocks),
    .packets_waiting_0  (fifo_packets_waiting[0]),
    .packets_waiting_1  (fifo_packets_waiting[1]),
    .packets_waiting_2  (fifo_packets_waiting[2]),
    .packets_waiting_3  (fifo_packets_waiting[3]),
    .read_data_0        (fifo_read_data[0]),
    .read_data_1        (fifo_read_data[1]),
    .read_data_2        (fifo_read_data[2]),
    .read_data_3        (fifo_read_data[3]),
    .read_flush_0       (fifo_read_flush[0]),
    .read_flush_1       (fifo_read_flush[1]),
    .read_flush_2       (fifo_read_flush[2]),
    .read_flush_3       (fifo_read_flush[3]),
    .read_enable_0      (fifo_read_enable[0]),
    .read_enable_1      (fifo_read_enable[1]),
    .read_enable_2      (fifo_read_enable[2]),
    .read_enable_3      (fifo_read_enable[3]),
    .packet_taken_0     (fifo_packet_taken[0]),
    .packet_taken_1     (fifo_packet_taken[1]),
    .packet_taken_2     (fifo_packet_taken[2]),
    .packet_taken_3     (fifo_packet_taken[3]),
    .may_start          (may_start),
    .ring_write_valid   (ring_write_valid),
    .ring_write_data    (ring_write_data),
    .frame_close        (frame_close),
    .frame_length_beats (frame_length_beats),
    .frame_seq          (frame_seq),
    .frame_abort        (frame_abort),
    .link_idle          (link_idle),
    .blocks_applied     (unused_link_blocks_applied),
    .frames_closed      (frames_closed)
  );

  logic [7:0]  credit_count;
  logic        symbol_ack;
  logic        symbol_nak;
  logic [7:0]  symbol_seq;
  logic        timeout_rewind;
  logic        ack_freed;
  logic        nak_taken;
  logic [5:0]  frames_outstanding;
  logic        rewind;
  logic        ring_word_valid;
  logic [63:0] ring_word_data;
  logic        ring_word_first;
  logic        ring_word_last;
  logic [1:0]  ring_word_last_beat;
  logic        ring_word_taken;

  iqs_replay_ring u_ring (
    .clk                (lclk),
    .rst_n              (link_rst_sync_n),
    .ring_write_valid   (ring_write_valid),
    .ring_write_data    (ring_write_data),
    .frame_close        (frame_close),
    .frame_length_beats (frame_length_beats),
    .frame_seq          (frame_seq),
    .frame_abort        (frame_abort),
    .may_start          (may_start),
    .credit_count       (credit_count),
    .restarting         (link_restarting),
    .symbol_ack         (symbol_ack),
    .symbol_nak         (symbol_nak),
    .symbol_seq         (symbol_seq),
    .timeout_rewind     (timeout_rewind),
    .ack_freed          (ack_freed),
    .nak_taken          (nak_taken),
    .frames_outstanding (frames_outstanding),
    .rewind             (rewind),
    .word_valid         (ring_word_valid),
    .word_data          (ring_word_data),
    .word_first         (ring_word_first),
    .word_last          (ring_word_last),
    .word_last_beat     (ring_word_last_beat),
    .word_taken         (ring_word_taken)
  );

  logic        restart_send;
  logic        restart_epoch;
  logic [15:0] nak_count;
  logic [15:0] timeout_count;

  iqs_link_tracker u_tracker (
    .clk                (lclk),
    .rst_n              (link_rst_sync_n),
    .phy_rx_symbol      (phy_rx_symbol),
    .phy_rx_valid       (phy_rx_valid),
    .timeout            (link_timeout),
    .frame_close        (frame_close),
    .symbol_ack         (symbol_ack),
    .symbol_nak         (symbol_nak),
    .symbol_seq         (symbol_seq),
    .timeout_rewind     (timeout_rewind),
    .ack_freed          (ack_freed),
    .nak_taken          (nak_taken),
    .frames_outstanding (frames_outstanding),
    .restart_send       (restart_send),
    .restart_epoch      (restart_epoch),
    .restarting         (link_restarting),
    .credit_count       (credit_count),
    .nak_count          (nak_count),
    .timeout_count      (timeout_count)
  );

  iqs_transmitter u_tx (
    .clk            (lclk),
    .rst_n          (link_rst_sync_n),
    .word_valid     (ring_word_valid),
    .word_data      (ring_word_data),
    .word_first     (ring_word_first),
    .word_last      (ring_word_last),
    .word_last_beat (ring_word_last_beat),
    .word_taken     (ring_word_taken),
    .rewind         (rewind),
    .restart_send   (restart_send),
    .restart_epoch  (restart_epoch),
    .restarting     (link_restarting),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_sop     (phy_tx_sop),
    .phy_tx_eop     (phy_tx_eop),
    .phy_tx_abort   (phy_tx_abort),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_ready   (phy_tx_ready)
  );

  // ==========================================================================
  // link registers
  // ==========================================================================
  localparam logic [9:0] FRAMES_WORD  = 10'h010;
  localparam logic [9:0] REPLAYS_WORD = 10'h011;
  localparam logic [9:0] CREDIT_WORD  = 10'h012;

  always_comb begin
    case (link_register_address)
      FRAMES_WORD:  link_register_read_data = frames_closed;
      REPLAYS_WORD: link_register_read_data = {timeout_count, nak_count};
      CREDIT_WORD:  link_register_read_data = {18'd0, frames_outstanding, credit_count};
      default:      link_register_read_data = '0;
    endcase
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
