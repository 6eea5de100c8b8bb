# ----------------------------------------------------------------------------
# timing.tcl : setup slack by clock and by start unit
# ----------------------------------------------------------------------------
# Sourced by a stage once parasitics are estimated, with timing_report set

proc start_unit {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![regsub {/[^/]*$} $name {} instance]} {
    return port
  }
  if {[regexp {^([^.]+)\.} $instance -> unit]} {
    return $unit
  }
  return top
}

set worst_paths 200
set report [open $timing_report w]
puts $report [format "%-14s %10s %12s %10s %8s" clock period_ps wns_ps tns_ps failing]
set unit_lines {}
foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  set period [get_property [get_clocks $clock] period]
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -endpoint_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "inf"}]
  set failing [find_timing_paths -path_group $clock -group_path_count 200000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }

  # The worst endpoints, met or not, by the unit their paths start in
  set by_unit {}
  foreach path [find_timing_paths -path_group $clock -group_path_count $worst_paths -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set unit [start_unit [get_property $path startpoint]]
    if {![dict exists $by_unit $unit]} {
      dict set by_unit $unit [list 0 $slack]
    }
    lassign [dict get $by_unit $unit] count unit_wns
    dict set by_unit $unit [list [incr count] [expr {min($unit_wns, $slack)}]]
  }
  puts $report [format "%-14s %10.1f %12s %10.1f %8d" $clock $period \
    [expr {$wns eq "inf" ? "unconstrained" : [format %.1f $wns]}] $tns [llength $failing]]
  foreach item [lsort -real -index 2 [lmap {unit figures} $by_unit {list $unit {*}$figures}]] {
    lassign $item unit count unit_wns
    lappend unit_lines [format "%-14s %-16s %8d %10.1f" $clock $unit $count $unit_wns]
  }
}
puts $report ""
puts $report "Worst $worst_paths endpoints of each clock by start unit"
puts $report [format "%-14s %-16s %8s %10s" clock start_unit paths wns_ps]
foreach line $unit_lines {
  puts $report $line
}
close $report

set report [open $timing_report r]
puts [read $report]
close $report
