# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routes of the nets the patch touched
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

set ::clock_tree_built 1
open_eco_stage eco_1_place

# Sound wires are kept, so only the nets without wires are routed
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_pnr/drc_eco_route.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -or_seed $route_seed -verbose 1

save_eco_stage eco_2_route
