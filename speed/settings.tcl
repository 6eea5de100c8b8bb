# ----------------------------------------------------------------------------
# settings.tcl : release 3.0 layout settings over the block's
# ----------------------------------------------------------------------------
# Release 3.0 is the release 2.0 layout at a 833.3 ps high-gear period: the
# same outline, pins, floorplan, macro places, grid and register-file gate
# settings, with the release 3.0 constraints.
source gating/settings.tcl

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Capture is timed and repaired with the functional and shift paths
set flow_extra_sdcs      {speed/constraints/flow_capture.sdc}
