# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed or routed layout
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../../flow/settings.tcl

read_libraries
read_def $::env(CHECK_LAYOUT_DEF)

# Taps, fill and decoupling cells carry no logic and have no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST_OUT)
