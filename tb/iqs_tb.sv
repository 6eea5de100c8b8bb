// ----------------------------------------------------------------------------
// iqs_tb.sv : top-level testbench of bindweed_iqs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module iqs_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_BLOCKS  = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_STEP    = 12'h010;
  localparam logic [11:0] REG_STATUS  = 12'h020;
  localparam logic [11:0] REG_DROP    = 12'h030;
  localparam logic [11:0] REG_FRAMES  = 12'h040;
  localparam logic [11:0] REG_REPLAYS = 12'h044;
  localparam logic [11:0] REG_CREDIT  = 12'h048;
  localparam logic [11:0] REG_COEF    = 12'h400;

  localparam logic [31:0] ID_BASE     = 32'h4951_5300;
  localparam logic [31:0] LOW_GEAR    = 32'h100;

  localparam logic [15:0] SYM_ACK     = 16'h4000;
  localparam logic [15:0] SYM_NAK     = 16'h8000;
  localparam logic [15:0] SYM_CREDIT  = 16'hC000;
  localparam logic [15:0] SYM_RSTACK  = 16'hE000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real lclk_hs_period = 1.0;
  real lclk_ls_period = 1.6;

  logic lclk_hs  = 1'b0;
  logic lclk_ls  = 1'b0;
  logic dfe_clk  = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", lclk_hs_period));
    forever #(lclk_hs_period / 2.0) lclk_hs = ~lclk_hs;
  end

  initial begin
    #0.13;
    forever #(lclk_ls_period / 2.0) lclk_ls = ~lclk_ls;
  end

  initial begin
    #0.31;
    forever #1.01725 dfe_clk = ~dfe_clk;
  end

  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #2.9;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic             dfe_rst_n  = 1'b1;
  logic             link_rst_n = 1'b1;
  logic             presetn    = 1'b1;
  logic             test_mode  = 1'b0;
  logic             scan_en    = 1'b0;

  logic [3:0][15:0] fe_i;
  logic [3:0][15:0] fe_q;
  logic [3:0]       fe_valid;

  logic [15:0]      phy_tx_data;
  logic             phy_tx_sop;
  logic             phy_tx_eop;
  logic             phy_tx_abort;
  logic             phy_tx_valid;
  logic             phy_tx_ready;
  logic             phy_clk;
  logic [15:0]      phy_rx_symbol;
  logic             phy_rx_valid;

  logic             apb_psel;
  logic             apb_penable;
  logic             apb_pwrite;
  logic [11:0]      apb_paddr;
  logic [31:0]      apb_pwdata;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  logic [7:0]       scan_out;

  bindweed_iqs dut (
    .fe_c0_i       (fe_i[0]),
    .fe_c0_q       (fe_q[0]),
    .fe_c0_valid   (fe_valid[0]),
    .fe_c1_i       (fe_i[1]),
    .fe_c1_q       (fe_q[1]),
    .fe_c1_valid   (fe_valid[1]),
    .fe_c2_i       (fe_i[2]),
    .fe_c2_q       (fe_q[2]),
    .fe_c2_valid   (fe_valid[2]),
    .fe_c3_i       (fe_i[3]),
    .fe_c3_q       (fe_q[3]),
    .fe_c3_valid   (fe_valid[3]),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_sop    (phy_tx_sop),
    .phy_tx_eop    (phy_tx_eop),
    .phy_tx_abort  (phy_tx_abort),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_ready  (phy_tx_ready),
    .phy_clk       (phy_clk),
    .phy_rx_symbol (phy_rx_symbol),
    .phy_rx_valid  (phy_rx_valid),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .dfe_clk       (dfe_clk),
    .dfe_rst_n     (dfe_rst_n),
    .lclk_hs       (lclk_hs),
    .lclk_ls       (lclk_ls),
    .link_rst_n    (link_rst_n)
  );

  // ==========================================================================
  // Bench parts
  // ==========================================================================

  iqs_frontend u_fe (
    .dfe_clk  (dfe_clk),
    .fe_i     (fe_i),
    .fe_q     (fe_q),
    .fe_valid (fe_valid)
  );

  iqs_modem u_modem (
    .phy_clk   (phy_clk),
    .tx_data   (phy_tx_data),
    .tx_sop    (phy_tx_sop),
    .tx_eop    (phy_tx_eop),
    .tx_abort  (phy_tx_abort),
    .tx_valid  (phy_tx_valid),
    .tx_ready  (phy_tx_ready),
    .rx_symbol (phy_rx_symbol),
    .rx_valid  (phy_rx_valid)
  );

  // The master follows the clock of the pclk domain, scan_clk in test mode
  logic apb_clock;

  assign apb_clock = test_mode ? scan_clk : pclk;

  iqs_apb_master u_apb (
    .pclk    (apb_clock),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  iqs_clock_monitor u_phy_clk_monitor (
    .clk (phy_clk)
  );

  // References of the register-file gate check. The FIFO write ports run on
  // dfe_clk, and on scan_clk in test mode, and every other port on the link
  // clock, which leaves the block as phy_clk.
  always @(dfe_clk, scan_clk, test_mode) iqs_gate_watch::write_reference = test_mode ? scan_clk : dfe_clk;
  always @(phy_clk) iqs_gate_watch::link_reference = phy_clk;
  always @(scan_en) iqs_gate_watch::scan_enable = scan_en;

  // ==========================================================================
  // Common state
  // ==========================================================================

  string       test_name = "workload";
  int          errors    = 0;
  int          taps      = 6;
  logic [31:0] stream_table [80];
  logic [11:0] coef_words   [128];
  int          stream_of  [4] = '{-1, -1, -1, -1};
  int          drop_base  [4] = '{0, 0, 0, 0};
  logic [31:0] ctrl_value    = '0;
  logic [3:0]  enabled_now   = '0;
  logic [31:0] blocks_value  = 32'h8888;
  logic [31:0] timeout_value = 32'd4096;
  logic [31:0] step_value [4] = '{32'h1000, 32'h1000, 32'h1000, 32'h1000};

  initial $readmemh("tests/cases/streams.hex", stream_table);

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void phase(input string name);
    $display("%0t %s: %s", $realtime, test_name, name);
  endfunction

  function automatic int stream_blocks(input int stream);
    return int'(stream_table[5 * stream + 1]);
  endfunction

  function automatic logic [15:0] stream_step(input int stream);
    return stream_table[5 * stream][15:0];
  endfunction

  function automatic logic [15:0] stream_phases(input int stream);
    return stream_table[5 * stream + 4][15:0];
  endfunction

  task automatic link_cycles(input int count);
    repeat (count) @(posedge phy_clk);
  endtask

  // High-gear link cycles in a given time
  function automatic int high_cycles(input real ns);
    return int'(ns / lclk_hs_period);
  endfunction

  task automatic dfe_cycles(input int count);
    repeat (count) @(posedge dfe_clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Bridged registers cross to the dfe or link domain
  function automatic bit bridged(input logic [11:0] address, input bit write);
    logic [11:0] word = address & 12'hFFC;
    if (word >= REG_DROP && word < REG_DROP + 12'h10) return 1'b1;
    if (word inside {REG_FRAMES, REG_REPLAYS, REG_CREDIT}) return 1'b1;
    if (word >= REG_COEF && word < 12'h600) return 1'b1;
    if (write && (word inside {REG_CTRL, REG_BLOCKS, REG_TIMEOUT} || (word >= REG_STEP && word < REG_STEP + 12'h10)))
      return 1'b1;
    return 1'b0;
  endfunction

  realtime settle_until   = 0.0;
  realtime dfe_low_since  = 0.0;
  realtime link_low_since = 0.0;

  always @(negedge dfe_rst_n) dfe_low_since = $realtime;
  always @(negedge link_rst_n) link_low_since = $realtime;
  always @(posedge dfe_rst_n) settle_until = $realtime + 1000.0;
  always @(posedge link_rst_n) settle_until = $realtime + 1000.0;
  always @(posedge presetn) settle_until = $realtime + 1000.0;

  // Outputs hold their reset values while their domain is in reset
  int pclk_reset_edges = 0;
  int link_reset_edges = 0;

  // Only clean edges count, because phy_clk is unknown in a four-state
  // simulation until the gear mux, which has no reset, has settled.
  logic phy_clk_last = 1'b0;

  always @(posedge pclk) pclk_reset_edges <= presetn ? 0 : pclk_reset_edges + 1;

  always @(phy_clk) begin
    if (phy_clk === 1'b1 && phy_clk_last === 1'b0) link_reset_edges <= link_rst_n ? 0 : link_reset_edges + 1;
    phy_clk_last = phy_clk;
  end

  // Judged from the third edge in reset. A simulation that starts with the
  // reset pin already low sees no falling edge, so its synchronizers clear
  // on the first clock edge and the registers on the second.
  always @(negedge pclk)
    if (!presetn && pclk_reset_edges >= 3 && {apb_prdata, apb_pready, apb_pslverr} !== '0)
      fail($sformatf("APB outputs %h %b %b during presetn", apb_prdata, apb_pready, apb_pslverr));

  always @(negedge phy_clk)
    if (!link_rst_n && link_reset_edges >= 3
        && {phy_tx_data, phy_tx_sop, phy_tx_eop, phy_tx_abort, phy_tx_valid} !== '0)
      fail("phy_tx outputs not at their reset values during link reset");

  // One access with the checks of the access timing: prdata is zero for
  // writes and errors, a pclk register answers after one wait state, a
  // bridged access after 7 or 8 (up to 16 just after a reset), and an
  // access to a domain in reset ends with PSLVERR after 4.
  // Accesses go through one server process, which keeps the code of the
  // access and its checks in one place instead of at every call.
  bit          request      = 1'b0;
  bit          request_busy = 1'b0;
  bit          response     = 1'b0;
  bit          request_write;
  bit          request_first;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_error;
  bit          response_aborted;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit first_edge = 1'b0);
    while (request_busy) @(posedge pclk);
    request_busy    = 1'b1;
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_first   = first_edge;
    request         = 1'b1;
    wait (response);
    response     = 1'b0;
    rdata        = response_rdata;
    error        = response_error;
    request_busy = 1'b0;
  endtask

  initial forever begin
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit settling;
    realtime start;
    int waits;
    wait (request);
    request = 1'b0;
    start   = $realtime;
    u_apb.access(request_write, request_address, request_wdata, rdata, error, aborted, request_first);
    response_rdata   = rdata;
    response_error   = error;
    response_aborted = aborted;
    waits = u_apb.latency;
    if (!aborted && !u_apb.held_through) begin
      settling = start < settle_until || !dfe_rst_n || !link_rst_n || $realtime < settle_until;
      if ((request_write || error) && rdata !== 32'h0)
        fail($sformatf("prdata %h on a %s of %h", rdata, error ? "failed access" : "write", request_address));
      if (!bridged(request_address, request_write)) begin
        if (error) fail($sformatf("PSLVERR on pclk register or unmapped address %h", request_address));
        if (waits != 1) fail($sformatf("%0d wait states on pclk register %h, expected 1", waits, request_address));
      end else if (error) begin
        if (((!dfe_rst_n && start - dfe_low_since > 200.0) || (!link_rst_n && start - link_low_since > 200.0))
            && waits != 4)
          fail($sformatf("%0d wait states on %h ending with PSLVERR, expected 4", waits, request_address));
        if (waits > 16) fail($sformatf("%0d wait states on %h ending with PSLVERR", waits, request_address));
      end else if (settling) begin
        if (waits > 16) fail($sformatf("%0d wait states on %h after a reset, at most 16", waits, request_address));
      end else if (waits < 7 || waits > 8) begin
        fail($sformatf("%0d wait states on bridged %s of %h, expected 7 or 8", waits,
                       request_write ? "write" : "read", request_address));
      end
    end
    response = 1'b1;
  end

  task automatic try_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic try_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    try_write(address, data, error);
    if (error) fail($sformatf("PSLVERR on write of %h to %h", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    try_read(address, data, error);
    if (error) fail($sformatf("PSLVERR on read of %h", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic poll_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit_ns, input string what);
    logic [31:0] data;
    realtime start = $realtime;
    forever begin
      reg_read(address, data);
      if ((data & mask) == value) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: register %h stays %h", what, address, data));
        break;
      end
      pclk_cycles(10);
    end
  endtask

  // A carrier is enabled only once STATUS shows its new B in use
  task automatic write_config();
    logic [3:0] starting = ctrl_value[3:0] & ~enabled_now;
    reg_write(REG_BLOCKS, blocks_value);
    reg_write(REG_TIMEOUT, timeout_value);
    for (int c = 0; c < 4; c++) reg_write(REG_STEP + 12'(4 * c), step_value[c]);
    if (starting != 0) poll_reg(REG_STATUS, {28'h0, starting}, {28'h0, starting}, 20000, "B in use before enabling");
    reg_write(REG_CTRL, ctrl_value);
    enabled_now = ctrl_value[3:0];
  endtask

  task automatic check_config();
    expect_reg(REG_CTRL, ctrl_value);
    expect_reg(REG_BLOCKS, blocks_value);
    expect_reg(REG_TIMEOUT, timeout_value);
    for (int c = 0; c < 4; c++) expect_reg(REG_STEP + 12'(4 * c), step_value[c]);
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    ctrl_value = value;
    reg_write(REG_CTRL, value);
    enabled_now = value[3:0];
  endtask

  // Writes the coefficient rows that the given phase mask selects
  task automatic write_coefficients(input logic [15:0] phases);
    for (int p = 0; p < 16; p++)
      if (phases[p])
        for (int k = 0; k < taps; k++)
          reg_write(REG_COEF + 12'(4 * (8 * p + k)), {20'h0, coef_words[8 * p + k]});
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic wait_link_up(input int limit_ns);
    realtime start = $realtime;
    while (!u_modem.link_up) begin
      #10;
      if ($realtime - start > limit_ns) begin
        fail("no restart frame from the block");
        return;
      end
    end
    poll_reg(REG_STATUS, 32'h200, 32'h0, 2000, "link restart");
  endtask

  task automatic bring_up(input int full_credit = 32, input bit load_table = 1'b1);
    logic [31:0] id;
    u_modem.full_credit = full_credit;

    // The pins fall after time 0, so that every synchronizer sees a fall.
    #0.5;
    dfe_rst_n  = 1'b0;
    link_rst_n = 1'b0;
    presetn    = 1'b0;
    #39.8;
    presetn = 1'b1;
    #3.1;
    dfe_rst_n = 1'b1;
    #2.2;
    link_rst_n = 1'b1;
    u_modem.enabled = 1'b1;
    pclk_cycles(3);
    iqs_gate_watch::armed = 1'b1;
    reg_read(REG_ID, id);
    taps = int'(id - ID_BASE);
    if (id[31:8] != ID_BASE[31:8] || taps < 4 || taps > 8) begin
      fail($sformatf("ID reads %h", id));
      taps = 6;
    end
    u_modem.taps = taps;
    $display("ID %h, TAPS %0d", id, taps);
    $readmemh($sformatf("tests/cases/coef_t%0d.hex", taps), coef_words);
    wait_link_up(20000);
    if (load_table) write_coefficients(16'hFFFF);
  endtask

  // ==========================================================================
  // Streams and accounting
  // ==========================================================================

  // Loads a stream into the front end and the scoreboard, and programs its
  // step and B in the shadow configuration (written by write_config).
  function automatic void assign_stream(input int carrier, input int stream, input int mode);
    stream_of[carrier] = stream;
    u_fe.load(carrier, stream);
    u_modem.expect_stream(carrier, stream, mode);
    step_value[carrier] = {16'h0, stream_step(stream)};
    blocks_value[4 * carrier +: 4] = 4'(stream_blocks(stream));
  endfunction

  // Programs a stream's step and B in the shadow configuration only
  function automatic void configure_stream(input int carrier, input int stream);
    step_value[carrier] = {16'h0, stream_step(stream)};
    blocks_value[4 * carrier +: 4] = 4'(stream_blocks(stream));
  endfunction

  // Stops the carrier's samples at the end of the next whole packet
  function automatic void stop_at_packet(input int carrier);
    int closed = u_modem.closed_packets(carrier, u_fe.sent[carrier]);
    if (closed < u_modem.sb_packets[carrier])
      u_fe.stop_at(carrier, int'(u_modem.sb_need[carrier * u_modem.STREAM_PKTS + closed]));
    else
      u_fe.stop_at(carrier, u_fe.sent[carrier]);
  endfunction

  task automatic wait_samples_done(input int carrier);
    while (u_fe.sent[carrier] < u_fe.limit[carrier]) @(posedge dfe_clk);
  endtask

  task automatic read_drop_base();
    for (int c = 0; c < 4; c++) begin
      logic [31:0] data;
      reg_read(REG_DROP + 12'(4 * c), data);
      drop_base[c] = int'(data[15:0]);
    end
  endtask

  // Waits until every packet closed by the samples sent has been received
  // or counted as dropped. With exact set, no packet may be dropped.
  // Packets that the carrier discarded open are neither sent nor counted.
  task automatic account(input int carrier, input bit exact, input int limit_ns = 60000,
                         input int discarded = 0);
    logic [31:0] data;
    int closed = u_modem.closed_packets(carrier, u_fe.sent[carrier]) - discarded;
    int drops;
    realtime start = $realtime;
    forever begin
      reg_read(REG_DROP + 12'(4 * carrier), data);
      drops = int'(data[15:0]) - drop_base[carrier];
      if (u_modem.sb_received[carrier] + drops == closed) break;
      if (u_modem.sb_received[carrier] + drops > closed) begin
        fail($sformatf("carrier %0d: %0d packets received and %0d dropped, only %0d closed",
                       carrier, u_modem.sb_received[carrier], drops, closed));
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("carrier %0d: %0d packets closed, %0d received, %0d dropped: packets lost",
                       carrier, closed, u_modem.sb_received[carrier], drops));
        break;
      end
      pclk_cycles(20);
    end
    if (drops + discarded < u_modem.sb_skipped[carrier])
      fail($sformatf("carrier %0d: %0d packets skipped in the stream but DROP counts %0d",
                     carrier, u_modem.sb_skipped[carrier], drops));
    if (exact && drops != 0) fail($sformatf("carrier %0d dropped %0d packets", carrier, drops));
    $display("carrier %0d: %0d packets closed, %0d received, %0d dropped", carrier, closed,
             u_modem.sb_received[carrier], drops);
  endtask

  // Quiescent link: every closed frame delivered and acknowledged, every
  // buffer freed and its credit returned.
  task automatic check_quiet_link(input int limit_ns = 30000);
    logic [31:0] frames;
    logic [31:0] credit;
    realtime start = $realtime;
    forever begin
      reg_read(REG_FRAMES, frames);
      reg_read(REG_CREDIT, credit);
      if (frames == 32'(u_modem.accepted) && credit[13:8] == 0 && int'(credit[7:0]) == u_modem.full_credit
          && u_modem.used == 0)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("link not quiet: FRAMES %0d, modem accepted %0d, credit %0d of %0d, %0d outstanding",
                       frames, u_modem.accepted, credit[7:0], u_modem.full_credit, credit[13:8]));
        break;
      end
      pclk_cycles(20);
    end
  endtask

  // scan_en pulses in test mode
  localparam int SHIFT_PULSES = 16;

  bit shift_pulses_given = 1'b0;

`ifdef REGFILE_GATE_CHECK
  // Every port must have been judged, and each port that carried traffic
  // must have been judged enabled. A FIFO carried traffic if a frame of its
  // carrier was accepted. Accepted frames of one link epoch lie in
  // consecutive ring words, and any 385 of them reach all four banks.
  localparam int BANK_WORDS = 128;

  function automatic void gate_check_summary();
    int cycles_least  = -1;
    int enabled_least = -1;
    int busy_ports    = 0;
    int scan_cycles   = 0;
    if (!iqs_gate_watch::armed) fail("register-file gate check not armed at the end of the run");
    for (int port = 0; port < iqs_gate_watch::PORTS; port++) begin
      int  cycles  = iqs_gate_watch::cycles[port];
      int  enabled = iqs_gate_watch::enabled_cycles[port];
      bit  busy    = port < 8 ? u_modem.carrier_frames[port % 4] > 0
                              : u_modem.epoch_words_max > 3 * BANK_WORDS;
      string name  = iqs_gate_watch::port_name(port);
      if (!iqs_gate_watch::found[port]) fail($sformatf("register-file gate check: no macro at %s", name));
      else if (cycles == 0) fail($sformatf("register-file gate check: no cycle judged at %s", name));
      else if (busy && enabled == 0)
        fail($sformatf("register-file gate check: %s carried traffic but was never enabled", name));
      else if (shift_pulses_given && iqs_gate_watch::scan_cycles[port] < SHIFT_PULSES)
        fail($sformatf("register-file gate check: %s judged in %0d of the %0d cycles with scan_en high", name,
                       iqs_gate_watch::scan_cycles[port], SHIFT_PULSES));
      if (cycles_least < 0 || cycles < cycles_least) cycles_least = cycles;
      if (busy && (enabled_least < 0 || enabled < enabled_least)) enabled_least = enabled;
      if (busy) busy_ports++;
      scan_cycles += iqs_gate_watch::scan_cycles[port];
    end
    $display("register-file gates: %0d ports judged in at least %0d cycles each, %0d with traffic %s %0d, %0d %s",
             iqs_gate_watch::PORTS, cycles_least, busy_ports, "enabled in at least", enabled_least, scan_cycles,
             "port cycles with scan_en");
  endfunction
`endif

  task automatic finish_run();
    logic [31:0] replays;
    reg_read(REG_REPLAYS, replays);
    $display("REPLAYS: %0d NAKs taken, %0d timeouts", replays[15:0], replays[31:16]);
    if (u_modem.restarts == 1 && int'(replays[15:0]) != u_modem.naks_sent + u_modem.naks_injected)
      fail($sformatf("REPLAYS counts %0d NAKs, the modem sent %0d", replays[15:0],
                     u_modem.naks_sent + u_modem.naks_injected));
    u_modem.report();
`ifdef REGFILE_GATE_CHECK
    gate_check_summary();
`endif
    errors += u_modem.errors + u_apb.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Rejects an in-order frame about every `spacing` link cycles
  task automatic inject_naks(input int duration, input int spacing);
    int elapsed = 0;
    while (elapsed < duration) begin
      int gap = spacing / 2 + $urandom_range(spacing);
      link_cycles(gap);
      elapsed += gap;
      u_modem.reject_next = 1;
    end
  endtask

  task automatic check_period(input bit low);
    real expected = low ? lclk_ls_period : lclk_hs_period;
    link_cycles(6);
    if (u_phy_clk_monitor.last_period < expected * 0.99 || u_phy_clk_monitor.last_period > expected * 1.01)
      fail($sformatf("phy_clk period %0.4f ns in %s gear", u_phy_clk_monitor.last_period, low ? "low" : "high"));
  endtask

  task automatic switch_gear(input bit low);
    set_ctrl(low ? ctrl_value | LOW_GEAR : ctrl_value & ~LOW_GEAR);
    poll_reg(REG_STATUS, 32'h100, low ? 32'h100 : 32'h0, 5000, "gear in use");
    check_period(low);
  endtask

  task automatic drain_streams(input bit exact);
    for (int c = 0; c < 4; c++) if (stream_of[c] >= 0) stop_at_packet(c);
    for (int c = 0; c < 4; c++) if (stream_of[c] >= 0) wait_samples_done(c);
    for (int c = 0; c < 4; c++) if (stream_of[c] >= 0) account(c, exact);
  endtask

  // Waits until the packets closed on a carrier have all been received
  task automatic wait_received(input int carrier, input int limit_ns = 30000);
    realtime start = $realtime;
    while (u_modem.sb_received[carrier] < u_modem.closed_packets(carrier, u_fe.sent[carrier])) begin
      link_cycles(20);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("carrier %0d: %0d of %0d packets received", carrier, u_modem.sb_received[carrier],
                       u_modem.closed_packets(carrier, u_fe.sent[carrier])));
        break;
      end
    end
  endtask

  // Disables carriers and waits until the link has delivered everything
  task automatic quiesce(input logic [3:0] carriers);
    set_ctrl(ctrl_value & ~{28'h0, carriers});
    poll_reg(REG_STATUS, {28'h0, carriers}, {28'h0, carriers}, 40000, "carriers idle");
    check_quiet_link();
  endtask

  // ==========================================================================
  // workload: four carriers at 122.88 Msps in high gear
  // ==========================================================================

  task automatic run_workload();
    longint beats_start;
    longint cycle_start;
    longint starved_start;
    longint rate;
    logic [31:0] preload;
    u_modem.return_delay = 4;
    u_modem.free_delay   = 12;
    bring_up(32);
    if ($value$plusargs("frames_preload=%h", preload)) frames_wrap(preload);
    for (int c = 0; c < 4; c++) assign_stream(c, c, u_modem.SB_DROPS);
    timeout_value = 32'd20000;
    ctrl_value    = 32'h00F;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 4);

    phase("ready drops and NAKs");
    u_modem.drop_pct = 10;
    inject_naks(4000, 500);

    phase("backlog behind a long PHY stall");
    u_modem.drop_pct    = 0;
    u_modem.reject_next = 0;
    link_cycles(200);
    u_modem.stall = high_cycles(8000.0);
    while (u_modem.stall > 0) link_cycles(1);

    phase("throughput with the PHY ready and frames waiting");
    link_cycles(100);
    beats_start   = u_modem.beats;
    cycle_start   = u_modem.cycle;
    starved_start = u_modem.starved;
    link_cycles(5000);
    rate = (u_modem.beats - beats_start) * 1000 / (u_modem.cycle - cycle_start);
    $display("throughput: %0d beats in %0d link cycles, %0d ready cycles without a beat",
             u_modem.beats - beats_start, u_modem.cycle - cycle_start, u_modem.starved - starved_start);
    $display("FIGURE link_beats_per_kcycle %0d", rate);

    phase("more drops and NAKs, then drain");
    u_modem.drop_pct = 10;
    inject_naks(3000, 500);
    u_modem.drop_pct = 0;
    drain_streams(1'b0);
    check_quiet_link();
    if (u_modem.nak_measured == 0) fail("no NAK replay was measured");
    $display("NAK replays measured: %0d", u_modem.nak_measured);
    $display("FIGURE nak_replay_cycles %0d", u_modem.nak_latency_max);
  endtask

  // ==========================================================================
  // workload +frames_preload: FRAMES across its wrap
  // ==========================================================================

  // A module outside the sign-off bench sets the FRAMES counter to the
  // preload once, after the first link reset release and before any data
  // frame. FRAMES is read after each frame that the modem takes, when no
  // other frame is closed, so it must read the preload plus the frames taken
  // since the restart.
  localparam int FRAMES_WRAP_STREAM = 9;      // B = 4 at step 0x1000, phase 0 only
  localparam int FRAMES_WRAP_FRAMES = 12;

  task automatic frames_wrap(input logic [31:0] preload);
    logic [31:0] data;
    logic [31:0] expected;
    longint      to_wrap      = 64'h1_0000_0000 - longint'(preload);
    int          reads_before = 0;
    int          reads_after  = 0;

    phase($sformatf("FRAMES across the wrap from %h", preload));
    assign_stream(0, FRAMES_WRAP_STREAM, u_modem.SB_EXACT);
    ctrl_value = 32'h001;
    write_config();
    for (int frames = 0; frames <= FRAMES_WRAP_FRAMES; frames++) begin
      if (frames > 0) send_packets(1);
      reg_read(REG_FRAMES, data);
      expected = preload + 32'(u_modem.accepted);
      $display("FRAMES reads %h after %0d frames", data, u_modem.accepted);
      if (u_modem.accepted == 0 && data !== preload)
        fail($sformatf("FRAMES reads %h before the first frame, the preload of %h did not take", data, preload));
      else if (data !== expected)
        fail($sformatf("FRAMES reads %h after %0d frames from %h, expected %h", data, u_modem.accepted, preload,
                       expected));
      if (u_modem.accepted >= to_wrap) reads_after++;
      else if (u_modem.accepted > 0) reads_before++;
    end
    $display("FRAMES wrap: preload %h, %0d frames, read %0d times before the wrap and %0d times after", preload,
             u_modem.accepted, reads_before, reads_after);
    if (reads_before == 0 || reads_after == 0) fail("no frame counted on both sides of the FRAMES wrap");

    // link reset clears the count
    set_ctrl(32'h000);
    poll_reg(REG_STATUS, 32'h1, 32'h1, 20000, "carrier 0 idle after the FRAMES wrap");
    pulse_link_reset(40.0);
    wait_link_up(20000);
    expect_reg(REG_FRAMES, 32'h0);
  endtask

  // ==========================================================================
  // lowgear: carriers 0 and 1 in low gear, 2 and 3 enabled but inactive
  // ==========================================================================

  // NAK latency is not measured here, so ready also drops while a rewind
  // cuts a frame.
  task automatic run_lowgear();
    logic [31:0] data;
    u_modem.drop_pct     = 5;
    u_modem.measure_naks = 1'b0;
    bring_up(16);
    u_modem.junk_bits = 1'b1;
    timeout_value = 32'd600;
    switch_gear(1'b1);
    assign_stream(0, 4, u_modem.SB_EXACT);
    assign_stream(1, 5, u_modem.SB_EXACT);
    assign_stream(2, 6, u_modem.SB_EXACT);
    assign_stream(3, 11, u_modem.SB_EXACT);
    u_modem.expect_stream(2, -1, 0);
    u_modem.expect_stream(3, -1, 0);
    ctrl_value = LOW_GEAR | 32'h00F;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 4, 1'b1);
    inject_naks(3000, 400);
    u_modem.crc_fault_next = 1;
    link_cycles(1000);
    u_modem.crc_fault_next = 1;
    inject_naks(2000, 400);
    stream_of[2] = -1;
    stream_of[3] = -1;
    drain_streams(1'b1);
    for (int c = 2; c < 4; c++) expect_reg(REG_DROP + 12'(4 * c), 32'h0);
    expect_reg(REG_STATUS, 32'h100, 32'h30F);
    check_quiet_link();
  endtask

  // ==========================================================================
  // gearswitch: both ways under traffic
  // ==========================================================================

  // No phy_clk phase may be shorter than half the faster gear period, taken
  // down to the 1 ps grid on which the bench places the clock edges.
  task automatic run_gearswitch();
    real faster  = lclk_hs_period < lclk_ls_period ? lclk_hs_period : lclk_ls_period;
    real min_ns  = faster / 2.0;
    int  high_ps;
    int  low_ps;
    u_modem.drop_pct = 5;
    bring_up(24);
    if ($test$plusargs("testmode")) run_test_mode();
    assign_stream(0, 0, u_modem.SB_EXACT);
    assign_stream(1, 9, u_modem.SB_EXACT);
    ctrl_value = 32'h003;
    write_config();
    read_drop_base();
    u_fe.go(0, 4);
    u_fe.go(1, 3);
    link_cycles(20);
    u_phy_clk_monitor.clear();
    for (int round = 0; round < 3; round++) begin
      link_cycles(1200);
      if (round == 1) u_modem.stall = 300;
      if (round == 2) u_modem.drop_pct = 60;
      if (round == 0) u_modem.reject_next = 1;
      switch_gear(1'b1);
      u_modem.drop_pct = 5;
      link_cycles(800);
      if (round == 0) u_modem.stall = 300;
      if (round == 2) u_modem.drop_pct = 60;
      switch_gear(1'b0);
      u_modem.drop_pct = 5;
    end
    link_cycles(500);
    drain_streams(1'b1);
    check_quiet_link();
    high_ps = int'(u_phy_clk_monitor.min_high * 1000.0);
    low_ps  = int'(u_phy_clk_monitor.min_low * 1000.0);
    $display("phy_clk narrowest high %0.2f ps, narrowest low %0.2f ps, last period %0.5f ns, bound %0.2f ps",
             u_phy_clk_monitor.min_high * 1000.0, u_phy_clk_monitor.min_low * 1000.0,
             u_phy_clk_monitor.last_period, min_ns * 1000.0);
    $display("FIGURE phy_clk_min_high_ps %0d", high_ps);
    $display("FIGURE phy_clk_min_low_ps %0d", low_ps);
    $display("FIGURE phy_clk_max_low_ps %0d", int'(u_phy_clk_monitor.max_low * 1000.0));

    // Edges fall on the time grid, so the narrowest pulse equals the bound
    // exactly. The 1 fs allowance only absorbs real arithmetic.
    if (u_phy_clk_monitor.min_high < min_ns - 1.0e-6 || u_phy_clk_monitor.min_low < min_ns - 1.0e-6)
      fail($sformatf("phy_clk pulse narrower than %0.2f ps", min_ns * 1000.0));
    if (u_phy_clk_monitor.max_low >= 10.0) fail("phy_clk low for 10 ns or more at a gear switch");
  endtask
  // ==========================================================================
  // resets: each reset alone in mid-traffic
  // ==========================================================================

  // One phy_clk edge, or a timeout when the clock has stopped
  task automatic phy_edge_or_timeout(input real limit_ns = 10.0);
    fork
      @(posedge phy_clk);
      #(limit_ns);
    join_any
    disable fork;
  endtask

  // Config writes that change nothing, to vary the handshake phase
  task automatic config_writes(input int count);
    repeat (count) reg_write(REG_TIMEOUT, timeout_value);
  endtask

  // presetn during a CTRL write. With hold set the master keeps the access
  // through the reset and must be answered after it; otherwise it drops it.
  bit cut_write_done = 1'b0;

  task automatic reset_presetn(input bit hold);
    logic [31:0] data;
    bit error;
    bit aborted;
    int skipped_before = u_modem.sb_skipped[0] + u_modem.sb_skipped[1];

    u_apb.hold_through_reset = hold;
    cut_write_done = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        bit werror;
        bit waborted;
        u_apb.access(1'b1, REG_CTRL, 32'h103, rdata, werror, waborted);
        if (hold && (waborted || werror)) fail("CTRL write held through presetn was not answered");
        if (!hold && !waborted) $display("note: CTRL write ended before presetn");
        cut_write_done = 1'b1;
      end
    join_none
    wait (u_apb.in_access);
    pclk_cycles($urandom_range(3));
    #($urandom_range(9000) / 1000.0);
    presetn = 1'b0;
    if (!hold) wait (cut_write_done);

    // accesses while in reset must do nothing
    if (!hold) begin
      u_apb.attempt_in_reset(1'b1, REG_CTRL, 32'h000);
      u_apb.attempt_in_reset(1'b1, REG_TIMEOUT, 32'h0055);
    end else pclk_cycles(4);
    // pins are released half a period after an edge, far from both edges
    @(posedge pclk);
    #5.0;
    presetn = 1'b1;
    if (hold) wait (cut_write_done);
    u_apb.hold_through_reset = 1'b0;

    // registers back at reset values, apart from the held CTRL write
    ctrl_value    = hold ? 32'h103 : 32'h0;
    enabled_now   = ctrl_value[3:0];
    blocks_value  = 32'h8888;
    timeout_value = 32'd4096;
    for (int c = 0; c < 4; c++) step_value[c] = 32'h1000;
    if (!hold) begin
      // setup phase at the third edge after the release, the first working one
      @(posedge pclk);
      @(posedge pclk);
      #1;
      apb_access(1'b0, REG_ID, '0, data, error, 1'b1);
      if (error || data != ID_BASE + 32'(taps))
        fail($sformatf("ID read in the first cycle after presetn: %h, PSLVERR %b", data, error));
    end
    check_config();

    // the gear returns to high with presetn, and the held write selects low
    if (hold) poll_reg(REG_STATUS, 32'h100, 32'h100, 5000, "low gear after the held write");
    else poll_reg(REG_STATUS, 32'h100, 32'h0, 5000, "high gear after presetn");
    check_period(hold);

    // The running configuration equals the reset values apart from CTRL,
    // so rewriting CTRL alone continues the streams without a break.
    phase("CTRL rewritten after presetn");
    link_cycles(400);
    set_ctrl(32'h003);
    poll_reg(REG_STATUS, 32'h100, 32'h0, 5000, "high gear");
    link_cycles(600);
    if (u_modem.sb_skipped[0] + u_modem.sb_skipped[1] != skipped_before)
      fail("packets lost around presetn");
  endtask

  task automatic reset_dfe();
    logic [31:0] data;
    bit error;

    phase("dfe reset");
    u_modem.sb_mode[0] = u_modem.SB_DROPS;
    u_modem.sb_mode[1] = u_modem.SB_DROPS;
    u_fe.go(0, 1);
    u_fe.go(1, 1);
    link_cycles(250 + $urandom_range(300));
    #($urandom_range(2000) / 1000.0);
    dfe_rst_n = 1'b0;
    poll_reg(REG_STATUS, 32'h1000, 32'h1000, 2000, "dfe reset in STATUS");
    try_read(REG_DROP, data, error);
    if (!error) fail("DROP read during dfe reset ended without PSLVERR");
    try_read(REG_COEF, data, error);
    if (!error) fail("COEF read during dfe reset ended without PSLVERR");
    try_write(REG_COEF, 32'h123, error);
    if (!error) fail("COEF write during dfe reset ended without PSLVERR");
    expect_reg(REG_CTRL, ctrl_value);
    u_fe.go(0, 1);
    u_fe.go(1, 1);
    dfe_cycles(5);

    // Release between edges with samples on both carriers. The carriers
    // resume with the configuration they kept, so these samples must only
    // not upset the stream.
    phase("dfe reset release");
    @(posedge dfe_clk);
    #1.0;
    dfe_rst_n = 1'b1;
    dfe_cycles(3);
    u_fe.stop_at(0, u_fe.sent[0]);
    u_fe.stop_at(1, u_fe.sent[1]);
    try_read(REG_DROP, data, error);
    if (!error && data != 0) fail($sformatf("DROP reads %h just after dfe reset", data));
    poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release in STATUS");
    check_config();
    expect_reg(REG_DROP, 32'h0);
    for (int k = 0; k < taps; k++) expect_reg(REG_COEF + 12'(4 * k), 32'h0);

    // drain what the ring still holds, then new streams with a new table
    quiesce(4'b0011);
    write_coefficients(stream_phases(stream_of[0] == 9 ? 5 : 9) | stream_phases(stream_of[1] == 5 ? 9 : 5));
    assign_stream(0, stream_of[0] == 9 ? 5 : 9, u_modem.SB_EXACT);
    assign_stream(1, stream_of[1] == 5 ? 9 : 5, u_modem.SB_EXACT);
    ctrl_value = 32'h003;
    write_config();
    read_drop_base();
    u_fe.go(0, 4);
    u_fe.go(1, 4);
    link_cycles(1500);
  endtask

  // Link reset with a frame in flight. The modem is not reset. With
  // first_cycle set, RSTACK is on the pins from the release: the two edges
  // of the synchronizer must ignore a wrong one, and the third edge, the
  // first working one, must take the right one, so no restart frame is sent.
  task automatic reset_link(input bit first_cycle);
    logic [31:0] data;
    bit error;
    bit new_epoch = ~u_modem.epoch;
    int restarts_before = u_modem.restarts;
    realtime start = $realtime;

    phase("link reset");
    while (!(u_modem.in_frame && u_modem.frame_len >= 3)) begin
      link_cycles(1);
      if ($realtime - start > 5000) begin
        fail("no frame in flight to cut");
        break;
      end
    end
    #0.2;
    link_rst_n = 1'b0;
    u_modem.link_reset_started();
    for (int c = 0; c < 4; c++) u_modem.resync(c);
    @(posedge phy_clk);
    for (int k = 0; k < 20; k++) begin
      phy_edge_or_timeout();
      if (phy_tx_valid !== 1'b0) fail("phy_tx_valid high during link reset");
    end
    poll_reg(REG_STATUS, 32'h2000, 32'h2000, 2000, "link reset in STATUS");
    try_read(REG_FRAMES, data, error);
    if (!error) fail("FRAMES read during link reset ended without PSLVERR");
    try_read(REG_CREDIT, data, error);
    if (!error) fail("CREDIT read during link reset ended without PSLVERR");
    u_modem.inject(SYM_ACK | 16'd3);
    u_modem.inject(SYM_CREDIT | 16'd5);
    u_modem.inject(SYM_RSTACK | {3'b0, new_epoch, 12'h0} | 16'd3);
    #30;

    if (first_cycle) begin
      u_fe.halt(0);
      u_fe.halt(1);
      u_modem.hold_symbol = SYM_RSTACK | {3'b0, new_epoch, 12'h0} | 16'd2;
      u_modem.hold        = 1'b1;
    end
    if (first_cycle) u_modem.queue_head = u_modem.queue_tail;
    @(posedge phy_clk);
    #(lclk_hs_period / 2.0);
    link_rst_n = 1'b1;
    if (first_cycle) begin
      @(posedge phy_clk);
      #0.1;
      u_modem.restart_state(new_epoch);
      u_modem.hold_symbol = SYM_RSTACK | {3'b0, new_epoch, 12'h0} | 16'(u_modem.full_credit);
      @(posedge phy_clk);
      #0.1;
      u_modem.hold = 1'b0;
      poll_reg(REG_STATUS, 32'h200, 32'h0, 2000, "restart ended by the RSTACK in the first working cycle");
      expect_reg(REG_CREDIT, 32'(u_modem.full_credit), 32'hFF);
    end else begin
      try_read(REG_FRAMES, data, error);
      wait_link_up(20000);
    end
    check_config();
    if (first_cycle) begin
      u_fe.go(0, 4);
      u_fe.go(1, 4);
    end
    link_cycles(1500);
    if (first_cycle && u_modem.restarts != restarts_before)
      fail("RSTACK in the first working cycle after link reset not taken: a restart frame followed");
  endtask

  // Each carrier stops one sample short of closing a packet, so a short
  // link reset flushes every FIFO while a packet is open. The open packet is
  // discarded without a count, and so are its blocks after the flush.
  task automatic reset_link_open_packets();
    int open_packet [4];
    int streams [4] = '{4, 9, 0, 11};

    phase("link reset with a packet open on every carrier");
    write_coefficients(stream_phases(streams[0]) | stream_phases(streams[1]) | stream_phases(streams[2])
                       | stream_phases(streams[3]));
    for (int c = 0; c < 4; c++) assign_stream(c, streams[c], u_modem.SB_DROPS);
    ctrl_value = 32'h00F;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 4);
    link_cycles(800);
    for (int c = 0; c < 4; c++) begin
      open_packet[c] = u_modem.closed_packets(c, u_fe.sent[c]) + 1;
      u_fe.stop_at(c, int'(u_modem.sb_need[c * u_modem.STREAM_PKTS + open_packet[c]]) - 1);
    end
    for (int c = 0; c < 4; c++) wait_samples_done(c);
    for (int c = 0; c < 4; c++) wait_received(c);

    pulse_link_reset(20.0);
    for (int c = 0; c < 4; c++) u_modem.sb_mode[c] = u_modem.SB_DROPS;
    wait_link_up(20000);
    for (int c = 0; c < 4; c++) begin
      u_fe.stop_at(c, u_fe.length[c]);
      u_fe.go(c, 4);
    end
    link_cycles(1500);
    for (int c = 0; c < 4; c++) stop_at_packet(c);
    for (int c = 0; c < 4; c++) wait_samples_done(c);
    for (int c = 0; c < 4; c++) account(c, 1'b1, 30000, 1);
    quiesce(4'b1111);
  endtask

  // presetn alone leaves the dfe domain running carriers 0 and 1, and the
  // link reset that follows gives the link domain the reset values that the
  // registers now hold. The carriers still take samples, so STATUS must not
  // show them idle. The streams use the reset values of B and STEP.
  task automatic reset_presetn_then_link();
    phase("presetn, then link reset, with carriers 0 and 1 running");
    blocks_value  = 32'h8888;
    timeout_value = 32'd4096;
    for (int c = 0; c < 4; c++) step_value[c] = 32'h1000;
    assign_stream(0, 12, u_modem.SB_DROPS);
    assign_stream(1, 13, u_modem.SB_DROPS);
    ctrl_value = 32'h003;
    write_config();
    read_drop_base();
    u_fe.go(0, 4);
    u_fe.go(1, 4);
    link_cycles(1000);
    for (int c = 0; c < 2; c++) stop_at_packet(c);
    for (int c = 0; c < 2; c++) wait_samples_done(c);
    for (int c = 0; c < 2; c++) wait_received(c);

    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    pclk_cycles(4);
    #5.0;
    presetn = 1'b1;
    ctrl_value = 32'h0;
    pclk_cycles(3);
    check_config();

    pulse_link_reset(20.0);
    wait_link_up(20000);
    expect_reg(REG_STATUS, 32'h0, 32'h3);

    for (int c = 0; c < 2; c++) begin
      u_fe.stop_at(c, u_fe.length[c]);
      u_fe.go(c, 4);
    end
    link_cycles(1500);
    for (int c = 0; c < 2; c++) stop_at_packet(c);
    for (int c = 0; c < 2; c++) wait_samples_done(c);
    for (int c = 0; c < 2; c++) wait_received(c);
    set_ctrl(32'h003);
    quiesce(4'b0011);
    expect_reg(REG_STATUS, 32'h0000_000F);
  endtask

  task automatic run_resets();
    bring_up(32);
    assign_stream(0, 0, u_modem.SB_DROPS);
    assign_stream(1, 1, u_modem.SB_DROPS);
    ctrl_value = 32'h003;
    write_config();
    read_drop_base();
    u_fe.go(0, 4);
    u_fe.go(1, 4);
    link_cycles(1500);
    reset_presetn(1'b1);
    config_writes(1);
    reset_presetn(1'b0);
    // A dfe reset hits a frame being written only at some instants, so it
    // is repeated at random times, after odd and even numbers of writes.
    for (int k = 0; k < 4; k++) begin
      reset_dfe();
      config_writes(1 + k % 2);
    end
    reset_link(1'b0);
    config_writes(1);
    reset_link(1'b1);
    quiesce(4'b0011);
    expect_reg(REG_STATUS, 32'h0000_000F);
    reset_link_open_packets();
    reset_presetn_then_link();
    if ($test$plusargs("corners")) run_corners();
  endtask

  // ==========================================================================
  // registers: reset values, access, PSLVERR and the coefficient table
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    bit error;
    logic [11:0] unmapped [9] = '{12'h024, 12'h028, 12'h02C, 12'h04C, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'hFFC};
    logic [11:0] readonly [6] = '{REG_ID, REG_STATUS, REG_DROP, REG_FRAMES, REG_REPLAYS, REG_CREDIT};
    bring_up(20, 1'b0);

    phase("reset values");
    expect_reg(REG_ID, ID_BASE + 32'(taps));
    expect_reg(REG_CTRL, 32'h0);
    expect_reg(REG_BLOCKS, 32'h8888);
    expect_reg(REG_TIMEOUT, 32'd4096);
    for (int c = 0; c < 4; c++) expect_reg(REG_STEP + 12'(4 * c), 32'h1000);
    expect_reg(REG_STATUS, 32'h0000_000F);
    for (int c = 0; c < 4; c++) expect_reg(REG_DROP + 12'(4 * c), 32'h0);
    expect_reg(REG_FRAMES, 32'h0);
    expect_reg(REG_REPLAYS, 32'h0);
    expect_reg(REG_CREDIT, 32'd20);
    for (int e = 0; e < 128; e++) expect_reg(REG_COEF + 12'(4 * e), 32'h0);

    phase("address bits 1:0 are ignored");
    reg_write(REG_TIMEOUT | 12'h3, 32'h0000_0777);
    expect_reg(REG_TIMEOUT | 12'h1, 32'h0000_0777);
    expect_reg(REG_ID | 12'h2, ID_BASE + 32'(taps));
    reg_write(REG_TIMEOUT, 32'd4096);

    phase("read and write");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h10F);
    poll_reg(REG_STATUS, 32'h100, 32'h100, 5000, "low gear");
    reg_write(REG_CTRL, 32'h0000_0005);
    expect_reg(REG_CTRL, 32'h005);
    poll_reg(REG_STATUS, 32'h10F, 32'h00A, 5000, "carriers 0 and 2 busy, high gear");
    reg_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h00F, 32'h00F, 5000, "carriers idle");
    reg_write(REG_BLOCKS, 32'h1234_5678);
    expect_reg(REG_BLOCKS, 32'h5678);
    reg_write(REG_BLOCKS, 32'h0000_9F03);
    expect_reg(REG_BLOCKS, 32'h5673);
    reg_write(REG_BLOCKS, 32'h0000_1111);
    expect_reg(REG_BLOCKS, 32'h1111);
    poll_reg(REG_STATUS, 32'h00F, 32'h00F, 5000, "new B applied");
    reg_write(REG_BLOCKS, 32'h8888);
    reg_write(REG_TIMEOUT, 32'hABCD_1234);
    expect_reg(REG_TIMEOUT, 32'h1234);
    reg_write(REG_TIMEOUT, 32'd4096);
    for (int c = 0; c < 4; c++) begin
      reg_write(REG_STEP + 12'(4 * c), 32'hFFFF_0000 | 32'(16'h0800 + 16'h3A5 * c));
      expect_reg(REG_STEP + 12'(4 * c), 32'(16'h0800 + 16'h3A5 * c));
      reg_write(REG_STEP + 12'(4 * c), 32'h1000);
    end

    phase("read-only and unmapped addresses");
    for (int r = 0; r < 6; r++) begin
      logic [31:0] previous;
      reg_read(readonly[r], previous);
      reg_write(readonly[r], ~previous);
      if (readonly[r] != REG_STATUS) expect_reg(readonly[r], previous);
    end
    for (int u = 0; u < 9; u++) begin
      reg_write(unmapped[u], 32'hFFFF_FFFF);
      expect_reg(unmapped[u], 32'h0);
    end

    phase("coefficient table, every entry");
    for (int e = 0; e < 128; e++)
      reg_write(REG_COEF + 12'(4 * e), 32'hABCD_E000 | 32'((e * 37 + 5) & 12'hFFF));
    for (int e = 0; e < 128; e++)
      expect_reg(REG_COEF + 12'(4 * e), (e % 8) < taps ? 32'((e * 37 + 5) & 12'hFFF) : 32'h0);
    for (int e = 0; e < 128; e++) begin
      pattern = ((e % 8) < taps) ? 32'(12'hFFF - 12'(e)) : 32'h0;
      reg_write(REG_COEF + 12'(4 * e), 32'(12'hFFF - 12'(e)));
      expect_reg(REG_COEF + 12'(4 * e), pattern);
    end

    // The master drives random PWDATA on reads, which must never reach a row
    phase("reads leave the table unchanged");
    for (int e = 0; e < 128; e++)
      expect_reg(REG_COEF + 12'(4 * e), ((e % 8) < taps) ? 32'(12'hFFF - 12'(e)) : 32'h0);

    phase("the credit count saturates at 255");
    u_modem.inject(SYM_CREDIT | 16'd250);
    u_modem.inject(SYM_CREDIT | 16'd100);
    link_cycles(30);
    expect_reg(REG_CREDIT, 32'd255);

    phase("PSLVERR while a domain is in reset");
    dfe_rst_n = 1'b0;
    poll_reg(REG_STATUS, 32'h1000, 32'h1000, 2000, "dfe reset in STATUS");
    for (int c = 0; c < 4; c++) begin
      try_read(REG_DROP + 12'(4 * c), data, error);
      if (!error) fail($sformatf("DROP %0d read in dfe reset without PSLVERR", c));
    end
    try_read(REG_COEF + 12'h8, data, error);
    if (!error) fail("COEF read in dfe reset without PSLVERR");
    try_write(REG_COEF + 12'h8, 32'h7, error);
    if (!error) fail("COEF write in dfe reset without PSLVERR");
    expect_reg(REG_FRAMES, 32'h0);
    expect_reg(REG_ID, ID_BASE + 32'(taps));
    #13.7;
    dfe_rst_n = 1'b1;
    poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release");
    for (int e = 0; e < 128; e++) expect_reg(REG_COEF + 12'(4 * e), 32'h0);

    link_rst_n = 1'b0;
    u_modem.link_reset_started();
    poll_reg(REG_STATUS, 32'h2000, 32'h2000, 2000, "link reset in STATUS");
    foreach (readonly[r])
      if (readonly[r] inside {REG_FRAMES, REG_REPLAYS, REG_CREDIT}) begin
        try_read(readonly[r], data, error);
        if (!error) fail($sformatf("register %h read in link reset without PSLVERR", readonly[r]));
      end
    expect_reg(REG_DROP, 32'h0);
    expect_reg(REG_CTRL, 32'h0);
    u_modem.queue_hold = 1'b1;
    #7.1;
    link_rst_n = 1'b1;
    wait_restarts(2);
    expect_reg(REG_STATUS, 32'h0000_020F);
    u_modem.queue_hold = 1'b0;
    wait_link_up(20000);
    expect_reg(REG_STATUS, 32'h0000_000F);
    expect_reg(REG_CREDIT, 32'd20);
  endtask
  // ==========================================================================
  // replay: NAK and timeout during replays, ring wrap, credit at zero
  // ==========================================================================

  task automatic wait_count(ref int counter, input int target, input string what, input int limit_cycles = 20000);
    int waited = 0;
    while (counter < target && waited < limit_cycles) begin
      link_cycles(1);
      waited++;
    end
    if (counter < target) fail($sformatf("%s never happened", what));
  endtask

  task automatic run_replay();
    logic [31:0] data;
    int accepted_before;
    int measured_before;
    int high_round_trip = high_cycles(2700.0) - 100;
    u_modem.return_delay = 4;
    bring_up(32);
    u_modem.junk_bits = 1'b1;
    assign_stream(0, 5, u_modem.SB_EXACT);
    assign_stream(1, 2, u_modem.SB_EXACT);
    assign_stream(2, 8, u_modem.SB_EXACT);
    assign_stream(3, 10, u_modem.SB_EXACT);
    timeout_value = 32'd400;
    ctrl_value    = 32'h00F;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 4);
    u_modem.drop_pct = 5;
    link_cycles(1500);

    // NAK during a replay: reject a frame with a long return delay, then
    // NAK again as soon as the first replayed frame has been accepted
    phase("NAK during a replay");
    u_modem.return_delay = 200;
    link_cycles(400);
    measured_before = u_modem.nak_measured;
    accepted_before = u_modem.accepted;
    u_modem.reject_next = 1;
    wait_count(u_modem.nak_measured, measured_before + 1, "replay after a NAK");
    u_modem.return_delay = 2;
    wait_count(u_modem.accepted, accepted_before + 1, "replayed frame accepted");
    u_modem.inject(SYM_NAK | 16'(u_modem.expected));
    link_cycles(1500);
    u_modem.return_delay = 4;

    phase("timeout during a replay");
    u_modem.ack_hold = 1'b1;
    link_cycles(1400);
    u_modem.ack_hold = 1'b0;
    link_cycles(1500);
    reg_read(REG_REPLAYS, data);
    if (data[31:16] == 0) fail("no timeout while ACKs were held back");

    phase("credit at zero");
    u_modem.credit_hold = 1'b1;
    link_cycles(2000);
    accepted_before = u_modem.accepted;
    link_cycles(300);
    if (u_modem.accepted != accepted_before) fail("frames accepted with no credit left");
    expect_reg(REG_CREDIT, 32'h0, 32'hFF);
    u_modem.credit_hold = 1'b0;
    link_cycles(1000);

    phase("ACKs of frames not in the ring");
    u_modem.inject(SYM_ACK | 16'(u_modem.expected + 8'd60));
    u_modem.inject(SYM_ACK | 16'(u_modem.expected - 8'd100));
    link_cycles(20);
    u_modem.reject_next = 1;
    link_cycles(1200);

    u_modem.drop_pct = 0;
    drain_streams(1'b1);
    check_quiet_link();

    // Largest modem round trip (2.7 us, the integration limit) with B = 8
    // on every carrier, the case for which the FIFOs must not overflow
    // after a NAK. The return delay counts from the frame's last beat, so
    // the frame and the symbol pipeline, about 100 cycles, make up the rest
    // of the 2.7 us.
    phase("largest round trip, high gear");
    quiesce(4'b1111);
    assign_stream(0, 0, u_modem.SB_EXACT);
    assign_stream(1, 1, u_modem.SB_EXACT);
    assign_stream(2, 12, u_modem.SB_EXACT);
    assign_stream(3, 13, u_modem.SB_EXACT);
    ctrl_value    = 32'h00F;
    timeout_value = 32'd8000;
    write_config();
    poll_reg(REG_STATUS, 32'hF, 32'h0, 5000, "carriers enabled");
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 4);
    u_modem.return_delay = high_round_trip;
    link_cycles(high_cycles(3500.0));
    u_modem.reject_next = 1;
    link_cycles(high_cycles(7000.0));

    // Carriers 2 and 3 stop at a packet boundary before low gear, because
    // low gear discards their partial packets. NAK right after the switch,
    // then at the largest round trip in low gear.
    phase("low gear, NAK after the switch and at the largest round trip");
    stop_at_packet(2);
    stop_at_packet(3);
    wait_samples_done(2);
    wait_samples_done(3);
    wait_received(2);
    wait_received(3);

    // The modem counts its return delay in cycles of either gear, and a
    // symbol queued in high gear but sent in low would see up to 1.6 times
    // the round trip. The symbols queued at the high-gear delay go out first.
    u_modem.return_delay = 1600;
    link_cycles(high_round_trip);
    switch_gear(1'b1);
    u_modem.reject_next = 1;
    link_cycles(4000);
    u_modem.reject_next = 1;
    link_cycles(4500);
    u_modem.return_delay = high_round_trip;
    switch_gear(1'b0);
    u_modem.reject_next = 1;

    // carriers 2 and 3 start again from the reset state
    assign_stream(2, 12, u_modem.SB_EXACT);
    assign_stream(3, 13, u_modem.SB_EXACT);
    u_fe.go(2, 4);
    u_fe.go(3, 4);
    link_cycles(high_cycles(6000.0));
    drain_streams(1'b1);
    u_modem.return_delay = 4;
    check_quiet_link();
    $display("FIGURE nak_replay_cycles_stress %0d", u_modem.nak_latency_max);
  endtask

  // ==========================================================================
  // blocks: B change, disable mid-packet, FIFO overflow
  // ==========================================================================

  task automatic run_blocks();
    logic [31:0] data;
    u_modem.drop_pct = 5;
    bring_up(4);
    u_modem.junk_bits = 1'b1;
    timeout_value = 32'd600;
    assign_stream(0, 9, u_modem.SB_EXACT);
    assign_stream(1, 6, u_modem.SB_EXACT);
    ctrl_value = 32'h003;
    write_config();
    read_drop_base();
    u_fe.go(0, 4);
    u_fe.go(1, 4);
    link_cycles(high_cycles(1500.0));

    // More packets than the four credits must close behind the stall. The
    // front end sets their pace, so the waits are times.
    phase("B change with packets waiting");
    u_modem.stall = high_cycles(2500.0);
    link_cycles(high_cycles(600.0));
    stop_at_packet(0);
    wait_samples_done(0);
    set_ctrl(ctrl_value & ~32'h1);
    configure_stream(0, 7);
    reg_write(REG_BLOCKS, blocks_value);
    reg_write(REG_STEP, step_value[0]);
    expect_reg(REG_STATUS, 32'h0, 32'h1);
    while (u_modem.stall > 0) link_cycles(10);
    poll_reg(REG_STATUS, 32'h1, 32'h1, 20000, "carrier 0 idle with the new B");
    wait_received(0);
    assign_stream(0, 7, u_modem.SB_EXACT);
    set_ctrl(ctrl_value | 32'h1);
    u_fe.go(0, 4);
    link_cycles(1500);

    phase("carrier disabled mid-packet");
    stop_at_packet(0);
    set_ctrl(ctrl_value & ~32'h2);
    u_fe.halt(1);
    wait_samples_done(0);
    poll_reg(REG_STATUS, 32'h2, 32'h2, 20000, "carrier 1 idle");
    check_quiet_link();
    assign_stream(1, 1, u_modem.SB_EXACT);
    write_config();
    poll_reg(REG_STATUS, 32'h2, 32'h2, 20000, "carrier 1 B in use");
    set_ctrl(ctrl_value | 32'h2);
    u_fe.stop_at(0, u_fe.length[0]);
    u_fe.go(0, 4);
    u_fe.go(1, 4);
    link_cycles(1500);

    phase("FIFO overflow");
    drain_streams(1'b1);
    read_drop_base();
    u_modem.sb_mode[0] = u_modem.SB_DROPS;
    u_fe.stop_at(0, u_fe.length[0]);
    u_fe.go(0, 1);
    u_modem.stall = high_cycles(4000.0);
    while (u_modem.stall > 0) link_cycles(10);
    link_cycles(1500);
    drain_streams(1'b0);
    reg_read(REG_DROP, data);
    if (data[15:0] == drop_base[0]) fail("carrier 0 dropped no packet behind the stall");
    check_quiet_link();
    overflow_every_carrier();
    disable_at_full_rate();
  endtask

  // Four carriers with B = 2 at one sample a dfe_clk cycle offer the link
  // about three times what it carries, so every FIFO stays full and most
  // packets are dropped.
  // The count must stay exact past 64 drops on every carrier.
  task automatic overflow_every_carrier();
    logic [31:0] data;

    phase("FIFO overflow on every carrier at the full input rate");
    quiesce(4'b0011);
    for (int c = 0; c < 4; c++) assign_stream(c, 7, u_modem.SB_DROPS);
    ctrl_value = 32'h00F;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 1);
    link_cycles(1500);

    // every FIFO now holds whole packets, so the framer serves the carriers
    // strictly in turn
    u_modem.order_last   = -1;
    u_modem.order_breaks = 0;
    u_modem.order_check  = 1'b1;
    link_cycles(5500);
    u_modem.order_check  = 1'b0;
    if (u_modem.order_breaks != 0)
      fail($sformatf("%0d frames out of round-robin order with every FIFO full", u_modem.order_breaks));
    drain_streams(1'b0);
    for (int c = 0; c < 4; c++) begin
      reg_read(REG_DROP + 12'(4 * c), data);
      if (int'(data[15:0]) - drop_base[c] <= 64)
        fail($sformatf("carrier %0d dropped only %0d packets at the full input rate", c,
                       int'(data[15:0]) - drop_base[c]));
    end
    quiesce(4'b1111);
  endtask

  // With a sample in every cycle, each resampler has an output in its last
  // stage when its carrier turns inactive. That output is lost, and the
  // carrier must start again from the reset state when it is enabled.
  task automatic disable_at_full_rate();
    int streams [4] = '{0, 1, 12, 13};

    phase("every carrier disabled at the full input rate");
    for (int c = 0; c < 4; c++) assign_stream(c, streams[c], u_modem.SB_DROPS);
    ctrl_value = 32'h00F;
    write_config();
    for (int c = 0; c < 4; c++) u_fe.go(c, 1);
    link_cycles(300);
    set_ctrl(32'h0);
    for (int c = 0; c < 4; c++) u_fe.halt(c);
    poll_reg(REG_STATUS, 32'hF, 32'hF, 20000, "carriers idle after the disable");
    check_quiet_link();

    phase("every carrier enabled again");
    for (int c = 0; c < 4; c++) assign_stream(c, streams[c], u_modem.SB_EXACT);
    ctrl_value = 32'h00F;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c++) u_fe.go(c, 4);
    link_cycles(1500);
    drain_streams(1'b1);
    check_quiet_link();
  endtask

  // ==========================================================================
  // protocol: directed cases from the protocol model
  // ==========================================================================

  task automatic pulse_link_reset(input real low_ns);
    #0.3;
    link_rst_n = 1'b0;
    u_modem.link_reset_started();
    for (int c = 0; c < 4; c++) u_modem.resync(c);
    #(low_ns);
    link_rst_n = 1'b1;
  endtask

  task automatic wait_restarts(input int target, input int limit_cycles = 20000);
    int waited = 0;
    while (u_modem.restarts < target && waited < limit_cycles) begin
      link_cycles(1);
      waited++;
    end
    if (u_modem.restarts < target) fail($sformatf("%0d restart frames seen, waited for %0d", u_modem.restarts, target));
  endtask

  task automatic run_protocol();
    logic [31:0] data;
    logic [31:0] replays_before;
    int accepted_before;
    bit epoch_before;
    u_modem.return_delay = 4;
    bring_up(1);
    u_modem.junk_bits = 1'b1;
    assign_stream(0, 5, u_modem.SB_DROPS);
    ctrl_value = 32'h001;
    write_config();
    read_drop_base();
    u_fe.go(0, 1);

    // CE5: with one credit a frame closes and the next waits in the FIFO,
    // so it may start only after the CREDIT of the first. The input runs at
    // the full rate here, so a packet is always waiting.
    phase("CE5");
    u_modem.credit_hold = 1'b1;
    wait_count(u_modem.accepted, 1, "first frame with one credit");
    link_cycles(400);
    if (u_modem.accepted != 1) fail("a frame started with no credit left");
    expect_reg(REG_CREDIT, 32'h0);
    u_modem.credit_hold = 1'b0;
    link_cycles(3000);
    u_fe.go(0, 6);

    // CE4: frame s sent three times after two timeouts; ACK(s) answers the
    // first copy and NAK(s+1) the second, which the modem finds bad
    phase("CE4");
    timeout_value = 32'd100;
    reg_write(REG_TIMEOUT, timeout_value);
    reg_read(REG_REPLAYS, replays_before);
    u_modem.return_delay = 300;
    link_cycles(400);
    accepted_before = u_modem.accepted;
    wait_count(u_modem.accepted, accepted_before + 1, "frame before the timeouts");
    u_modem.crc_fault_next = 1;
    link_cycles(900);
    u_modem.return_delay = 4;
    reg_read(REG_REPLAYS, data);
    if (data[31:16] - replays_before[31:16] < 2) fail("fewer than two timeouts for CE4");
    if (data[15:0] - replays_before[15:0] != 1)
      fail($sformatf("NAK(s+1) after ACK(s) counted %0d times, expected once", data[15:0] - replays_before[15:0]));
    link_cycles(1500);

    // CE1: the restart frame goes twice and both answers come back; the
    // second arrives after the restart and must be ignored
    phase("CE1");
    u_modem.full_credit  = 4;
    u_modem.return_delay = 150;
    epoch_before = u_modem.epoch;
    accepted_before = u_modem.restarts;
    pulse_link_reset(20.0);
    wait_restarts(accepted_before + 2);
    if (u_modem.epoch == epoch_before) fail("epoch kept by a link reset outside a restart");
    wait_link_up(5000);
    link_cycles(600);
    u_modem.return_delay = 4;
    link_cycles(2000);

    // CE2 and CE3: one data frame after the restart, then two link resets in
    // a row, then the stale answer: the block must stay in restart
    phase("CE2 and CE3");
    u_modem.full_credit = 1;
    u_modem.queue_hold  = 1'b1;
    epoch_before = u_modem.epoch;
    accepted_before = u_modem.restarts;
    pulse_link_reset(20.0);
    wait_restarts(accepted_before + 2);
    u_modem.release_rstack = 1'b1;
    wait_count(u_modem.accepted, 1, "data frame after the first answer");
    link_cycles(40);
    u_fe.halt(0);
    u_modem.full_credit = 8;
    epoch_before = u_modem.epoch;
    accepted_before = u_modem.restarts;
    pulse_link_reset(20.0);
    #30;
    pulse_link_reset(20.0);
    wait_restarts(accepted_before + 1);
    if (u_modem.epoch == epoch_before) fail("epoch not toggled by the first of two link resets");
    // release the stale answer and the old frame's ACK and CREDIT, and hold
    // the answers to the new restart frames
    u_modem.release_count = (u_modem.queue_tail - u_modem.queue_head) - (u_modem.restarts - accepted_before);
    link_cycles(100);
    expect_reg(REG_STATUS, 32'h200, 32'h200);
    u_modem.queue_hold = 1'b0;
    poll_reg(REG_STATUS, 32'h200, 32'h0, 5000, "restart ended by the current answer");
    expect_reg(REG_CREDIT, 32'h8);
    u_fe.go(0, 6);
    link_cycles(3000);
    quiesce(4'b0001);
    if ($test$plusargs("symbols")) run_symbols();
  endtask

  // ==========================================================================
  // protocol +symbols: symbols on consecutive cycles, timeout to the cycle
  // ==========================================================================

  // Two symbols pushed together leave the modem on consecutive cycles
  task automatic symbol_pair(input logic [15:0] first, input logic [15:0] second);
    u_modem.inject(first);
    u_modem.inject(second);
    link_cycles(u_modem.return_delay + 12);
  endtask

  task automatic expect_sent(input int low, input int high, input string what);
    logic [31:0] data;
    reg_read(REG_CREDIT, data);
    if (int'(data[13:8]) < low || int'(data[13:8]) > high)
      fail($sformatf("%s: CREDIT[13:8] reads %0d frames sent and unacknowledged, expected %0d to %0d", what,
                     data[13:8], low, high));
  endtask

  task automatic expect_nak_count(input int count, input string what);
    logic [31:0] data;
    reg_read(REG_REPLAYS, data);
    if (int'(data[15:0]) != count) fail($sformatf("%s: REPLAYS counts %0d NAKs, expected %0d", what, data[15:0], count));
  endtask

  // The next `count` packets of carrier 0, each taken by the modem
  task automatic send_packets(input int count);
    int accepted_before = u_modem.accepted;
    int closed = u_modem.closed_packets(0, u_fe.sent[0]);
    u_fe.stop_at(0, int'(u_modem.sb_need[closed + count - 1]));
    u_fe.go(0, 1);
    wait_count(u_modem.accepted, accepted_before + count, $sformatf("%0d frames taken", count));
  endtask

  // Link cycles from the first start of a frame held unacknowledged to the
  // start of its replay after the timeout
  task automatic replay_period(input logic [15:0] timeout, output longint period);
    int waited = 0;
    reg_write(REG_TIMEOUT, {16'h0, timeout});
    u_modem.ack_hold   = 1'b1;
    u_modem.copy_seq   = u_modem.expected;
    u_modem.copy_watch = 1'b1;
    u_modem.copy_cycle.delete();
    send_packets(1);
    while (u_modem.copy_cycle.size() < 2 && waited < int'(timeout) + 1000) begin
      link_cycles(10);
      waited += 10;
    end
    u_modem.copy_watch = 1'b0;
    period = u_modem.copy_cycle.size() < 2 ? -1 : u_modem.copy_cycle[1] - u_modem.copy_cycle[0];
    u_modem.ack_hold = 1'b0;
    u_modem.inject(SYM_ACK | 16'(u_modem.copy_seq));
    link_cycles(50);
  endtask

  task automatic run_symbols();
    logic [31:0] data;
    logic [7:0]  front;
    int          naks;
    longint      period [2];
    logic [15:0] timeouts [2] = '{16'h5555, 16'h2AAA};

    // Four frames sent and held unacknowledged, front to front + 3
    phase("symbols: a second symbol right behind an ACK (cases L2 and L10)");
    u_modem.drop_pct     = 0;
    u_modem.return_delay = 4;
    timeout_value = 32'd30000;
    reg_write(REG_TIMEOUT, timeout_value);
    assign_stream(0, 9, u_modem.SB_EXACT);
    ctrl_value = 32'h001;
    write_config();
    reg_read(REG_REPLAYS, data);
    naks = int'(data[15:0]);
    u_modem.ack_hold = 1'b1;
    front = u_modem.expected;
    send_packets(4);
    link_cycles(20);
    expect_sent(4, 4, "four frames held");

    // The NAK names the frame that the ACK ahead of it frees, which is then
    // outside front..back, so it is ignored and not counted
    symbol_pair(SYM_ACK | 16'(front), SYM_NAK | 16'(front));
    u_modem.naks_injected--;
    expect_nak_count(naks, "NAK of the frame freed in the cycle before");
    expect_sent(3, 3, "ACK, then a NAK outside the ring");

    symbol_pair(SYM_ACK | 16'(front + 8'd1), SYM_ACK | 16'(front + 8'd9));
    expect_sent(2, 2, "ACK, then an ACK of a frame not in the ring");

    symbol_pair(SYM_ACK | 16'(front + 8'd2), SYM_NAK | 16'(front + 8'd3));
    naks++;
    link_cycles(200);
    expect_nak_count(naks, "NAK of the front that the ACK ahead of it left");
    expect_sent(1, 1, "frame replayed after that NAK");

    // The PHY stalls, so the reader stops inside the first replayed frame.
    // The ACK frees frames that the rewind made unsent, and the window must
    // move up to the new front.
    phase("symbols: ACK of frames not sent since a rewind (case L11)");
    send_packets(4);
    link_cycles(20);
    expect_sent(5, 5, "five frames held");
    u_modem.stall = 600;
    link_cycles(4);
    symbol_pair(SYM_NAK | 16'(front + 8'd3), SYM_ACK | 16'(front + 8'd6));
    naks++;
    expect_sent(0, 1, "ACK behind a rewind while the PHY stalls");
    while (u_modem.stall > 0) link_cycles(10);
    u_modem.ack_hold = 1'b0;
    u_modem.inject(SYM_ACK | 16'(front + 8'd7));
    check_quiet_link();
    expect_nak_count(naks, "after the rewinds");

    // The replay period is TIMEOUT plus a fixed pipeline delay. The two
    // values differ in every bit, so each bit of the timer reload counts.
    phase("symbols: replay timeout to the cycle");
    for (int t = 0; t < 2; t++) replay_period(timeouts[t], period[t]);
    $display("replay period %0d cycles at TIMEOUT %0d, %0d cycles at TIMEOUT %0d", period[0], timeouts[0],
             period[1], timeouts[1]);
    if (period[0] - period[1] != longint'(timeouts[0]) - longint'(timeouts[1])
        || period[1] - longint'(timeouts[1]) < 1 || period[1] - longint'(timeouts[1]) > 40)
      fail($sformatf("replay after %0d and %0d cycles at TIMEOUT %0d and %0d", period[0], period[1], timeouts[0],
                     timeouts[1]));
    timeout_value = 32'd4096;
    reg_write(REG_TIMEOUT, timeout_value);
    quiesce(4'b0001);
    expect_nak_count(naks, "after the timeouts");
  endtask

  // ==========================================================================
  // resets +corners: resets and bridge handshakes at their edges
  // ==========================================================================

  // presetn rises in mid-cycle, so its synchronizer releases at the second
  // edge after it and the domain works from the third. A write whose setup
  // phase is sampled at the first edge alone is withdrawn before then and
  // must leave its register at the reset value.
  task automatic corner_withdrawn_writes();
    logic [11:0] addresses [7] = '{REG_CTRL, REG_BLOCKS, REG_TIMEOUT, REG_STEP, REG_STEP + 12'h4, REG_STEP + 12'h8,
                                   REG_STEP + 12'hC};
    logic [31:0] values    [7] = '{32'h0000_0103, 32'h0000_1234, 32'h0000_0321, 32'h0000_0C00, 32'h0000_0C11,
                                   32'h0000_0C22, 32'h0000_0C33};
    logic [31:0] resets    [7] = '{32'h0, 32'h8888, 32'd4096, 32'h1000, 32'h1000, 32'h1000, 32'h1000};

    phase("corners: writes withdrawn in the last cycle of presetn");
    for (int r = 0; r < 7; r++) begin
      @(posedge pclk);
      #3.0;
      presetn = 1'b0;
      pclk_cycles(4);
      @(posedge pclk);
      #1.0;
      fork
        u_apb.withdrawn_setup(1'b1, addresses[r], values[r]);
        begin
          #4.0;
          presetn = 1'b1;
        end
      join
      for (int k = 0; k < 4; k++) begin
        @(negedge pclk);
        if (apb_pready) fail($sformatf("write of %h to %h withdrawn in presetn was answered", values[r], addresses[r]));
      end
      expect_reg(addresses[r], resets[r]);
    end
    ctrl_value    = 32'h0;
    enabled_now   = 4'h0;
    blocks_value  = 32'h8888;
    timeout_value = 32'd4096;
    for (int c = 0; c < 4; c++) step_value[c] = 32'h1000;
    check_config();
  endtask

  // The domain enters reset after the setup phase and before it can answer,
  // so the read must end with PSLVERR. The bridge is left idle first, so
  // that the read is the only transfer under way.
  task automatic corner_access_cut(input bit link, input real delay_ns);
    logic [31:0] data;
    bit error;
    string what = $sformatf("%s read with the %s reset falling %0.1f ns after its setup phase",
                            link ? "FRAMES" : "DROP", link ? "link" : "dfe", delay_ns);
    pclk_cycles(20);
    fork
      try_read(link ? REG_FRAMES : REG_DROP, data, error);
      begin
        @(posedge apb_psel);
        #(delay_ns);
        if (link) begin
          link_rst_n = 1'b0;
          u_modem.link_reset_started();
          for (int c = 0; c < 4; c++) u_modem.resync(c);
        end else dfe_rst_n = 1'b0;
        #60.0;
        if (link) link_rst_n = 1'b1;
        else dfe_rst_n = 1'b1;
      end
    join
    if (!error) fail($sformatf("%s: no PSLVERR", what));
    if (link) wait_link_up(20000);
    else poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release");
  endtask

  // The bridge resends the configuration when the dfe domain leaves reset,
  // but an access already waiting then goes first. The dfe reset pin rises
  // in 2.5 ns steps around the setup phase of a DROP read, over the phases
  // of the dfe clock. An early release puts the read behind the resent
  // configuration (9 wait states or more) and a late one ends it with
  // PSLVERR. Some release in between must let it go first, with the 7 or 8
  // wait states of a plain bridged access.
  task automatic corner_first_access();
    int    served  = 0;
    int    behind  = 0;
    int    refused = 0;
    string text    = "";

    phase("corners: dfe reset released across the setup of a DROP read");
    for (int k = 0; k < 15; k++) begin
      real         offset = -20.0 + 2.5 * k;
      logic [31:0] data;
      bit          error;
      int          waits;
      @(posedge pclk);
      #3.0;
      dfe_rst_n = 1'b0;
      pclk_cycles(4);
      @(posedge pclk);
      #2.0;
      fork
        begin
          #20.0;
          try_read(REG_DROP, data, error);
          waits = u_apb.latency;
        end
        begin
          #(28.0 + offset);
          dfe_rst_n = 1'b1;
        end
      join
      poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release");
      if (error) refused++;
      else if (waits <= 8) served++;
      else behind++;
      text = {text, $sformatf(" %0d%s", waits, error ? "E" : "")};
    end
    $display("DROP reads across the dfe reset release, wait states (E: PSLVERR):%s", text);
    if (refused == 0 || behind == 0) fail("the dfe reset releases do not straddle the DROP read");
    else if (served == 0) fail("no DROP read went ahead of the configuration resent after the dfe reset");
  endtask

  // A CTRL write that meets the configuration the link bridge resends after
  // a link reset waits for it, and the link domain must then take the write.
  // Carrier 0 shows idle in STATUS only once both domains have it disabled.
  // The writes start a pclk cycle apart around the release. The resend
  // starts once pclk sees the link domain out of reset and lasts one
  // handshake, so a write that meets it takes more than the 7 or 8 wait
  // states of a write before or after it. Some step must, with plain steps
  // on both sides.
  task automatic corner_write_behind_resend();
    int    ahead  = 0;
    int    behind = 0;
    int    after  = 0;
    string text   = "";

    phase("corners: CTRL write stepped across the end of a link reset");
    for (int k = 0; k < 8; k++) begin
      int waits;
      set_ctrl(32'h001);
      poll_reg(REG_STATUS, 32'h1, 32'h0, 2000, "carrier 0 enabled");
      @(posedge pclk);
      #3.0;
      link_rst_n = 1'b0;
      u_modem.link_reset_started();
      for (int c = 0; c < 4; c++) u_modem.resync(c);
      pclk_cycles(4);
      @(posedge pclk);
      #2.0;
      fork
        begin
          #(10.0 * k);
          set_ctrl(32'h000);
          waits = u_apb.latency;
        end
        begin
          #23.0;
          link_rst_n = 1'b1;
        end
      join
      poll_reg(REG_STATUS, 32'h1, 32'h1, 2000,
               $sformatf("carrier 0 idle after a CTRL write %0d cycles into the link release", k));
      wait_link_up(20000);
      if (waits > 8) behind++;
      else if (behind == 0) ahead++;
      else after++;
      text = {text, $sformatf(" %0d", waits)};
    end
    $display("CTRL writes across the link reset release, wait states:%s", text);
    if (behind == 0) fail("no CTRL write met the configuration resent after the link reset");
    else if (ahead == 0 || after == 0)
      fail("the CTRL writes do not straddle the configuration resent after the link reset");
  endtask

  // A dfe reset aborts the frame of carrier 3 that is being written (case
  // F3). Credit is withheld, so the frame starts a fixed number of cycles
  // after the one CREDIT symbol, and the reset falls at a stepped offset from
  // it. The frame must arrive whole or not at all, and every later frame
  // exact.
  localparam int ABORT_STREAM = 1;       // B = 8 at step 0x1000, phase 0 only, no zero packet
  localparam int ABORT_FIRST  = 4;
  localparam int ABORT_STEP   = 3;
  localparam int ABORT_ROUNDS = 12;

  task automatic corner_aborts();
    int delivered = 0;
    int lost = 0;

    phase("corners: dfe reset while a frame of carrier 3 is written");
    u_modem.full_credit = 1;
    u_modem.credit_hold = 1'b1;
    pulse_link_reset(40.0);
    wait_link_up(20000);
    for (int round = 0; round < ABORT_ROUNDS; round++) begin
      int offset = ABORT_FIRST + ABORT_STEP * round;
      write_coefficients(stream_phases(ABORT_STREAM));
      assign_stream(3, ABORT_STREAM, u_modem.SB_DROPS);
      if (round == 0) begin
        ctrl_value = 32'h008;
        write_config();
      end
      expect_reg(REG_CREDIT, 32'h1, 32'hFF);

      // packet 0 goes on the one credit, packet 1 waits in the FIFO
      u_fe.stop_at(3, int'(u_modem.sb_need[3 * u_modem.STREAM_PKTS + 1]));
      u_fe.go(3, 1);
      wait_samples_done(3);
      wait_packets(3, 1, $sformatf("abort round %0d: first packet", round));
      dfe_cycles(40);

      @(posedge phy_clk);
      fork
        release_credit();
        begin
          link_cycles(offset);
          #0.3;
          dfe_rst_n = 1'b0;
          #50.0;
          dfe_rst_n = 1'b1;
        end
      join
      poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release");
      link_cycles(200);
      if (u_modem.sb_received[3] > 1) delivered++;
      else lost++;

      // the credit of a frame sent comes back, one is left in every case
      release_credit();
      link_cycles(u_modem.return_delay + 10);
      expect_reg(REG_CREDIT, 32'h1, 32'hFF);
    end
    $display("dfe reset across the last frame: %0d frames delivered, %0d lost", delivered, lost);
    if (delivered == 0 || lost == 0) fail("the dfe resets do not straddle the close of the frame");

    // one more round with no reset, which must arrive exact
    write_coefficients(stream_phases(ABORT_STREAM));
    assign_stream(3, ABORT_STREAM, u_modem.SB_EXACT);
    u_modem.credit_hold = 1'b0;
    u_fe.stop_at(3, int'(u_modem.sb_need[3 * u_modem.STREAM_PKTS + 3]));
    u_fe.go(3, 1);
    wait_samples_done(3);
    wait_packets(3, 4, "packets after the aborts");
    quiesce(4'b1000);
  endtask

  // Every carrier runs with B = 4, not the reset value, through a dfe reset
  // alone and must keep it. Each unit takes B up again in the first cycle
  // after the reset, when the enables are held low.
  localparam int KEEP_STREAM = 9;        // B = 4 at step 0x1000, phase 0 only

  task automatic corner_dfe_reset_blocks();
    phase("corners: B of every carrier kept through a dfe reset");
    write_coefficients(stream_phases(KEEP_STREAM));
    for (int c = 0; c < 4; c++) assign_stream(c, KEEP_STREAM, u_modem.SB_EXACT);
    ctrl_value = 32'h00F;
    write_config();
    for (int round = 0; round < 2; round++) begin
      read_drop_base();
      for (int c = 0; c < 4; c++) begin
        u_fe.stop_at(c, int'(u_modem.sb_need[c * u_modem.STREAM_PKTS + 1]));
        u_fe.go(c, 2);
      end
      for (int c = 0; c < 4; c++) wait_samples_done(c);
      for (int c = 0; c < 4; c++) account(c, 1'b1);
      if (round == 1) break;

      // the table is cleared by the reset, and the streams start again
      @(posedge dfe_clk);
      #0.4;
      dfe_rst_n = 1'b0;
      #50.0;
      dfe_rst_n = 1'b1;
      poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release");
      write_coefficients(stream_phases(KEEP_STREAM));
      for (int c = 0; c < 4; c++) assign_stream(c, KEEP_STREAM, u_modem.SB_EXACT);
    end
    quiesce(4'b1111);
    blocks_value = 32'h8888;
    reg_write(REG_BLOCKS, blocks_value);
    poll_reg(REG_STATUS, 32'hF, 32'hF, 20000, "B of 8 back in use");
  endtask

  task automatic run_corners();
    corner_withdrawn_writes();
    phase("corners: bridged reads cut by a domain reset");
    for (int link = 0; link < 2; link++)
      for (int k = 0; k < 3; k++) corner_access_cut(link[0], 4.0 + 8.0 * k);
    corner_first_access();
    corner_write_behind_resend();
    corner_dfe_reset_blocks();
    corner_aborts();
    expect_reg(REG_STATUS, 32'h0000_000F);
  endtask

  // ==========================================================================
  // gearswitch +testmode: registers and bridges on scan_clk
  // ==========================================================================

  // Every domain runs on scan_clk in test mode, so the APB outputs may change
  // only at a rising scan_clk edge
  bit scan_watch = 1'b0;

  initial forever begin
    logic [33:0] early;
    @(posedge scan_clk);
    #1.0;
    early = {apb_prdata, apb_pready, apb_pslverr};
    @(negedge scan_clk);
    #1.0;
    if (scan_watch && {apb_prdata, apb_pready, apb_pslverr} !== early)
      fail("APB outputs changed between two rising scan_clk edges in test mode");
  end

  // A pclk domain without a clock never answers, and the run stops there
  task automatic scan_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int waits);
    bit error;
    bit aborted;
    bit done = 1'b0;
    fork
      begin
        u_apb.access(write, address, wdata, rdata, error, aborted);
        done = 1'b1;
      end
      repeat (200) @(posedge scan_clk);
    join_any
    disable fork;
    if (!done) begin
      fail($sformatf("no answer to the %s of %h in test mode", write ? "write" : "read", address));
      $finish;
    end
    waits = u_apb.latency;
    if (error) fail($sformatf("PSLVERR on the %s of %h in test mode", write ? "write" : "read", address));
    if ((write || error) && rdata !== 32'h0) fail($sformatf("prdata %h on the write of %h in test mode", rdata, address));
  endtask

  // The modem stays off while phy_clk carries scan_clk, and the block is
  // powered up again after test mode
  task automatic run_test_mode();
    logic [31:0] data;
    int waits;

    phase("test mode: registers and bridges on scan_clk");
    u_modem.enabled = 1'b0;
    iqs_gate_watch::armed = 1'b0;
    // scan_clk low, so no test mux output rises as test_mode switches
    @(negedge scan_clk);
    #1.0;
    test_mode  = 1'b1;
    scan_watch = 1'b1;
    repeat (2) @(posedge scan_clk);
    iqs_gate_watch::armed = 1'b1;

    scan_access(1'b0, REG_ID, '0, data, waits);
    if (data !== ID_BASE + 32'(taps) || waits != 1)
      fail($sformatf("ID reads %h after %0d wait states in test mode", data, waits));
    scan_access(1'b1, REG_COEF + 12'h24, 32'h0000_05A5, data, waits);
    $display("test mode: COEF write after %0d wait states", waits);
    scan_access(1'b0, REG_COEF + 12'h24, '0, data, waits);
    if (data !== 32'h0000_05A5) fail($sformatf("COEF entry 9 reads %h in test mode, written 5a5", data));
    scan_access(1'b0, REG_DROP, '0, data, waits);
    if (data !== 32'h0) fail($sformatf("DROP reads %h in test mode", data));
    scan_access(1'b0, REG_FRAMES, '0, data, waits);
    if (data !== 32'h0) fail($sformatf("FRAMES reads %h in test mode", data));
    scan_access(1'b1, REG_TIMEOUT, 32'h0000_0321, data, waits);
    $display("test mode: configuration write after %0d wait states", waits);
    scan_access(1'b0, REG_TIMEOUT, '0, data, waits);
    if (data !== 32'h0000_0321) fail($sformatf("TIMEOUT reads %h in test mode, written 321", data));

    // scan_en changes with scan_clk high, while the gate latches are shut.
    // On a netlist this shifts the chains, so the registers hold chain data
    // until the power-up resets below.
    phase("test mode: shift pulses, every register-file gate open");
    @(posedge scan_clk);
    #1.0;
    scan_en = 1'b1;
    repeat (SHIFT_PULSES) @(posedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    shift_pulses_given = 1'b1;
    repeat (4) @(posedge scan_clk);

    // scan_clk high, so no test mux output rises as test_mode switches
    iqs_gate_watch::armed = 1'b0;
    scan_watch = 1'b0;
    @(posedge scan_clk);
    #1.0;
    test_mode = 1'b0;

    phase("test mode left: power-up resets");
    u_modem.link_reset_started();
    dfe_rst_n  = 1'b0;
    link_rst_n = 1'b0;
    presetn    = 1'b0;
    #50.0;
    presetn = 1'b1;
    #3.1;
    dfe_rst_n = 1'b1;
    #2.2;
    link_rst_n = 1'b1;
    u_modem.enabled = 1'b1;
    pclk_cycles(3);
    iqs_gate_watch::armed = 1'b1;
    wait_link_up(20000);
    check_config();
    expect_reg(REG_STATUS, 32'h0000_000F);
    expect_reg(REG_COEF + 12'h24, 32'h0);
    write_coefficients(16'hFFFF);
  endtask

  // ==========================================================================
  // bchange +busy: BLOCKS written while carriers keep sending
  // ==========================================================================

  // Case A7 under traffic. The FIFOs run empty between packets, and both
  // domains must still keep the old B as long as the carriers stay enabled.
  task automatic run_busy_blocks();
    phase("busy: BLOCKS written while carriers 0 and 2 send");
    assign_stream(0, 0, u_modem.SB_EXACT);
    assign_stream(2, 1, u_modem.SB_EXACT);
    ctrl_value = 32'h005;
    write_config();
    read_drop_base();
    for (int c = 0; c < 4; c += 2) begin
      u_fe.stop_at(c, int'(u_modem.sb_need[c * u_modem.STREAM_PKTS + 5]));
      u_fe.go(c, 4);
    end
    wait_packets(0, 1, "busy: first packet of carrier 0");
    reg_write(REG_BLOCKS, 32'h0000_4141);
    expect_reg(REG_BLOCKS, 32'h0000_4141);
    expect_reg(REG_STATUS, 32'h0, 32'h5);
    for (int c = 0; c < 4; c += 2) wait_samples_done(c);
    for (int c = 0; c < 4; c += 2) account(c, 1'b1);

    // the new B is taken up once the carriers are disabled
    set_ctrl(32'h000);
    poll_reg(REG_STATUS, 32'h5, 32'h5, 20000, "busy: carriers 0 and 2 idle with the new B");
    check_quiet_link();
    blocks_value = 32'h8888;
    reg_write(REG_BLOCKS, blocks_value);
    poll_reg(REG_STATUS, 32'hF, 32'hF, 20000, "busy: B of 8 back in use");
  endtask

  // ==========================================================================
  // bchange +clockstop: dfe reset with dfe_clk stopped
  // ==========================================================================

  // The dfe reset synchronizer asserts without a clock edge, so a reset that
  // falls while dfe_clk is stopped must still flush the FIFOs. A packet that
  // waits for credit then is lost and must never reach the link.
  task automatic reset_dfe_clock_stopped();
    phase("clockstop: one packet sent, one waiting for credit");
    u_modem.credit_hold = 1'b1;
    assign_stream(0, 0, u_modem.SB_DROPS);
    ctrl_value = 32'h001;
    write_config();
    u_fe.stop_at(0, int'(u_modem.sb_need[1]));
    u_fe.go(0, 1);
    wait_samples_done(0);
    wait_packets(0, 1, "clockstop: first packet");
    dfe_cycles(40);
    expect_reg(REG_CREDIT, 32'h0, 32'hFF);

    // Stopped after a falling edge, so that no short pulse reaches the block
    phase("clockstop: dfe reset with dfe_clk stopped");
    @(negedge dfe_clk);
    force dfe_clk = 1'b0;
    #3.0;
    dfe_rst_n = 1'b0;
    link_cycles(20);
    release_credit();
    link_cycles(u_modem.return_delay + 400);
    if (u_modem.sb_received[0] != 1)
      fail("packet waiting in FIFO 0 was sent after a dfe reset with dfe_clk stopped");
    expect_reg(REG_CREDIT, 32'h1, 32'hFF);

    // The pin stays low for the minimum time with the clock running
    release dfe_clk;
    #50.0;
    @(posedge dfe_clk);
    #1.0;
    dfe_rst_n = 1'b1;
    poll_reg(REG_STATUS, 32'h1000, 32'h0, 2000, "dfe reset release after the clock stop");
    expect_reg(REG_DROP, 32'h0);

    set_ctrl(32'h000);
    poll_reg(REG_STATUS, 32'h1, 32'h1, 20000, "clockstop: carrier 0 idle");
    u_modem.credit_hold = 1'b0;

    // the reset cleared the table, so the rows of the bchange streams return
    write_coefficients(stream_phases(0) | stream_phases(5) | stream_phases(9));
  endtask

  // ==========================================================================
  // bchange: change of B at every link cycle of the last frame with the old B
  // ==========================================================================

  // Credit is withheld, so the last packet with the old B waits in the FIFO
  // until one CREDIT symbol, released at a chosen link cycle after the
  // change, lets its frame start. Stepping the release one cycle a round
  // moves the writing of that frame across the cycle in which the link
  // domain takes up the new B. A frame being written is not visible at the
  // ports, so STATUS is judged against the waiting packet and the symbol on
  // the pins.

  // At 1 GHz and offset 0 the link domain takes up the change 34 cycles
  // after the start decision of the last frame, one cycle earlier for each
  // offset after that, so offsets 0 to 47 cover every cycle of a B = 8 frame
  // with a margin on both sides. The take-up follows the write by a fixed
  // time on the pclk side, so the offsets span 47 ns at any period.
  localparam int  BCHANGE_FIRST   = 0;
  localparam real BCHANGE_SPAN_NS = 47.0;

  int bchange_rounds     = 0;
  int bchange_idle_reads = 0;

  // Releases every modem buffer freed while credit_hold was set, so that one
  // CREDIT symbol goes out return_delay cycles after the second edge.
  task automatic release_credit();
    #0.1;
    u_modem.credit_hold = 1'b0;
    @(posedge phy_clk);
    #0.1;
    u_modem.credit_hold = 1'b1;
  endtask

  // Reads STATUS back to back until bit c is set. A read that has ended
  // before the CREDIT symbol reached the pins must read it clear, because the
  // last packet still waits in the FIFO then.
  bit bchange_released = 1'b0;

  task automatic poll_idle(input int c, input string what);
    logic [31:0] data;
    realtime start = $realtime;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[c] && !bchange_released)
        fail($sformatf("%s: STATUS reads %h with the last packet of carrier %0d still waiting", what, data, c));
      if (data[c]) break;
      if ($realtime - start > 10000) begin
        fail($sformatf("%s: STATUS[%0d] not set, reads %h", what, c, data));
        break;
      end
    end
    bchange_idle_reads++;
  endtask

  task automatic wait_packets(input int c, input int count, input string what, input int limit_cycles = 20000);
    int waited = 0;
    while (u_modem.sb_received[c] < count && waited < limit_cycles) begin
      link_cycles(1);
      waited++;
    end
    if (u_modem.sb_received[c] < count)
      fail($sformatf("%s: %0d of %0d packets received", what, u_modem.sb_received[c], count));
  endtask

  // One round: two packets with the B of stream_old, the change to the B of
  // stream_new at the given offset of the credit release, and the checks.
  task automatic bchange_round(input int stream_old, input int stream_new, input int offset, input bit enabled_write);
    int c = 0;
    string order_text;
    string what;
    if (enabled_write) order_text = "BLOCKS before the disable";
    else order_text = "BLOCKS after the disable";
    what = $sformatf("B %0d to %0d, %s, offset %0d", stream_blocks(stream_old), stream_blocks(stream_new),
                     order_text, offset);

    // carrier idle with the old B in use, credit at zero
    assign_stream(c, stream_old, u_modem.SB_EXACT);
    set_ctrl(ctrl_value | 32'h1);
    u_fe.stop_at(c, int'(u_modem.sb_need[c * u_modem.STREAM_PKTS + 1]));
    u_fe.go(c, 1);

    // the first packet goes at once, the second waits for credit
    release_credit();
    wait_samples_done(c);
    dfe_cycles(40);
    wait_packets(c, 1, $sformatf("%s: first packet", what));

    if (enabled_write) begin
      // case A7: BLOCKS written while enabled, the disable is the change
      blocks_value[4 * c +: 4] = 4'(stream_blocks(stream_new));
      reg_write(REG_BLOCKS, blocks_value);
      expect_reg(REG_STATUS, 32'h0, 32'h1 << c);
    end else begin
      set_ctrl(ctrl_value & ~32'h1);
      expect_reg(REG_STATUS, 32'h0, 32'h1 << c);
      blocks_value[4 * c +: 4] = 4'(stream_blocks(stream_new));
    end

    // the change starts at the next pclk edge, and the credit is released
    // `offset` link cycles after this one
    bchange_released = 1'b0;
    @(posedge pclk);
    #0.1;
    fork
      begin
        if (enabled_write) set_ctrl(ctrl_value & ~32'h1);
        else reg_write(REG_BLOCKS, blocks_value);
        poll_idle(c, what);
      end
      begin
        link_cycles(offset);
        release_credit();
        // the symbol is on the pins from the edge return_delay cycles later
        link_cycles(u_modem.return_delay);
        bchange_released = 1'b1;
      end
    join

    // the last old packet arrives whole with the old B, and nothing else
    wait_packets(c, 2, $sformatf("%s: last packet", what));
    link_cycles(100);
    if (u_modem.sb_received[c] != 2 || u_modem.sb_next[c] != 2)
      fail($sformatf("%s: %0d packets received, next %0d, expected 2", what, u_modem.sb_received[c],
                     u_modem.sb_next[c]));
    expect_reg(REG_BLOCKS, blocks_value);
    bchange_rounds++;
  endtask

  task automatic run_bchange();
    int streams [3] = '{0, 5, 9};    // B = 8, 1 and 4, step 0x1000, phase 0
    int current = 0;
    logic [31:0] data;
    u_modem.return_delay = 4;
    u_modem.drop_pct     = 0;
    bring_up(1);
    if ($test$plusargs("busy")) run_busy_blocks();
    if ($test$plusargs("clockstop")) reset_dfe_clock_stopped();
    u_modem.junk_bits   = 1'b1;
    u_modem.credit_hold = 1'b1;
    assign_stream(0, streams[current], u_modem.SB_EXACT);
    ctrl_value = 32'h000;
    write_config();
    poll_reg(REG_STATUS, 32'h1, 32'h1, 5000, "carrier 0 idle at the start");
    read_drop_base();

    // B runs the cycle 8 -> 1 -> 4 -> 8 at every offset, so each of the three
    // steps (up and down) is swept over every offset
    for (int order = 0; order < 2; order++) begin
      phase(order == 1 ? "B written while enabled, disable swept" : "disable, BLOCKS write swept");
      for (int offset = BCHANGE_FIRST; offset <= high_cycles(BCHANGE_SPAN_NS); offset++) begin
        for (int step = 0; step < 3; step++) begin
          int next = (current + 1) % 3;
          bchange_round(streams[current], streams[next], offset, order == 1);
          current = next;
          // a failed round leaves the carrier in an unknown state
          if (errors + u_modem.errors + u_apb.errors > 0) begin
            $display("bchange: stopped after %0d rounds at the first failing round", bchange_rounds);
            return;
          end
        end
      end
    end

    // the last new B in use: one more round's packets arrive with it
    phase("last B in use");
    assign_stream(0, streams[current], u_modem.SB_EXACT);
    set_ctrl(32'h001);
    u_modem.credit_hold = 1'b0;
    u_fe.stop_at(0, int'(u_modem.sb_need[3]));
    u_fe.go(0, 1);
    wait_samples_done(0);
    account(0, 1'b1);
    quiesce(4'b0001);
    reg_read(REG_DROP, data);
    if (data[15:0] != 16'(drop_base[0])) fail($sformatf("DROP[0] reads %0d", data[15:0]));
    $display("B changes: %0d rounds, %0d STATUS polls", bchange_rounds, bchange_idle_reads);
    $display("FIGURE bchange_rounds %0d", bchange_rounds);
  endtask

  initial begin
    automatic int seed = 1;
    automatic int limit_us = 400;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($urandom(seed));
    $display("test %s, seed %0d, lclk_hs period %0.5f ns", test_name, seed, lclk_hs_period);
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL %s: watchdog after %0d us", test_name, limit_us);
        u_modem.report();
        $finish;
      end
    join_none
    case (test_name)
      "workload":  run_workload();
      "lowgear":   run_lowgear();
      "gearswitch": run_gearswitch();
      "resets":    run_resets();
      "registers": run_registers();
      "replay":    run_replay();
      "blocks":    run_blocks();
      "protocol":  run_protocol();
      "bchange":   run_bchange();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
