# ----------------------------------------------------------------------------
# bindweed_iqs.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/bindweed_iqs.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/bindweed_iqs.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func_hs"
sdc  = ["constraints/func_hs.sdc"]

[[mode]]
name = "func_ls"
sdc  = ["constraints/func_ls.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
