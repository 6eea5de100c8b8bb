# ----------------------------------------------------------------------------
# bindweed_iqs.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = ["signoff/bindweed_iqs.limits.toml", "signoff/bindweed_iqs_modes.toml", "signoff/bindweed_iqs_block.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/bindweed_iqs.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"
