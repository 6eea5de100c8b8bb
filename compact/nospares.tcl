# ----------------------------------------------------------------------------
# nospares.tcl : release 4.0 settings without the spare cells
# ----------------------------------------------------------------------------
# A comparison layout only (run r32): the release 4.0 grid and placement
# settings with no spare cluster, so that the static drop of the channel
# straps can be told from that of the spare cells' placement.
source compact/settings.tcl

set spare_areas {}
