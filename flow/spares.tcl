# ----------------------------------------------------------------------------
# spares.tcl : spare-cell clusters on a grid, fixed before placement
# ----------------------------------------------------------------------------
# Sourced by the tap stage where a release lists spare areas. Each cluster
# holds the masters of spare_cluster in one row, abutted, with a tie cell
# on every logic input. Its flops are clocked from the root net of the
# domain that owns the area, so the tree makes them balanced sinks.

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Keep-out boxes
# ----------------------------------------------------------------------------
# The link clock root fence and the PHY port-register band, drawn as the
# placement stage draws them
set keep_out {}
set margin [ord::microns_to_dbu $link_root_margin]

set pin_ys {}
foreach name $link_clock_pins {
  set box [[$block findBTerm $name] getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
lappend keep_out [list [expr {$core_ux - [ord::microns_to_dbu $link_root_width]}] \
  [expr {[tcl::mathfunc::min {*}$pin_ys] - $margin}] $core_ux [expr {[tcl::mathfunc::max {*}$pin_ys] + $margin}]]

if {[llength $port_register_ports]} {
  set port_xs {}
  foreach bterm [$block getBTerms] {
    foreach pattern $port_register_ports {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend port_xs [$box xMin] [$box xMax]
        break
      }
    }
  }
  lappend keep_out [list [expr {[tcl::mathfunc::min {*}$port_xs] - $margin}] \
    [expr {$core_uy - [ord::microns_to_dbu $port_register_depth]}] \
    [expr {[tcl::mathfunc::max {*}$port_xs] + $margin}] $core_uy]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every cell placed so far (taps and end caps) blocks its sites
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set masters {}
set cluster_width 0
foreach {role master_name} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set masters $role $master
  incr cluster_width [$master getWidth]
}

# First legal origin at or east of x in the row that holds y, or an empty
# list: the cluster must lie in one row piece, clear of placed cells and of
# the keep-out boxes.
proc cluster_origin {x y} {
  global block occupied cluster_width keep_out
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x >= [$box xMax]} {
      continue
    }
    set step [[$row getSite] getWidth]
    set x0 [$box xMin]
    set start [expr {$x0 + max(0, ($x - $x0 + $step - 1) / $step) * $step}]
    set row_y [$box yMin]
    set blockers [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    for {set tries 0} {$tries < 64} {incr tries} {
      set end [expr {$start + $cluster_width}]
      if {$end > [$box xMax]} {
        break
      }
      set clear 1
      foreach span $blockers {
        lassign $span bx0 bx1
        if {$start < $bx1 && $bx0 < $end} {
          set clear 0
          set start [expr {$x0 + (($bx1 - $x0 + $step - 1) / $step) * $step}]
          break
        }
      }
      if {!$clear} {
        continue
      }
      foreach fence $keep_out {
        if {[boxes_overlap [list $start $row_y $end [$box yMax]] $fence]} {
          return {}
        }
      }
      return [list $start $row_y [$row getOrient]]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Areas come in order of priority: a grid point inside an earlier area is
# left to that area's grid.
proc in_area {x y area} {
  global core_lx core_ly core_w core_h
  lassign $area name domain fx0 fy0 fx1 fy1
  return [expr {$x >= $core_lx + $fx0 * $core_w && $x < $core_lx + $fx1 * $core_w &&
                $y >= $core_ly + $fy0 * $core_h && $y < $core_ly + $fy1 * $core_h}]
}

set index 0
set earlier {}
foreach area $spare_areas {
  lassign $area name domain fx0 fy0 fx1 fy1 pitch_x pitch_y
  set mux [$block findInst u_clocks.u_${domain}_test_mux.u_mux]
  if {$mux eq "NULL"} {
    error "spares: no test clock mux for domain $domain"
  }
  set clock_net [[$mux findITerm Y] getNet]
  set dx [ord::microns_to_dbu $pitch_x]
  set dy [ord::microns_to_dbu $pitch_y]
  set x_first [expr {round($core_lx + $fx0 * $core_w + $dx / 2.0)}]
  set y_first [expr {round($core_ly + $fy0 * $core_h + $dy / 2.0)}]
  set placed 0
  for {set y $y_first} {$y < $core_ly + $fy1 * $core_h} {incr y $dy} {
    for {set x $x_first} {$x < $core_lx + $fx1 * $core_w} {incr x $dx} {
      set owned 0
      foreach other $earlier {
        set owned [expr {$owned || [in_area $x $y $other]}]
      }
      if {$owned} {
        continue
      }
      set origin [cluster_origin $x $y]
      if {$origin eq {}} {
        continue
      }
      lassign $origin cx cy orient

      set prefix [format "%s%02d_" $spare_prefix $index]
      set tie_net [odb::dbNet_create $block ${prefix}low]
      foreach {role master_name} $spare_cluster {
        set inst [odb::dbInst_create $block [dict get $masters $role] $prefix$role]
        $inst setOrient $orient
        $inst setLocation $cx $cy
        $inst setPlacementStatus FIRM
        incr cx [[dict get $masters $role] getWidth]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$mterm getIoType] eq "OUTPUT" && [string match TIELO* $master_name]} {
            $iterm connect $tie_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            if {[$mterm getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
        }
        $inst setDoNotTouch 1
      }
      dict lappend occupied $cy [list [lindex $origin 0] $cx]
      $tie_net setDoNotTouch 1
      incr index
      incr placed
    }
  }
  puts [format "spares: %-10s %3d clusters on %s, pitch %.2f x %.2f um" $name $placed $domain $pitch_x $pitch_y]
  lappend earlier $area
}
puts "spares: $index clusters, [expr {$index * [llength $spare_cluster] / 2}] cells"
global_connect
