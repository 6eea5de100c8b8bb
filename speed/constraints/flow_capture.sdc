# ----------------------------------------------------------------------------
# flow_capture.sdc : capture tester budgets beside the flow constraints
# ----------------------------------------------------------------------------
# Read after flow.sdc, whose scan_clk already reaches every domain through
# the test muxes. In capture the tester drives the functional and APB
# inputs and strobes every output against scan_clk, half the period each
# way, as in the capture mode.

set tester_inputs  [get_ports {fe_* phy_tx_ready phy_rx_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set tester_outputs [get_ports {phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid apb_prdata* apb_pready apb_pslverr}]
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -add_delay -min 0.0    $tester_inputs
set_input_delay  {*}$scan -add_delay -max 5000.0 $tester_inputs
set_output_delay {*}$scan -add_delay -min 0.0    $tester_outputs
set_output_delay {*}$scan -add_delay -max 5000.0 $tester_outputs
