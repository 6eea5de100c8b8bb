# ----------------------------------------------------------------------------
# settings.tcl : release 4.1 layout settings
# ----------------------------------------------------------------------------
# The release 4.0 outline, grid, spare cells and stage settings
source compact/settings.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree of the first layout hung one dfe leaf on the root net, and the
# FIFO 1 write gate fed beside it arrived 170 ps ahead of the registers
set macro_clock_deepest  1
