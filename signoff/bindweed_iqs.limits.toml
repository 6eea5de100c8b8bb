# Bindweed-IQS, flat block, the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 1.5

# Clocks: uncertainty is [hold, setup], setup at 3% of each period.
# The functional clocks may also run flops ahead of the test muxes in shift.
[[timing.clock]]
name = ["lclk_hs*"]
modes = ["func_hs", "func_ls", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lclk_ls*"]
modes = ["func_hs", "func_ls", "shift"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["dfe_clk*"]
modes = ["func_hs", "func_ls", "shift"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = ["pclk*"]
modes = ["func_hs", "func_ls", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Front-end bus
[[timing.port]]
name = ["fe_*"]
modes = ["func_hs", "func_ls"]
input_ns = [0.0, 0.900]

# PHY transmit, high gear and low gear
[[timing.port]]
name = ["phy_tx_ready"]
modes = ["func_hs"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["phy_tx_ready"]
modes = ["func_ls"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = ["phy_tx_*"]
modes = ["func_hs"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["phy_tx_*"]
modes = ["func_ls"]
output_ns = [0.0, 0.640]

# PHY receive
[[timing.port]]
name = ["phy_rx_*"]
modes = ["func_hs"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["phy_rx_*"]
modes = ["func_ls"]
input_ns = [0.0, 0.720]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func_hs", "func_ls"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Tester, half the shift period each way
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and replay latency, printed by the workload run
[[goal]]
figure = "bench_link_beats_per_kcycle"
min = 995

[[goal]]
figure = "bench_nak_replay_cycles"
max = 9

# Outline at RTL freeze: 54% starting utilization of the TAPS = 5 synthesis
# (7,177 um2 of cells and 2,247 um2 of register files in a 1.6:1 core of
# 167.184 x 104.49 um, 2.16 um margin), so a die of 171.504 x 108.81 um
[[goal]]
figure = "die_area_um2"
max = 18662
