# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 6_scan_swap

# scan_en reaches every scan flop and is buffered by location after the
# chains are stitched, so it is kept out of the placer's repair here.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $place_density -random_seed $place_seed

unset_dont_touch [get_nets scan_en]
save_stage 7_global_place
