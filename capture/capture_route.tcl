# ----------------------------------------------------------------------------
# capture_route.tcl : detailed routes of the nets the delay cells touched
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/capture_settings.tcl

set ::clock_tree_built 1
open_capture_stage $capture_pnr/capture_1_place.odb SS

# Sound wires are kept, so only the nets without wires are routed
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $capture_pnr/drc_capture_route.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -or_seed $route_seed -verbose 1

save_capture_stage capture_2_route
