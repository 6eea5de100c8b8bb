# ----------------------------------------------------------------------------
# tools.mk : tool commands of the synthesis and layout flow
# ----------------------------------------------------------------------------

# Synthesis: script, RTL folder, SDC, output folder
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH          = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: one Tcl stage a call, OpenROAD commands
PNR_TOOL      := laypnr
PNR            = $(PNR_TOOL) -exit

# The layout tool's own steps at the flow's hooks
PNR_HOOKS     := tools/pnr_hooks.tcl
export PNR_HOOKS

# Pictures need the OpenROAD GUI library on an offscreen display
PICTURE        = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# GDS merge and routed picture, by KLayout's Python module
GDS_PYTHON    ?= $(PYTHON_EXE)

TOOL_FILES    := tools/tools.mk $(SYNTH_SCRIPT)

# Layout tool messages for a constraint that names no object
PNR_UNMATCHED := \[WARNING STA-036[0-9]\]|STA-0471
