// ----------------------------------------------------------------------------
// iqs_reg_bridge.sv : four-phase register bridge from pclk
// ----------------------------------------------------------------------------
module iqs_reg_bridge #(
  parameter int                      CONFIG_WIDTH = 32,
  parameter logic [CONFIG_WIDTH-1:0] CONFIG_RESET = '0,
  parameter int                      STATUS_WIDTH = 1
) (
  // pclk side
  input  logic                    source_clk,
  input  logic                    source_rst_n,
  input  logic                    command_valid,
  input  logic                    command_config,
  input  logic                    command_write,
  input  logic [9:0]              command_address,
  input  logic [31:0]             command_write_data,
  input  logic [CONFIG_WIDTH-1:0] config_snapshot,
  output logic                    command_done,
  output logic                    command_error,
  output logic [31:0]             command_read_data,
  output logic                    destination_ready,
  output logic [STATUS_WIDTH-1:0] destination_status,

  // Destination side
  input  logic                    destination_clk,
  input  logic                    destination_rst_n,
  output logic                    domain_running,
  output logic [CONFIG_WIDTH-1:0] configuration,
  output logic                    register_write,
  output logic [9:0]              register_address,
  output logic [31:0]             register_write_data,
  input  logic [31:0]             register_read_data,
  input  logic [STATUS_WIDTH-1:0] status
);

  // Crossing from pclk, stable while request is high
  logic                    request;
  logic                    held_config;
  logic                    held_write;
  logic [9:0]              held_address;
  logic [31:0]             held_write_data;
  logic [CONFIG_WIDTH-1:0] held_snapshot;

  // Crossing to pclk
  logic                    acknowledge;
  logic                    armed;
  logic                    configured;
  logic [STATUS_WIDTH-1:0] status_held;
  logic [31:0]             read_data;

  // ==========================================================================
  // pclk side
  // ==========================================================================
  logic                    acknowledge_seen;
  logic                    ready_seen;
  logic                    configured_seen;
  logic                    resending;
  logic                    deferred;
  logic                    start;
  logic                    start_config;

  iqs_sync2 u_acknowledge_sync (
    .clk      (source_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  iqs_sync2 #(
    .WIDTH (STATUS_WIDTH + 2)
  ) u_state_sync (
    .clk      (source_clk),
    .async_in ({status_held, configured, armed}),
    .sync_out ({destination_status, configured_seen, ready_seen})
  );

  assign destination_ready = ready_seen;

  // A destination that has not taken a configuration since its reset gets
  // one unprompted. An access that is already waiting goes first, once, so
  // that a read just after the reset returns the state the reset left. A
  // configuration write serves for both.
  assign start        = !request && !command_done && ready_seen && !acknowledge_seen
                        && (command_valid || !configured_seen);
  assign start_config = (command_valid && command_config)
                        || (!configured_seen && (deferred || !command_valid));

  // Request and response
  // The destination holds its armed flag low while it sees a request that was
  // raised before its reset, so a reset that pclk never samples still shows
  // up here as a lost destination and ends the request.
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request       <= 1'b0;
      resending     <= 1'b0;
      deferred      <= 1'b0;
      command_done  <= 1'b0;
      command_error <= 1'b0;
    end else begin
      command_done  <= 1'b0;
      command_error <= 1'b0;
      if (request) begin
        if (acknowledge_seen) begin
          request      <= 1'b0;
          command_done <= !resending;
        end else if (!ready_seen) begin
          request       <= 1'b0;
          command_done  <= !resending;
          command_error <= !resending;
        end
      end else if (start) begin
        request   <= 1'b1;
        resending <= start_config && !(command_valid && command_config);
        deferred  <= !start_config && !configured_seen;
      end else if (command_valid && !command_done && !ready_seen) begin
        command_done  <= 1'b1;
        command_error <= 1'b1;
      end
    end
  end

  // Held command, no reset so that a pclk reset cannot change it under a
  // request the destination may still take
  always_ff @(posedge source_clk) begin
    if (start) begin
      held_config     <= start_config;
      held_write      <= command_write;
      held_address    <= command_address;
      held_write_data <= command_write_data;
    end
    if (start && start_config) begin
      held_snapshot <= config_snapshot;
    end
    if (request && acknowledge_seen) begin
      command_read_data <= read_data;
    end
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================
  logic request_seen;
  logic source_running;
  logic take;
  logic taken;

  iqs_sync2 u_request_sync (
    .clk      (destination_clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request is taken only after it has been seen low since reset
  assign take = armed && request_seen && !acknowledge && !taken;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      armed          <= 1'b0;
      taken          <= 1'b0;
      register_write <= 1'b0;
      acknowledge    <= 1'b0;
      configured     <= 1'b0;
      status_held    <= '0;
    end else begin
      status_held    <= status;
      taken          <= take;
      register_write <= take && held_write && !held_config;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (take && held_config) begin
        configured <= 1'b1;
      end
      if (taken) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Configuration
  // A reset of the destination alone keeps the configuration, so the domain
  // runs on at once with the values it had, and the configuration sent after
  // the reset only confirms them. The reset values are loaded when the APB
  // side is in reset as well, as at power-up.
  iqs_sync2 u_source_reset_sync (
    .clk      (destination_clk),
    .async_in (source_rst_n),
    .sync_out (source_running)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n && !source_running) begin
      configuration <= CONFIG_RESET;
    end else if (take && held_config) begin
      configuration <= held_snapshot;
    end
  end

  // The enables stay low for the first cycle after a reset, so that every
  // unit applies the configured B as it does after a disable
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      domain_running <= 1'b0;
    end else begin
      domain_running <= 1'b1;
    end
  end

  // Command and read data
  always_ff @(posedge destination_clk) begin
    if (take) begin
      register_address    <= held_address;
      register_write_data <= held_write_data;
    end
    if (taken) begin
      read_data <= register_read_data;
    end
  end

endmodule
