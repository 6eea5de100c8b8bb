# ----------------------------------------------------------------------------
# capture_place.tcl : hold delay cells at the capture endpoints
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/capture_settings.tcl

set ::clock_tree_built 1
open_capture_stage $released_pnr/final.odb FF
read_spef $released_pnr/final.spef
read_sdc $capture_sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set released_names [dict create]
foreach inst [$block getInsts] {
  dict set released_names [$inst getName] 1
}
puts "capture: released database holds [dict size $released_names] instances"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# Every capture endpoint below the target at FF, with its worst path
proc short_endpoints {target} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path endpoint]] \
                        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  return $found
}

set endpoints [short_endpoints $capture_hold_target]
puts "capture: [llength $endpoints] endpoints below $capture_hold_target ps of hold at FF"
foreach entry $endpoints {
  lassign $entry endpoint startpoint slack
  if {[get_property [get_pins $endpoint] is_port] || [llength [get_pins $endpoint]] != 1} {
    error "capture: endpoint $endpoint is not a cell pin"
  }
  puts [format "capture: %-48s from %-24s %7.2f ps" $endpoint $startpoint $slack]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Each endpoint pin gets a delay cell of its own between it and its net,
# beside the register, and another while it stays short. Released nets keep
# their extracted parasitics; the new short nets are timed without wire.
set new_names {}
set touched_nets [dict create]
set before [dict create]
foreach entry $endpoints {
  lassign $entry endpoint startpoint slack
  dict set before $endpoint $slack
}
for {set round 1} {$round <= $capture_max_chain} {incr round} {
  if {$round == 1} {
    set short [dict keys $before]
  } else {
    set short {}
    foreach entry [short_endpoints $capture_hold_target] {
      set endpoint [lindex $entry 0]
      if {[dict exists $before $endpoint]} {
        lappend short $endpoint
      }
    }
  }
  if {![llength $short]} {
    break
  }
  foreach endpoint $short {
    set pin [get_pins $endpoint]
    set net [get_nets -of_objects $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set index [llength $new_names]
    set name capture_hold_${index}_
    dict set touched_nets [get_full_name $net] 1
    insert_buffer -buffer_cell $capture_delay_cell -net $net -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name capture_hold_net_${index}_
    lappend new_names $name
  }
  puts "capture: round $round, [llength $short] delay cells"
}
if {$round > $capture_max_chain} {
  foreach entry [short_endpoints $capture_hold_target] {
    if {[dict exists $before [lindex $entry 0]]} {
      error "capture: [lindex $entry 0] is still short after $capture_max_chain delay cells"
    }
  }
}
# The inserted cells by their difference from the released database
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} {
    lappend new_insts $inst
  }
}
if {[llength $new_insts] != [llength $new_names]} {
  error "capture: [llength $new_insts] new instances for [llength $new_names] delay cells"
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Placement beside the loads
# ----------------------------------------------------------------------------
# Fillers give way around each new cell; every released cell is locked, so
# that the legalizer moves only the new ones.
set window_x [ord::microns_to_dbu $capture_window_x]
set window_y [ord::microns_to_dbu $capture_window_y]
set new_points {}
foreach inst $new_insts {
  lappend new_points [$inst getLocation]
}
set cleared {}
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach point $new_points {
    lassign $point new_x new_y
    if {abs($x - $new_x) <= $window_x && abs($y - $new_y) <= $window_y} {
      lappend cleared [list [$inst getName] $master $x $y]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "capture: [llength $cleared] fillers cleared for [llength $new_insts] new cells"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement -prefix CAPTURE_FILLER_ $filler_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routes of the nets whose pins changed
# ----------------------------------------------------------------------------
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "capture: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set record [open $capture_pnr/capture_place.rpt w]
puts $record "# Generated by capture/capture_place.tcl"
puts $record "released_instances [dict size $released_names]"
puts $record "hold_target_ps $capture_hold_target"
foreach entry $endpoints {
  lassign $entry endpoint startpoint slack
  puts $record [format "endpoint %s %s %.2f" $endpoint $startpoint $slack]
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  puts $record [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_full_name $loads]]
}
foreach item $cleared {
  lassign $item name master x y
  puts $record [format "cleared %s %s %.3f %.3f" $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name $rerouted {
  puts $record "rerouted $name"
}
close $record

save_capture_stage capture_1_place
