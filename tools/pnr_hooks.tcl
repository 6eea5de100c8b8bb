# ----------------------------------------------------------------------------
# pnr_hooks.tcl : layout tool's own commands at the flow's hooks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder takes slew and skew aims of its own. The PHY clock buffer
# is marked as a leaf gate, so that the link tree drives it like a register
# and its input edge stays sharp.
proc pnr_hook_pre_cts {} {
  global clock_max_slew clock_max_skew phy_clock_buffer
  set_cts_config -leaf_gates [list $phy_clock_buffer]
  return [list -max_slew $clock_max_slew -max_skew $clock_max_skew]
}

# Evens out the tree once the register files hang on it
proc pnr_hook_post_cts {} {
  global clock_max_slew clock_max_skew
  repair_clock_tree -max_slew $clock_max_slew -max_skew $clock_max_skew
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Hold at the register-file and scan inputs loses up to 20 ps from the
# global-route estimate once the wires are extracted, so the routed design
# is repaired on extracted parasitics, rerouted and extracted again.
proc pnr_hook_post_detail_route {} {
  global setup_margin hold_margin platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
