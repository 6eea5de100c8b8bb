# ----------------------------------------------------------------------------
# measure_paths.tcl : setup endpoints of one mode and corner, with the shape
#                     of each endpoint's worst path
# ----------------------------------------------------------------------------
# PATHS_DEF is a routed DEF with its SPEF in PATHS_SPEF, or a placed DEF
# with PATHS_SPEF "placement", whose wires are estimated
# from the placement with ideal clocks, as the placement stage times them.
# Every setup endpoint with less than PATHS_SLACK_MAX ps (default 200) is
# written to PATHS_OUT, one line each, with its worst path's shape.
set mode      $::env(PATHS_MODE)
set corner    $::env(PATHS_CORNER)
set layout    $::env(PATHS_DEF)
set spef      $::env(PATHS_SPEF)
set mode_sdc  $::env(PATHS_SDC)
set out_file  $::env(PATHS_OUT)
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 200.0}]

foreach file [list $layout $mode_sdc] {
  if {![file readable $file]} {
    error "measure_paths: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach flavor {R L SL} {
  set vt ${flavor}VT
  foreach group {AO INVBUF OA SIMPLE} {
    set slow_lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    read_liberty [string map [list _SS_ _${corner}_] $slow_lib]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

if {$spef eq "placement"} {
  read_def $layout
  read_sdc $mode_sdc
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement
} else {
  read_def $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc
}
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Shape of a path
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Location of a pin's instance or port, in um
proc pin_place {pin} {
  global block dbu
  set raw [get_full_name $pin]
  set name [plain $raw]
  if {[regsub {/[^/]*$} $name {} instance]} {
    regsub {/[^/]*$} $raw {} raw_instance
    set inst [$block findInst $raw_instance]
    if {$inst eq "NULL" || $inst eq ""} {
      set inst [$block findInst $instance]
    }
    if {$inst eq "NULL" || $inst eq ""} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    if {$inst eq "NULL" || $inst eq ""} {
      return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_kind {pin} {
  set name [plain [get_full_name $pin]]
  if {![regexp {/} $name]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match fakeregfile* $master]} {
    return macro
  }
  return cell
}

set out [open $out_file w]
puts $out "# measure_paths.tcl: mode $mode corner $corner layout $layout parasitics $spef"
puts $out [format "# worst hold %.1f ps, worst setup %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [join {slack_ps group start end start_kind end_kind levels buffers max_fanout \
  distance_um path_wire_um arrival_ps cells} "\t"]

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint -sort_by_slack -slack_max $slack_max]
set all_count 0
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  incr all_count
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set levels 0
  set buffers 0
  set max_fanout 0
  set wire 0.0
  set cells {}
  set last {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    set name [plain [get_full_name $pin]]
    set here [pin_place $pin]
    if {[llength $last] && [llength $here]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    if {[llength $here]} {
      set last $here
    }
    if {![regexp {/} $name] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set fanout [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
    set max_fanout [expr {max($max_fanout, $fanout)}]
    if {$pin eq $start || [string match fakeregfile* $master] || [regexp {^(DFF|SDF|ICG)} $master]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
    } else {
      incr levels
    }
    lappend cells [regsub {_ASAP7_75t_} $master {.}]
  }
  set from [pin_place $start]
  set to   [pin_place $end]
  set distance [expr {[llength $from] && [llength $to] ?
    abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) : -1}]
  set group [get_property [get_property $path endpoint_clock] full_name]
  puts $out [join [list [format %.1f $slack] $group [plain [get_full_name $start]] [plain [get_full_name $end]] \
    [pin_kind $start] [pin_kind $end] $levels $buffers $max_fanout [format %.1f $distance] [format %.1f $wire] \
    [format %.1f [get_property [lindex $points end] arrival]] [join $cells ,]] "\t"]
}
puts $out "# endpoints $all_count"
close $out
puts "measure_paths: $all_count endpoints below $slack_max ps written to $out_file"
