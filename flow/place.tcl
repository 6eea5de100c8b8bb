# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 6_scan_swap

# scan_en reaches every scan flop and is buffered by location after the
# chains are stitched, so it is kept out of the placer's repair here.
set_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Link clock root
# ----------------------------------------------------------------------------
# The gear mux, the link test mux and the link reset synchronizers are
# fenced beside the link clock pins on the east edge for the global
# placement. Left free, the placer drew them 130 um west towards the scan
# and configuration ports, so that the link clock crossed the die twice.
# The fence is removed again before the stage is saved.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set pin_ys {}
foreach name $link_clock_pins {
  set box [[$block findBTerm $name] getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set margin [ord::microns_to_dbu $link_root_margin]
set region [odb::dbRegion_create $block link_root]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - [ord::microns_to_dbu $link_root_width]}] \
  [expr {[tcl::mathfunc::min {*}$pin_ys] - $margin}] [$core xMax] [expr {[tcl::mathfunc::max {*}$pin_ys] + $margin}]
set group [odb::dbGroup_create $region link_root]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $link_root_cells [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "place: no cell matches $link_root_cells"
}
puts "place: $members link clock root cells fenced"

global_placement -timing_driven -density $place_density -random_seed $place_seed

odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

unset_dont_touch [get_nets scan_en]
save_stage 7_global_place
