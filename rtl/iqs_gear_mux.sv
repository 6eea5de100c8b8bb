// ----------------------------------------------------------------------------
// iqs_gear_mux.sv : glitch-free link gear clock mux
// ----------------------------------------------------------------------------
module iqs_gear_mux (
  input  logic lclk_hs,
  input  logic lclk_ls,
  input  logic rst_n,
  input  logic test_enable,
  input  logic low_gear,
  output logic gear_clk,
  output logic low_gear_active
);

  logic low_selected;
  logic hs_enable;
  logic handover;
  logic hs_sees_ls_enable;
  logic ls_sees_handover;
  logic ls_enable;
  logic hs_gated_clk;
  logic ls_gated_clk;

  // ==========================================================================
  // High gear side
  // ==========================================================================
  // The select is sampled in the high gear clock only, and the low gate opens
  // on a handover flag from this side. The handover falls only after the low
  // gate is seen open, and the high gate opens only after the low gate is seen
  // shut again. A select that changes back within a switch then costs one
  // extra switch instead of a moment with both gates open.
  //
  // Only the handover flag is reset, by the APB reset synchronized in the
  // high gear clock. A reset handover can only close the low gate, never
  // open a gate, so it keeps the interlock and defines every other flop
  // within a few gear cycles. No flop here is scanned.
  iqs_sync2 u_hs_select (
    .clk      (lclk_hs),
    .async_in (low_gear),
    .sync_out (low_selected)
  );

  iqs_sync2 u_hs_feedback (
    .clk      (lclk_hs),
    .async_in (ls_enable),
    .sync_out (hs_sees_ls_enable)
  );

  always_ff @(posedge lclk_hs) begin
    hs_enable <= !low_selected && !handover && !hs_sees_ls_enable;
  end

  always_ff @(posedge lclk_hs) begin
    if (!rst_n) begin
      handover <= 1'b0;
    end else if (handover) begin
      handover <= !(hs_sees_ls_enable && !low_selected);
    end else begin
      handover <= low_selected && !hs_enable && !hs_sees_ls_enable;
    end
  end

  iqs_clock_gate u_gate_hs (
    .clk         (lclk_hs),
    .enable      (hs_enable),
    .test_enable (test_enable),
    .gated_clk   (hs_gated_clk)
  );

  // ==========================================================================
  // Low gear side
  // ==========================================================================
  iqs_sync2 u_ls_feedback (
    .clk      (lclk_ls),
    .async_in (handover),
    .sync_out (ls_sees_handover)
  );

  always_ff @(posedge lclk_ls) begin
    ls_enable <= ls_sees_handover;
  end

  iqs_clock_gate u_gate_ls (
    .clk         (lclk_ls),
    .enable      (ls_enable),
    .test_enable (test_enable),
    .gated_clk   (ls_gated_clk)
  );

  // ==========================================================================
  // Output
  // ==========================================================================
  iqs_clock_or u_or (
    .clk_a   (hs_gated_clk),
    .clk_b   (ls_gated_clk),
    .clk_out (gear_clk)
  );

  assign low_gear_active = ls_enable;

endmodule
