# ----------------------------------------------------------------------------
# bindweed_iqs_capture.toml : sign-off of release 1.2 with scan capture
# ----------------------------------------------------------------------------
include  = ["signoff/bindweed_iqs.limits.toml", "signoff/bindweed_iqs_modes.toml", "signoff/bindweed_iqs_block.toml"]
name     = "bindweed_iqs_capture"
design   = "eco/design.json"
patience = 3

# The release 1.1 sources, bench and synthesis, and the release 1.2 layout
[files]
synth = "build/eco/synth/bindweed_iqs.v"
def   = "build/capture/pnr/final.def"
gds   = "build/capture/pnr/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The release 1.1 routed layout, rebuilt from its sources and ECO. Only
# delay cells at capture endpoints are added.
[frozen]
start  = "build/eco/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 fixes scan capture hold by an ECO on the routed layout of release 1.1"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Expected from the first capture timing (run r16): eleven endpoints below
# 5 ps of hold at FF, each a PHY receive register fed straight from its
# pin, so eleven delay cells and the 22 nets on either side of them.
[[goal]]
figure = "cells_added"
max    = 11

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 22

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
