# ----------------------------------------------------------------------------
# settings.tcl : release 2.0 layout settings over the block's
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each register-file port has its own gate. A gate of the wrapper's master
# takes about 97 ps at SS into a macro clock pin with 150 ps of slew, against
# 40 ps for a leaf buffer, so the gates are swapped for a master of about
# 30 ps and 40 ps of slew, which then stands in for the leaf buffer.
set macro_clock_gate     ICGx8DC_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Capture is timed and repaired with the functional and shift paths
set flow_extra_sdcs      {constraints/flow_capture.sdc}
