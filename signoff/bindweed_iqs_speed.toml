# ----------------------------------------------------------------------------
# bindweed_iqs_speed.toml : sign-off of release 3.0, the 1.2 GHz speed grade
# ----------------------------------------------------------------------------
include  = ["signoff/bindweed_iqs.limits.toml", "signoff/bindweed_iqs_block.toml"]
name     = "bindweed_iqs_speed"
design   = "speed/design.json"
patience = 3

# The release 3.0 sources and synthesis, the release 2.0.1 bench, and the
# release 3.0 layout
[files]
synth = "build/speed/synth/bindweed_iqs.v"
def   = "build/speed/pnr/final.def"
gds   = "build/speed/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The four modes of release 2.0 with lclk_hs at 833.3 ps
[[mode]]
name = "func_hs"
sdc  = ["speed/constraints/func_hs.sdc"]

[[mode]]
name = "func_ls"
sdc  = ["speed/constraints/func_ls.sdc"]

[[mode]]
name = "shift"
sdc  = ["speed/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["speed/constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The high-gear link clock runs at 1.2 GHz
[[goal]]
figure = "period_lclk_hs_ns"
max    = 0.8334

# The workload power of release 2.0 stays the goal
[[goal]]
figure = "power_mw"
max    = 30

# ----------------------------------------------------------------------------
# Capture mode
# ----------------------------------------------------------------------------
# Every domain runs on scan_clk, as in shift; the gear mux flops stay on
# the gear clocks
[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["lclk_hs*"]
modes          = ["capture"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["lclk_ls*"]
modes          = ["capture"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.048]

# The tester drives every input and strobes every output, half the period
# each way
[[timing.port]]
name       = ["fe_*", "phy_*", "apb_*", "scan_*", "test_mode"]
modes      = ["capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Test mode holds every reset synchronizer output released
[[crossing]]
scheme = "other"
from   = ["link_rst_n", "dfe_rst_n", "presetn"]
modes  = ["capture"]
reason = "test mode holds every reset synchronizer output released, so the pins reach no register in capture"
