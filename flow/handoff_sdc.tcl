# ----------------------------------------------------------------------------
# handoff_sdc.tcl : routed timing of one mode SDC at one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

# Up to eight hand-off sessions run side by side, one thread each
set_thread_count 1

set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set layout_def  $::env(HANDOFF_DEF)
set layout_spef $::env(HANDOFF_SPEF)
set mode_sdc    $::env(HANDOFF_SDC)
set role        $::env(SDC_ROLE)
set figures     $::env(SDC_FIGURES)
foreach file [list $layout_def $layout_spef $mode_sdc] {
  if {![file readable $file]} {
    error "handoff_sdc: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
# One corner a session, as the sign-off times them
foreach flavor $vt_flavors {
  set vt ${flavor}VT
  foreach group {AO INVBUF OA SIMPLE} {
    set slow_lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    read_liberty [string map [list _SS_ _${corner}_] $slow_lib]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $macro_lib

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $macro_lef
read_def $layout_def
read_spef $layout_spef

set other_corners [lsearch -all -inline -regexp -not [lmap library [get_libs *] {get_name $library}] "_${corner}_|^$macro_master\$"]
if {[llength [sta::scenes]] != 1 || [llength $other_corners]} {
  error "handoff_sdc: [llength [sta::scenes]] corners and libraries [lrange $other_corners 0 3] loaded for $corner"
}

# ----------------------------------------------------------------------------
# Constraints as signed off
# ----------------------------------------------------------------------------
# The mode SDC is read as the sign-off reads it, once the tree is built. Each
# call of the helper's at_mean_arrival is recorded where it returns, with
# the clocks that it set propagated, the chosen pin's clock arrival and the
# mean, so that the written SDC can name the same pin at the same place.
# The helper is defined by the SDC's own source command, so the record is
# hooked on the first source that leaves it defined.
if {$role eq "source"} {
  set ::clock_tree_built 1
  set arrivals_file $::env(SDC_ARRIVALS)
  set ::arrival_calls {}

  proc propagated_clocks {} {
    set names {}
    foreach clock [all_clocks] {
      if {[get_property $clock is_propagated]} {
        lappend names [get_name $clock]
      }
    }
    return $names
  }

  proc pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    return [expr {($early + $late) / 2.0}]
  }

  proc arrival_enter {command op} {
    set ::propagated_before [propagated_clocks]
  }

  proc arrival_leave {command code result op} {
    if {$code != 0} {
      return
    }
    set clock [lindex $command 1]
    set newly {}
    foreach name [propagated_clocks] {
      if {$name ni $::propagated_before} {
        lappend newly $name
      }
    }
    set pin ""
    set pin_time ""
    set mean ""
    if {[llength $result] == 4 && [lindex $result 0] eq "-clock" && [lindex $result 2] eq "-reference_pin"} {
      set clock [lindex $result 1]
      set pin [get_full_name [lindex $result 3]]
      set pin_time [format %.4f [pin_arrival [lindex $result 3] $clock]]
      set mean [format %.4f [mean_clock_arrival $clock]]
    } elseif {[llength $result] != 2 || [lindex $result 0] ne "-clock"} {
      error "handoff_sdc: at_mean_arrival $clock returned '$result'"
    }
    lappend ::arrival_calls [list $clock $pin $newly $pin_time $mean]
  }

  proc hook_arrival {command code result op} {
    if {[info commands ::at_mean_arrival] ne "" && ![info exists ::arrival_hooked]} {
      set ::arrival_hooked 1
      trace add execution ::at_mean_arrival enter arrival_enter
      trace add execution ::at_mean_arrival leave arrival_leave
    }
  }
  trace add execution source leave hook_arrival

  read_sdc $mode_sdc

  set record [open $arrivals_file w]
  puts $record [join [list session $mode $corner] \t]
  set index 0
  foreach call $::arrival_calls {
    lassign $call clock pin newly pin_time mean
    puts $record [join [list arrival [incr index] $clock $pin $newly $pin_time $mean] \t]
  }
  puts $record [join [list propagated [propagated_clocks]] \t]
  puts $record [join [list end $index] \t]
  close $record
  puts "handoff_sdc: $index budgets resolved at $corner in $arrivals_file"
} elseif {$role eq "written"} {
  read_sdc $mode_sdc
} else {
  error "handoff_sdc: unknown role $role"
}

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------
# For setup and hold: the worst slack of each path group and its worst
# endpoints, every endpoint of a path from an input, to an output or from or
# to a generated clock, and the worst slack from each input and to each
# output. Every line is compared with the other SDC's session. Paths found
# across groups are told apart by their check and capturing clock, and the
# two delays are searched together, since each search from the inputs costs
# several seconds.
#
# Inputs held by case analysis and the block's clock inputs, whether or not
# the mode clocks them, are listed as such and not searched from. With the
# clocks propagated, a search from test_mode, scan_clk or pclk in shift ran
# for more than ten minutes through the clock network.
set worst_count 200
set every_count 1000000
set generated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated $clock
  }
}
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]

