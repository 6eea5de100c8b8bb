# ----------------------------------------------------------------------------
# bindweed_iqs_eco.toml : sign-off of the release 1.1 ECO layout
# ----------------------------------------------------------------------------
include  = ["signoff/bindweed_iqs.limits.toml", "signoff/bindweed_iqs_modes.toml", "signoff/bindweed_iqs_block.toml", "eco/frozen_except.toml"]
name     = "bindweed_iqs_eco"
design   = "eco/design.json"
patience = 3

# The patched sources and bench, their synthesis and the ECO layout, all
# built by make eco from the released layout
[files]
synth = "build/eco/synth/bindweed_iqs.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The released routed layout, rebuilt from the release 1.0 sources. Its
# logic and netlist change by design; the included list names the released
# gates that the change leaves without loads, the only cells removed.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0"

# The list of removed cells is the one that the ECO writes
[[rebuilt]]
committed = "eco/frozen_except.toml"
built     = "build/eco/diff/frozen_except.toml"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Expected from the RTL: 96 changed registers (six 16-bit counters), each
# counter's next-state cone copied anew (about 16 next-state gates, 15 carry
# gates and 10 for the all-ones term and enable, with copies of the event
# logic), so 360 to 450 cells added, and the released next-state and carry
# gates of each counter removed, 240 to 300 cells.
[[goal]]
figure = "cells_added"
max    = 480

[[goal]]
figure = "cells_removed"
max    = 320

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000
