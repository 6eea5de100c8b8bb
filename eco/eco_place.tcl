# ----------------------------------------------------------------------------
# eco_place.tcl : patch cells into the released routed database
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

set ::clock_tree_built 1
open_corner_stage final
source $eco_patch

set block [ord::get_db_block]
set db    [ord::get_db]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Released state
# ----------------------------------------------------------------------------
set released_names [dict create]
foreach inst [$block getInsts] {
  dict set released_names [$inst getName] 1
}
set released_count [dict size $released_names]
puts "eco: released database holds $released_count instances"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells and their nets
# ----------------------------------------------------------------------------
set new_insts {}
set touched_nets [dict create]
foreach entry $eco_cells {
  lassign $entry name master connections
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    [$inst findITerm $pin] connect $net
    dict set touched_nets $net_name 1
  }
}

# ----------------------------------------------------------------------------
# Changed registers take the new next state
# ----------------------------------------------------------------------------
foreach entry $eco_reconnect {
  lassign $entry register pin net_name
  set iterm [[find_inst $register] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_nets [$old_net getName] 1
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  dict set touched_nets $net_name 1
}

# ----------------------------------------------------------------------------
# Gates left without loads
# ----------------------------------------------------------------------------
set removed {}
foreach name $eco_dead {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
foreach name $eco_dead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
global_connect

# ----------------------------------------------------------------------------
# Placement next to the loads
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to. Cells tied
# only to other new cells take the mean of those once they have a place.
set placed [dict create]
set pending $new_insts
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $owner] >= 0 && ![dict exists $placed [$owner getName]]} {
          continue
        }
        lassign [$owner getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco: [llength $waiting] new cells connect to nothing placed"
  }
  set pending $waiting
}

# Fillers give way around each new cell; every released cell is locked, so
# that the legalizer moves only the new ones.
set window_x [ord::microns_to_dbu $eco_window_x]
set window_y [ord::microns_to_dbu $eco_window_y]
set new_names [dict create]
set buckets [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
  lassign [$inst getLocation] x y
  dict lappend buckets "[expr {$x / $window_x}],[expr {$y / $window_y}]" [list $x $y]
}
set cleared {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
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
  set column [expr {$x / $window_x}]
  set row [expr {$y / $window_y}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach point [dict get $buckets $key] {
        lassign $point new_x new_y
        if {abs($x - $new_x) <= $window_x && abs($y - $new_y) <= $window_y} {
          set near 1
        }
      }
    }
  }
  if {$near} {
    lappend cleared [list [$inst getName] $master $x $y]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $cleared] fillers cleared for [llength $new_insts] new cells"

detailed_placement

# ----------------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------------
# Released cells are held, so that the repair sizes, buffers and rebuilds
# only the copied logic, and its new cells fill the cleared sites. Of the
# released nets only those that feed new cells may take a buffer, since the
# new loads slow them.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_cell_*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells eco_cell_*]]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement

# Cells that the patch or the repair added
set added_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} {
    lappend added_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routes of the nets whose pins changed
# ----------------------------------------------------------------------------
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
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
set record [open $eco_pnr/eco_place.rpt w]
puts $record "# Generated by eco/eco_place.tcl"
puts $record "released_instances $released_count"
foreach inst $added_insts {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach item $removed {
  puts $record "removed [join $item { }]"
}
foreach item $cleared {
  lassign $item name master x y
  puts $record [format "cleared %s %s %.3f %.3f" $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name $rerouted {
  puts $record "rerouted $name"
}
close $record

save_eco_stage eco_1_place
