# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, tracks and routing layers
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $netlist
link_design $top
read_sdc $flow_sdc

# Kit cells written in the RTL (clock gates, clock OR, test muxes) stay as
# they are through every repair
set kept [open $build_dir/synth/dont_touch.txt]
foreach name [split [string trim [read $kept]] \n] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: kept cell $name is not in the netlist"
  }
  $inst setDoNotTouch 1
}
close $kept

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {$core_width <= 0 || $core_height <= 0} {
  error "floorplan: core_width and core_height are not set in settings.tcl"
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set slvt_cells 0
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set unit top
  regexp {^([^.]+)\.} [$inst getName] -> unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $unit_cells]]
puts [format "floorplan: %d cells, %d SLVT (%.1f %%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
foreach unit [lsort [dict keys $unit_cells]] {
  puts [format "floorplan: unit %-16s %7d cells %9.1f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 1_floorplan