set clock_ports $::env(HANDOFF_CLOCK_PORTS)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_kinds {}
set timed_inputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name  [get_full_name $port]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    dict set port_kinds $name constant_$value
  } elseif {$name in $clock_ports} {
    dict set port_kinds $name clock
  } else {
    dict set port_kinds $name timed
    if {[get_property $port direction] eq "input"} {
      lappend timed_inputs $port
    }
  }
}

set out [open $figures w]
puts $out [join [list session $mode $corner $role] \t]
set lines 0

proc path_check {path} {
  if {[$path is_path_delay]} {
    set clock "path delay"
  } elseif {[$path target_clk] ne "NULL"} {
    set clock [get_name [$path target_clk]]
  } else {
    set clock unclocked
  }
  return "[$path check_role] $clock"
}

proc put_paths {out category paths {group ""}} {
  set count 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set check [expr {$group eq "" ? [path_check $path] : $group}]
    puts $out [join [list slack $category [$path min_max] $check $endpoint [format %.4f [get_property $path slack]]] \t]
    incr count
  }
  return $count
}

foreach delay {max min} {
  foreach group $groups {
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] \
                 -group_path_count $worst_count -endpoint_path_count 1]
    set slack [expr {[llength $worst] ? [format %.4f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $out [join [list group $delay $group $slack] \t]
    incr lines
    incr lines [put_paths $out worst $worst $group]
  }
}

incr lines [put_paths $out input \
  [find_timing_paths -from $timed_inputs -path_delay min_max -group_path_count $every_count -endpoint_path_count 1]]
incr lines [put_paths $out output \
  [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count $every_count -endpoint_path_count 1]]
if {[llength $generated]} {
  incr lines [put_paths $out generated_from \
    [find_timing_paths -from $generated -path_delay min_max -group_path_count $every_count -endpoint_path_count 1]]
  incr lines [put_paths $out generated_to \
    [find_timing_paths -to $generated -path_delay min_max -group_path_count $every_count -endpoint_path_count 1]]
}

# Worst slack of each port
foreach port [concat [all_inputs] [all_outputs]] {
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set kind [dict get $port_kinds [get_full_name $port]]
  if {$kind ne "timed"} {
    foreach delay {max min} {
      puts $out [join [list port $delay $side [get_full_name $port] $kind] \t]
      incr lines
    }
    continue
  }
  set worst {max none min none}
  foreach path [find_timing_paths -$side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set delay [$path min_max]
    set slack [get_property $path slack]
    if {[dict get $worst $delay] eq "none" || $slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
  }
  dict for {delay slack} $worst {
    if {$slack ne "none"} {
      set slack [format %.4f $slack]
    }
    puts $out [join [list port $delay $side [get_full_name $port] $slack] \t]
    incr lines
  }
}
puts $out [join [list end $lines] \t]
close $out
puts "handoff_sdc: $lines figures of $mode at $corner in $figures"
