# ----------------------------------------------------------------------------
# shift.sdc : release 3.0 scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Times in ps and loads in fF, as in the kit's Liberty
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
create_clock -name lclk_hs  -period 833.3   [get_ports lclk_hs]
create_clock -name lclk_ls  -period 1600.0  [get_ports lclk_ls]

# phy_clk forwards scan_clk through the link test mux
create_generated_clock -name scan_clk_phy -source [get_ports scan_clk] -divide_by 1 [get_ports phy_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_clk_phy}]
set_clock_uncertainty -setup 30.0  [get_clocks lclk_hs]
set_clock_uncertainty -setup 48.0  [get_clocks lclk_ls]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Shift: the test muxes pass scan_clk to every scanned flop, which loads its
# scan input. The gear mux flops are not scanned and stay on lclk_hs and
# lclk_ls.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The link test mux's functional leg is disabled as well. The timer's clock
# network ignores case analysis and would otherwise carry the gear clocks
# onto every link flop.
set_disable_timing -from A1 -to Y [get_cells u_clocks.u_link_test_mux.u_mux]

# ============================================================================
# Ports
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester, half the shift period each way
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -min 0.0    $scan_inputs
set_input_delay  {*}$scan -max 5000.0 $scan_inputs
set_output_delay {*}$scan -min 0.0    [get_ports scan_out*]
set_output_delay {*}$scan -max 5000.0 [get_ports scan_out*]

# Functional ports carry nothing in shift. Every scanned flop loads its scan
# input, and the tester strobes only scan_out. They keep a plain bound of
# half the shift period.
set functional_inputs  [get_ports {fe_* phy_tx_ready phy_rx_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid apb_prdata* apb_pready apb_pslverr}]
set_max_delay 5000.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 5000.0 -ignore_clock_latency -to   $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs

# ============================================================================
# Resets
# ============================================================================
# The reset pins are asynchronous and reach only the clear pins of the reset
# synchronizers, whose release is resynchronized. In shift every one of them
# runs on scan_clk, and each pin is bounded by its period.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {dfe_rst_n link_rst_n presetn}]
set_false_path -hold -from [get_ports {dfe_rst_n link_rst_n presetn}]

# ============================================================================
# Crossings
# ============================================================================
# The gear mux flops stay on their own clocks: the gear select from CTRL
# (now on scan_clk) and the gate feedback enter two-flop synchronizers, and
# the gear in use returns to a synchronizer on scan_clk. Each is bounded by
# one destination period, as in the functional modes, and hold is cut.
set_max_delay 833.3   -ignore_clock_latency -from [get_clocks {lclk_ls scan_clk}] -to [get_clocks lclk_hs]
set_max_delay 1600.0  -ignore_clock_latency -from [get_clocks {lclk_hs scan_clk}] -to [get_clocks lclk_ls]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks {lclk_hs lclk_ls}]  -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {lclk_ls scan_clk}] -to [get_clocks lclk_hs]
set_false_path -hold -from [get_clocks {lclk_hs scan_clk}] -to [get_clocks lclk_ls]
set_false_path -hold -from [get_clocks {lclk_hs lclk_ls}]  -to [get_clocks scan_clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
