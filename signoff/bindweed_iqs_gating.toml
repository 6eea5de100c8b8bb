# ----------------------------------------------------------------------------
# bindweed_iqs_gating.toml : sign-off of release 2.0 with gated register files
# ----------------------------------------------------------------------------
include  = ["signoff/bindweed_iqs.limits.toml", "signoff/bindweed_iqs_modes.toml", "signoff/bindweed_iqs_block.toml"]
name     = "bindweed_iqs_gating"
design   = "gating/design.json"
patience = 3

# The release 2.0 sources and synthesis, the release 1.2 bench, and the
# release 2.0 layout
[files]
synth = "build/gating/synth/bindweed_iqs.v"
def   = "build/gating/pnr/final.def"
gds   = "build/gating/pnr/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The gated register-file clocks are expected to take the block from 59.5
# to about 23.5 mW at the workload
[[goal]]
figure = "power_mw"
max    = 30

# ----------------------------------------------------------------------------
# Capture mode
# ----------------------------------------------------------------------------
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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
period_ns      = 1.0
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
