# ----------------------------------------------------------------------------
# func_ls.sdc : release 3.0 low-gear functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Times in ps and loads in fF, as in the kit's Liberty
create_clock -name lclk_hs -period 833.3   [get_ports lclk_hs]
create_clock -name lclk_ls -period 1600.0  [get_ports lclk_ls]
create_clock -name dfe_clk -period 2034.5  [get_ports dfe_clk]
create_clock -name pclk    -period 10000.0 [get_ports pclk]

# Forwarded link clock
create_generated_clock -name lclk_ls_phy -source [get_ports lclk_ls] -divide_by 1 [get_ports phy_clk]

set_clock_uncertainty -setup 30.0  [get_clocks lclk_hs]
set_clock_uncertainty -setup 48.0  [get_clocks {lclk_ls lclk_ls_phy}]
set_clock_uncertainty -setup 61.1  [get_clocks dfe_clk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: the test muxes pass the functional clocks and every scan
# flop loads its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The high-gear gate stays shut in low gear, so lclk_hs times only the gear
# mux flops on its own side. The timer's model of the gate passes rising
# edges whatever ENA and SE hold, so its clock arc is disabled as well.
set_case_analysis 0 [get_pins u_clocks.u_gear.u_gate_hs.u_icg/ENA]
set_disable_timing -from CLK -to GCLK [get_cells u_clocks.u_gear.u_gate_hs.u_icg]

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

# PHY, counted from phy_clk at its pin, the clock that the PHY launches and
# captures with. phy_tx_ready reaches the hold enable of the output register
# unregistered.
set phy_inputs  [get_ports {phy_tx_ready phy_rx_*}]
set phy_outputs [get_ports {phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid}]
set_input_delay  -clock lclk_ls_phy -min 0.0   $phy_inputs
set_input_delay  -clock lclk_ls_phy -max 720.0 $phy_inputs
set_output_delay -clock lclk_ls_phy -min 0.0   $phy_outputs
set_output_delay -clock lclk_ls_phy -max 640.0 $phy_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb [at_mean_arrival pclk]
set_input_delay  {*}$apb -min 0.0    $apb_inputs
set_input_delay  {*}$apb -max 5000.0 $apb_inputs
set_output_delay {*}$apb -min 0.0    $apb_outputs
set_output_delay {*}$apb -max 5000.0 $apb_outputs

# Scan ports carry nothing in this mode. With scan_en low no flop loads its
# scan input, and scan_out follows a functional flop that the tester strobes
# only in shift. They keep the shift budget as a plain bound.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 5000.0 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================
# The reset pins are asynchronous and reach only the clear pins of the reset
# synchronizers, whose release is resynchronized. Each is bounded by the
# period of the domain it clears, so that assertion lands within one cycle.
set_max_delay 1600.0  -ignore_clock_latency -from [get_ports link_rst_n]
set_max_delay 2034.5  -ignore_clock_latency -from [get_ports dfe_rst_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {dfe_rst_n link_rst_n presetn}]

# ============================================================================
# Crossings
# ============================================================================
# The FIFO Gray counts (closed packets to the reader, word pointer to the
# writer) must arrive within 400 ps of themselves. Bounded at 300 ps from the
# launching clock pin, every bit lands between its clock-to-output time and
# 300 ps after the edge, which leaves 100 ps for clock skew at both ends.
set_max_delay 300.0 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_pins u_fifo*.u_write_count_sync.stage1*/D]
set_max_delay 300.0 -ignore_clock_latency -from [get_clocks lclk_ls] -to [get_pins u_fifo*.u_read_pointer_sync.stage1*/D]

# Every other crossing enters a two-flop synchronizer (bridge request and
# acknowledge, gear select, gate feedback, reset state, status) or is data
# held stable while a synchronized request or acknowledge is high (bridge
# command, snapshot and read data). A bound of one destination period keeps
# the held data well inside the two-cycle synchronizer latency. Hold has no
# meaning between these clocks and is cut.
set_max_delay 833.3   -ignore_clock_latency -from [get_clocks {lclk_ls dfe_clk pclk}] -to [get_clocks lclk_hs]
set_max_delay 1600.0  -ignore_clock_latency -from [get_clocks {lclk_hs dfe_clk pclk}] -to [get_clocks lclk_ls]
set_max_delay 2034.5  -ignore_clock_latency -from [get_clocks {lclk_hs lclk_ls pclk}] -to [get_clocks dfe_clk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks {lclk_hs lclk_ls dfe_clk}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {lclk_ls dfe_clk pclk}] -to [get_clocks lclk_hs]
set_false_path -hold -from [get_clocks {lclk_hs dfe_clk pclk}] -to [get_clocks lclk_ls]
set_false_path -hold -from [get_clocks {lclk_hs lclk_ls pclk}] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks {lclk_hs lclk_ls dfe_clk}] -to [get_clocks pclk]

# The FIFO memory's write port is on dfe_clk and its read port on the link
# clock. The macro has no arc between them, so the array crossing needs no
# constraint here.

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
