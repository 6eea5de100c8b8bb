# ----------------------------------------------------------------------------
# bindweed_iqs_modes.toml : modes of the 1.0 GHz releases
# ----------------------------------------------------------------------------
# Releases 1.0 to 2.0.1 time these modes with the constraints in
# constraints/; release 3.0 names its own, at 833.3 ps.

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
