# ----------------------------------------------------------------------------
# settings.tcl : release 3.0 layout settings over the block's
# ----------------------------------------------------------------------------
# Release 3.0 is the release 2.0 layout at a 833.3 ps high-gear period: the
# same outline, pins, floorplan, macro places, grid and register-file gate
# settings, with the release 3.0 constraints.
source gating/settings.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The PHY transmit registers sit under their pins, so that phy_tx_ready
# reaches the output register's hold enable and the skid buffer's copy
# over a short wire within its 353.3 ps budget.
set port_register_ports  {phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid phy_tx_ready}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The tree and the wires took 40 to 60 ps of the placement margin at
# 833.3 ps, and a repair that stops 10 ps above zero left about +20 ps
# routed, so the repairs after the tree and after global routing aim for
# 40 ps. SLVT is below 2% of the cells and has room.
set setup_margin         40

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Capture is timed and repaired with the functional and shift paths
set flow_extra_sdcs      {speed/constraints/flow_capture.sdc}
