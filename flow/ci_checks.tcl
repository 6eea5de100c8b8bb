# ----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks of a placed stage
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "9_detail_place"}]
open_stage $stage
estimate_parasitics -placement

set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every register clocked and every endpoint timed
set setup_report $pnr_dir/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_report

# A forwarded clock's output port is a clock source, not an endpoint
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set report [open $setup_report r]
set untimed 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_sources} {
    incr untimed
  } elseif {[regexp {(?i)^warning} $line] && ![regexp {unconstrained endpoint} $line]} {
    incr untimed
  }
}
close $report
if {$untimed > 0} {
  lappend faults "constraints: $untimed unconstrained endpoints, unclocked registers or unlinked clocks (see $setup_report)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name: origin off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps $other"
    }
  }
  lappend macro_boxes $name $box
}
if {[llength $macro_boxes] != 16} {
  lappend faults "macros: [expr {[llength $macro_boxes] / 2}] found, 8 expected"
}
if {[catch {check_placement} message]} {
  lappend faults "placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$floating > 10} {
  lappend faults "supply: $floating unconnected supply pins in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $pnr_dir/ci_grid_$net.rpt} message]} {
    lappend faults "supply: $net grid check failed: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach fault $faults {
  puts "CI FAULT $fault"
}
if {[llength $faults]} {
  puts "CI CHECKS FAIL ([llength $faults])"
  exit 1
}
puts "CI CHECKS PASS"
