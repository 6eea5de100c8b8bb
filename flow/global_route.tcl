# ----------------------------------------------------------------------------
# global_route.tcl : global routes, repair on routed estimates
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
open_corner_stage 10_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Register-file pin access
# ----------------------------------------------------------------------------
# Where an M5 track runs through the register-file pins, the router drops
# vias right on them, and their M4 landing then touches the macro's own
# supply bars. M5 is kept clear over the pin column and the macro edge
# behind it, over the macro's full height, until the routes are drawn. The
# first M5 track in the channel stays free, so every pin is reached from
# the channel side. Below M4 a narrow band outside the pin edge keeps the
# channel's wires off the macro's obstruction.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_keepout [ord::microns_to_dbu $macro_pin_keepout]
set edge_keepout [ord::microns_to_dbu $macro_edge_keepout]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      set x0 [$box xMin]
      set x1 [$box xMax]
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  set macro_box [$inst getBBox]
  set y0 [$macro_box yMin]
  set y1 [$macro_box yMax]
  if {$x0 == [$macro_box xMin]} {
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 [expr {$x1 + $pin_keepout}] $y1
    set band [list [expr {$x0 - $edge_keepout}] $x0]
  } else {
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {$x0 - $pin_keepout}] $y0 $x1 $y1
    set band [list $x1 [expr {$x1 + $edge_keepout}]]
  }
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $band 0] $y0 [lindex $band 1] $y1
  }
}

global_route -congestion_report_file $pnr_dir/congestion_route.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set timing_report $pnr_dir/timing_route_unrepaired.rpt
source [file dirname [info script]]/timing.tcl

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_route.rpt

save_stage 11_global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner > $pnr_dir/clock_skew_route_$corner.rpt
  report_clock_latency -corner $corner > $pnr_dir/clock_latency_route_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/limits_route.rpt
report_worst_slack -min
report_tns -min
set timing_report $pnr_dir/timing_route.rpt
source [file dirname [info script]]/timing.tcl
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_hold_route.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_route.rpt
