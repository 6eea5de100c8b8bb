# ----------------------------------------------------------------------------
# measure.tcl : release 3.0 settings in the release 4.0 outline
# ----------------------------------------------------------------------------
source speed/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 16,000 um2 of die at 1.6:1 on the core, on the site grid (2,856 sites of
# 0.054 um, 357 rows of 0.27 um), with the 2.16 um margin of every release
set core_width           154.224
set core_height          96.39

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The release 3.0 cells need about 0.74 of the free area here
set place_density        0.78
