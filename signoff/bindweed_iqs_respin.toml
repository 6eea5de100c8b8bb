# ----------------------------------------------------------------------------
# bindweed_iqs_respin.toml : sign-off of release 4.1, the mended design
# ----------------------------------------------------------------------------
include  = ["signoff/bindweed_iqs.limits.toml", "signoff/bindweed_iqs_block.toml"]
name     = "bindweed_iqs_respin"
design   = "respin/design.json"
patience = 3

# The release 4.1 sources, bench, synthesis and layout
[files]
synth = "build/respin/synth/bindweed_iqs.v"
def   = "build/respin/pnr/final.def"
gds   = "build/respin/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The four modes of release 3.0, with its constraints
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

# The chip's floorplan gives the block 16,000 um2
[[goal]]
figure = "die_area_um2"
max    = 16000

# The block's share of the chip's static drop limit, each rail
[[goal]]
figure = "ir_drop_pct"
max    = 0.9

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

# ----------------------------------------------------------------------------
# Crossings of release 4.1
# ----------------------------------------------------------------------------
# The framer frames each packet with the B that its packer applied
[[crossing]]
scheme = "synchroniser"
from   = ["u_packer*.blocks_applied"]
reason = "packer's applied B into the link clock; it changes only with the carrier's FIFO empty, at least eight dfe_clk cycles before the count of the first packet that uses it"
