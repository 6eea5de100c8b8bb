// ----------------------------------------------------------------------------
// iqs_apb_regs.sv : APB slave and pclk registers
// ----------------------------------------------------------------------------
module iqs_apb_regs #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration snapshots
  output logic        low_gear,
  output logic [83:0] dfe_config,
  output logic [35:0] link_config,

  // Status
  input  logic        low_gear_in_use,
  input  logic [3:0]  dfe_idle,
  input  logic [3:0]  link_idle,
  input  logic        link_restarting,
  input  logic        dfe_ready,
  input  logic        link_ready,

  // Bridge commands
  output logic        dfe_command_valid,
  output logic        link_command_valid,
  output logic        command_config,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_write_data,
  input  logic        dfe_done,
  input  logic        dfe_error,
  input  logic [31:0] dfe_read_data,
  input  logic        link_done,
  input  logic        link_error,
  input  logic [31:0] link_read_data
);

  // ==========================================================================
  // Register map, word addresses
  // ==========================================================================
  localparam logic [9:0] ID_WORD      = 10'h000;
  localparam logic [9:0] CTRL_WORD    = 10'h001;
  localparam logic [9:0] BLOCKS_WORD  = 10'h002;
  localparam logic [9:0] TIMEOUT_WORD = 10'h003;
  localparam logic [9:0] STEP_WORD    = 10'h004;
  localparam logic [9:0] STATUS_WORD  = 10'h008;
  localparam logic [9:0] DROP_WORD    = 10'h00C;
  localparam logic [9:0] FRAMES_WORD  = 10'h010;
  localparam logic [9:0] CREDIT_WORD  = 10'h012;
  localparam logic [2:0] COEF_REGION  = 3'b010;

  localparam logic [31:0] ID_VALUE    = 32'h4951_5300 + 32'(TAPS);

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [9:0]  word;
  logic [31:0] pwdata;
  logic        unused_byte_address;

  // Word accesses only
  assign unused_byte_address = ^apb_paddr[1:0];

  // The pins are captured through reset, so that a setup phase in the last
  // cycle of the reset synchronizer still starts a transfer
  always_ff @(posedge clk) begin
    psel    <= apb_psel;
    penable <= apb_penable;
    pwrite  <= apb_pwrite;
    word    <= apb_paddr[11:2];
    pwdata  <= apb_pwdata;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic       pclk_register;
  logic       config_register;
  logic       dfe_register;
  logic       link_register;

  assign pclk_register   = word <= STATUS_WORD;
  assign config_register = word >= CTRL_WORD && word < STATUS_WORD;
  assign dfe_register    = (word >= DROP_WORD && word < FRAMES_WORD) || word[9:7] == COEF_REGION;
  assign link_register   = word >= FRAMES_WORD && word <= CREDIT_WORD;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [3:0]  enables;
  logic [15:0] blocks;
  logic [15:0] timeout;
  logic [15:0] steps [4];
  logic        start;
  logic        config_write;

  assign config_write = start && pwrite && config_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enables  <= 4'h0;
      low_gear <= 1'b0;
      blocks   <= 16'h8888;
      timeout  <= 16'd4096;
      for (int c = 0; c < 4; c++) begin
        steps[c] <= 16'h1000;
      end
    end else if (config_write) begin
      if (word == CTRL_WORD) begin
        enables  <= pwdata[3:0];
        low_gear <= pwdata[8];
      end
      if (word == BLOCKS_WORD) begin
        for (int c = 0; c < 4; c++) begin
          // B outside 1 to 8 keeps the old value
          if (pwdata[4*c +: 4] >= 4'd1 && pwdata[4*c +: 4] <= 4'd8) begin
            blocks[4*c +: 4] <= pwdata[4*c +: 4];
          end
        end
      end
      if (word == TIMEOUT_WORD) begin
        timeout <= pwdata[15:0];
      end
      for (int c = 0; c < 4; c++) begin
        if (word == STEP_WORD + 10'(c)) begin
          steps[c] <= pwdata[15:0];
        end
      end
    end
  end

  // Carriers 2 and 3 stop in the low gear
  assign dfe_config  = {steps[3], steps[2], steps[1], steps[0], blocks,
                        enables & ~{low_gear, low_gear, 2'b00}};
  assign link_config = {timeout, blocks, enables};

  // ==========================================================================
  // Local read data
  // ==========================================================================
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    case (word)
      ID_WORD:      local_read_data = ID_VALUE;
      CTRL_WORD:    local_read_data = {23'd0, low_gear, 4'd0, enables};
      BLOCKS_WORD:  local_read_data = {16'd0, blocks};
      TIMEOUT_WORD: local_read_data = {16'd0, timeout};
      STATUS_WORD:  local_read_data = {18'd0, !link_ready, !dfe_ready, 2'd0, link_restarting,
                                       low_gear_in_use, 4'd0, dfe_idle & link_idle};
      default: begin
        if (word >= STEP_WORD && word < STATUS_WORD) begin
          local_read_data = {16'd0, steps[word[1:0]]};
        end
      end
    endcase
  end

  // ==========================================================================
  // Access control
  // ==========================================================================
  // Every transfer has a setup phase, which starts it. An access phase seen
  // without a finished response also starts one, so a transfer caught by
  // reset is still answered.
  logic active;
  logic finished;
  logic dfe_pending;
  logic link_pending;
  logic bridged_config;
  logic response_error;
  logic [31:0] response_data;

  assign start = psel && !active && (!penable || !finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      finished       <= 1'b0;
      dfe_pending    <= 1'b0;
      link_pending   <= 1'b0;
      bridged_config <= 1'b0;
      response_error <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        finished <= 1'b0;
        if (config_write) begin
          // Both domains take the new configuration before the write ends
          active         <= 1'b1;
          dfe_pending    <= 1'b1;
          link_pending   <= 1'b1;
          bridged_config <= 1'b1;
          response_error <= 1'b0;
        end else if (dfe_register || link_register) begin
          active         <= 1'b1;
          dfe_pending    <= dfe_register;
          link_pending   <= link_register;
          bridged_config <= 1'b0;
          response_error <= 1'b0;
        end else begin
          finished   <= 1'b1;
          apb_pready <= 1'b1;
          apb_prdata <= (pclk_register && !pwrite) ? local_read_data : '0;
        end
      end else if (active) begin
        if (dfe_done) begin
          dfe_pending <= 1'b0;
        end
        if (link_done) begin
          link_pending <= 1'b0;
        end
        if ((dfe_done && dfe_error) || (link_done && link_error)) begin
          response_error <= !bridged_config;
        end
        if (!dfe_pending && !link_pending) begin
          active      <= 1'b0;
          finished    <= 1'b1;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= (pwrite || response_error) ? '0 : response_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dfe_done) begin
      response_data <= dfe_read_data;
    end else if (link_done) begin
      response_data <= link_read_data;
    end
  end

  // ==========================================================================
  // Bridge commands
  // ==========================================================================
  // The command follows the pin registers, which the master holds until the
  // access ends. Each bridge keeps its own copy while its request is up.
  assign dfe_command_valid  = dfe_pending;
  assign link_command_valid = link_pending;
  assign command_config     = bridged_config;
  assign command_write      = pwrite;
  assign command_address    = word;
  assign command_write_data = pwdata;

endmodule
