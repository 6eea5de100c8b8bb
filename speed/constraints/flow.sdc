# ----------------------------------------------------------------------------
# flow.sdc : merged constraints for synthesis, placement and repair
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Times in ps and loads in fF, as in the kit's Liberty
create_clock -name lclk_hs  -period 833.3   [get_ports lclk_hs]
create_clock -name lclk_ls  -period 1600.0  [get_ports lclk_ls]
create_clock -name dfe_clk  -period 2034.5  [get_ports dfe_clk]
create_clock -name pclk     -period 10000.0 [get_ports pclk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# Each gear leaves its gate as a clock of its own, so that the two can be
# declared exclusive where they share the link tree. lclk_hs and lclk_ls
# then time only the gear mux flops, where both gears run at once and the
# crossings between them are bounded below.
create_generated_clock -name lclk_hs_gated -combinational -source [get_ports lclk_hs] [get_pins u_clocks.u_gear.u_gate_hs.u_icg/GCLK]
create_generated_clock -name lclk_ls_gated -combinational -source [get_ports lclk_ls] [get_pins u_clocks.u_gear.u_gate_ls.u_icg/GCLK]

# phy_clk forwards the link clock to the PHY. Only the high gear is named
# here, because two generated clocks on one pin stop the tree builder, and
# the sign-off modes define each gear's own.
create_generated_clock -name lclk_hs_phy -combinational -master_clock lclk_hs_gated -source [get_pins u_clocks.u_gear.u_gate_hs.u_icg/GCLK] [get_ports phy_clk]

# The gear mux's interlock never lets both gates open at once, and phy_clk
# carries the high gear only when its gate is open
set_clock_groups -physically_exclusive -group {lclk_hs_gated lclk_hs_phy} -group lclk_ls_gated

# test_mode is static, so a test mux never passes scan_clk and a functional
# clock at the same time
set_clock_groups -logically_exclusive -group scan_clk -group {lclk_hs_gated lclk_hs_phy lclk_ls_gated dfe_clk pclk}

set_clock_uncertainty -setup 30.0  [get_clocks {lclk_hs lclk_hs_gated lclk_hs_phy}]
set_clock_uncertainty -setup 48.0  [get_clocks {lclk_ls lclk_ls_gated}]
set_clock_uncertainty -setup 61.1  [get_clocks dfe_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Ports
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Front end
set dfe [at_mean_arrival dfe_clk]
set_input_delay {*}$dfe -min 0.0   [get_ports fe_*]
set_input_delay {*}$dfe -max 900.0 [get_ports fe_*]

# PHY, high-gear budgets from phy_clk at its pin, which are tighter than the
# low gear's on every path
set phy_inputs  [get_ports {phy_tx_ready phy_rx_*}]
set phy_outputs [get_ports {phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid}]
set_input_delay  -clock lclk_hs_phy -min 0.0   $phy_inputs
set_input_delay  -clock lclk_hs_phy -max 450.0 $phy_inputs
set_output_delay -clock lclk_hs_phy -min 0.0   $phy_outputs
set_output_delay -clock lclk_hs_phy -max 400.0 $phy_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb [at_mean_arrival pclk]
set_input_delay  {*}$apb -min 0.0    $apb_inputs
set_input_delay  {*}$apb -max 5000.0 $apb_inputs
set_output_delay {*}$apb -min 0.0    $apb_outputs
set_output_delay {*}$apb -max 5000.0 $apb_outputs

# Tester. scan_en and test_mode stay free here, so that shift paths and the
# scan enable tree are repaired too. Both gate or select clocks ahead of any
# reference pin, so they count from the clock edge itself.
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -min 0.0    [get_ports scan_in*]
set_input_delay  {*}$scan -max 5000.0 [get_ports scan_in*]
set_output_delay {*}$scan -min 0.0    [get_ports scan_out*]
set_output_delay {*}$scan -max 5000.0 [get_ports scan_out*]
set_input_delay -clock scan_clk -min 0.0    [get_ports {scan_en test_mode}]
set_input_delay -clock scan_clk -max 5000.0 [get_ports {scan_en test_mode}]

# scan_en and test_mode also reach the gear mux, whose gates and flops run on
# the gear clocks in every mode. Both are constant in each sign-off mode, and
# in test the link test mux shuts the gear output off, so these paths carry
# no timing.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {lclk_hs lclk_ls}]

# Both are constant in each sign-off mode, where the mode files time them,
# so their hold checks here carry no timing. Left in, the gating checks that
# the timer infers at the test muxes take thousands of hold buffers.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# ============================================================================
# Resets
# ============================================================================
# The reset pins are asynchronous and reach only the clear pins of the reset
# synchronizers, whose release is resynchronized. Each is bounded by the
# period of the domain it clears, the high gear for the link.
set_max_delay 833.3   -ignore_clock_latency -from [get_ports link_rst_n]
set_max_delay 2034.5  -ignore_clock_latency -from [get_ports dfe_rst_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {dfe_rst_n link_rst_n presetn}]

# ============================================================================
# Crossings
# ============================================================================
# FIFO Gray counts: 300 ps from the launching clock pin keeps each bus within
# 400 ps of itself, with 100 ps left for clock skew.
set_max_delay 300.0 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_pins u_fifo*.u_write_count_sync.stage1*/D]
set_max_delay 300.0 -ignore_clock_latency -from [get_clocks {lclk_hs_gated lclk_ls_gated}] -to [get_pins u_fifo*.u_read_pointer_sync.stage1*/D]

# Synchronizer inputs and held data, bounded by one destination period as in
# the sign-off modes. scan_clk reaches the gear mux flops from CTRL and
# takes the gear in use back.
set_max_delay 833.3   -ignore_clock_latency -from [get_clocks {lclk_ls pclk scan_clk}] -to [get_clocks lclk_hs]
set_max_delay 1600.0  -ignore_clock_latency -from [get_clocks {lclk_hs pclk scan_clk}] -to [get_clocks lclk_ls]
set_max_delay 833.3   -ignore_clock_latency -from [get_clocks {dfe_clk pclk}] -to [get_clocks lclk_hs_gated]
set_max_delay 1600.0  -ignore_clock_latency -from [get_clocks {dfe_clk pclk}] -to [get_clocks lclk_ls_gated]
set_max_delay 2034.5  -ignore_clock_latency -from [get_clocks {lclk_hs_gated lclk_ls_gated pclk}] -to [get_clocks dfe_clk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks {lclk_hs lclk_ls lclk_hs_gated lclk_ls_gated dfe_clk}] -to [get_clocks pclk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks {lclk_hs lclk_ls}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {lclk_ls pclk scan_clk}] -to [get_clocks lclk_hs]
set_false_path -hold -from [get_clocks {lclk_hs pclk scan_clk}] -to [get_clocks lclk_ls]
set_false_path -hold -from [get_clocks {dfe_clk pclk}] -to [get_clocks {lclk_hs_gated lclk_ls_gated}]
set_false_path -hold -from [get_clocks {lclk_hs_gated lclk_ls_gated pclk}] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks {lclk_hs lclk_ls lclk_hs_gated lclk_ls_gated dfe_clk}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {lclk_hs lclk_ls}] -to [get_clocks scan_clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
