# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 6_scan_swap

set block [ord::get_db_block]

# scan_en reaches every scan flop and is buffered by location after the
# chains are stitched, so it is kept out of the placer's repair here.
set_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Carrier bands
# ----------------------------------------------------------------------------
# Each carrier's capture registers, resampler, compressor and packer, with
# the logic that drives only them, are fenced into a band under the
# carrier's pins for the global placement. The fences exclude every other
# cell, and the clock and repair buffers of later stages join no group, so
# the fences are removed again before the stage is saved.

# Carrier of a cell, by its name or else by the cells it drives
proc carrier_of {inst} {
  global carrier
  set name [$inst getName]
  if {[info exists carrier($name)]} {
    return $carrier($name)
  }
  set carrier($name) -
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set found -
      break
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [carrier_of [$load getInst]]
      if {$found eq ""} {
        set found $other
      } elseif {$other ne $found} {
        set found -
      }
      if {$found eq "-"} {
        break
      }
    }
    if {$found eq "-"} {
      break
    }
  }
  if {$found eq ""} {
    set found -
  }
  set carrier($name) $found
  return $found
}

# Row area in um2 between two x positions
proc row_area {x0 x1} {
  global row_spans
  set area 0.0
  foreach span $row_spans {
    lassign $span row_x0 row_x1 height
    set overlap [expr {min($x1, $row_x1) - max($x0, $row_x0)}]
    if {$overlap > 0} {
      set area [expr {$area + $overlap * $height}]
    }
  }
  return $area
}

# East edge of a band from x0 that holds the given area, on the site grid
proc band_end {x0 area} {
  global site_width core_ux free_share
  set low 0
  set high [expr {int(($core_ux - $x0) / $site_width)}]
  if {[row_area $x0 [expr {$x0 + $high * $site_width}]] * $free_share < $area} {
    error "place: no band from x = $x0 um holds $area um2"
  }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[row_area $x0 [expr {$x0 + $middle * $site_width}]] * $free_share < $area} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return [expr {$x0 + $low * $site_width}]
}

if {$place_bands} {
  set core [$block getCoreArea]
  set core_lx [ord::dbu_to_microns [$core xMin]]
  set core_ux [ord::dbu_to_microns [$core xMax]]
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

  # Group members
  # The coefficient registers stay free, so that their row multiplexers sit
  # by the shared table and only one row of 60 bits crosses to each band.
  # The FIFO logic stays free as well, beside its macro and synchronizers.
  array unset carrier
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_resampler[0-3]\.coef[^a-z_]} $name]} {
      set carrier($name) -
    } elseif {[regexp {^u_(resampler|compressor|packer)([0-3])\.} $name -> unit index]} {
      set carrier($name) $index
    } elseif {[regexp {^u_input\.sample([0-3])_} $name -> index]} {
      set carrier($name) $index
    } elseif {![regexp {^_[0-9]+_$} $name] || [$inst isFixed]} {
      set carrier($name) -
    }
  }
  set members {}
  set member_area {}
  foreach inst [$block getInsts] {
    set index [carrier_of $inst]
    if {$index eq "-"} {
      continue
    }
    set master [$inst getMaster]
    if {![dict exists $members $index]} {
      dict set member_area $index 0.0
    }
    dict lappend members $index $inst
    dict set member_area $index [expr {[dict get $member_area $index] +
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Front-end pins by carrier
  set pin_span {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^fe_c([0-9]+)_} [$bterm getName] -> index]} {
      continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {![dict exists $pin_span $index]} {
      dict set pin_span $index [list $x $x]
    }
    lassign [dict get $pin_span $index] x0 x1
    dict set pin_span $index [list [expr {min($x0, $x)}] [expr {max($x1, $x)}]]
  }
  if {[lsort [dict keys $pin_span]] ne [lsort [dict keys $members]] || [dict size $members] == 0} {
    error "place: carriers of the pins ([dict keys $pin_span]) and of the cells ([dict keys $members]) differ"
  }
  set order [lsort -real -index 1 [lmap index [dict keys $pin_span] {
    list $index [lindex [dict get $pin_span $index] 0]}]]
  set order [lmap item $order {lindex $item 0}]
  set front_end_ux [tcl::mathfunc::max {*}[lmap span [dict values $pin_span] {lindex $span 1}]]

  # Usable rows, less the share that taps take
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]]
  }
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] && ![$master isBlock]} {
      set fixed_area [expr {$fixed_area +
        [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set free_share [expr {1.0 - $fixed_area / [row_area $core_lx $core_ux]}]

  # Band widths
  # Bands run the full core height, west to east in the order of their
  # pins, each holding its cells at the placement density. The width that
  # is left up to the east end of the front-end pins is shared out as
  # channels between bands, which take the shared logic and the buffers.
  # A band's width depends on how much of it lies over the macro row, so
  # the channel is found in a few rounds.
  set channel 0.0
  for {set round 0} {$round < 6} {incr round} {
    set x $core_lx
    set bands {}
    foreach index $order {
      set x1 [band_end $x [expr {[dict get $member_area $index] / $place_density}]]
      lappend bands $index $x $x1
      set x [expr {$x1 + $channel}]
    }
    set slack [expr {$front_end_ux - $x1}]
    if {abs($slack) < $site_width} {
      break
    }
    set channel [expr {max(0.0, round(($channel + $slack / ([llength $order] - 1)) / $site_width) * $site_width)}]
  }
  if {$x1 > $front_end_ux + $site_width} {
    error [format "place: bands end at x = %.2f um, east of the front-end pins at %.2f um" $x1 $front_end_ux]
  }

  # Fences
  foreach {index x0 x1} $bands {
    set name carrier_band$index
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [$core yMin] [ord::microns_to_dbu $x1] [$core yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $index] {
      $group addInst $inst
    }
    lassign [dict get $pin_span $index] pin_x0 pin_x1
    puts [format "place: band %s x %.2f to %.2f um, %d cells, %.1f um2, density %.3f, pins %.2f to %.2f um" \
      $index $x0 $x1 [llength [dict get $members $index]] [dict get $member_area $index] \
      [expr {[dict get $member_area $index] / ([row_area $x0 $x1] * $free_share)}] $pin_x0 $pin_x1]
  }
  puts [format "place: channels of %.2f um" $channel]
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

if {$place_bands} {
  foreach group [$block getGroups] {
    if {[string match carrier_band* [$group getName]]} {
      set region [$group getRegion]
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
    }
  }
}

unset_dont_touch [get_nets scan_en]
save_stage 7_global_place
