# ----------------------------------------------------------------------------
# settings.tcl : release 4.1 layout settings
# ----------------------------------------------------------------------------
# The release 4.0 outline, grid, spare cells and stage settings
source compact/settings.tcl
