# ----------------------------------------------------------------------------
# clock_targets.tcl : clock tree and Gray bus figures of one mode
# ----------------------------------------------------------------------------
set mode        $::env(CLOCK_MODE)
set corner      $::env(CLOCK_CORNER)
set layout_def  $::env(CLOCK_DEF)
set layout_spef $::env(CLOCK_SPEF)
# The mode constraints are in MODE_SDC_DIR where a release names its own
set sdc_dir     [expr {[info exists ::env(MODE_SDC_DIR)] && $::env(MODE_SDC_DIR) ne "" ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc    $sdc_dir/$mode.sdc
set figures_out $::env(CLOCK_FIGURES)

foreach file [list $layout_def $layout_spef $mode_sdc] {
  if {![file readable $file]} {
    error "clock_targets: cannot read $file"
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

read_def $layout_def
read_spef $layout_spef

set ::clock_tree_built 1
read_sdc $mode_sdc

# Arrivals are found on demand, so the whole graph is timed first
report_worst_slack -max -digits 1

# The timer passes no edge through a clock gate whose test enable is held
# at 1, which would leave every gated register of shift without a clock.
# scan_en is released here, since it reaches the clock trees only there.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set figures [open $figures_out w]
puts $figures "mode $mode corner $corner"

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Sink cells by the edge that clocks them; any other cell on a clock net is
# listed as a stray load.
set rising_registers  {DFFH* SDFH* DFFASRH* ASYNC_DFFH*}
set falling_registers {DFFL* SDFL*}
set clock_gates       {ICG*}
set macro_cells       {fakeregfile_128x64}
set macro_clock_pins  {wclk rclk}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {pin kind edge parity} of every sink below a clock root net. Buffers and
# inverters are followed, and clock gates too unless stop_at_gates is set.
proc clock_sinks {root {stop_at_gates 0}} {
  global rising_registers falling_registers clock_gates macro_cells macro_clock_pins
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set cell [get_lib_cells -of_objects $inst]
      set cell_name [get_name $cell]
      set pin_name [get_property $load lib_pin_name]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set next_parity [expr {$parity ^ [get_property $cell is_inverter]}]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend pending [list [get_nets -of_objects $output] $next_parity]
        }
      } elseif {[matches_any $cell_name $clock_gates] && $pin_name eq "CLK"} {
        lappend sinks [list $load gate rise $parity]
        if {!$stop_at_gates} {
          lappend pending [list [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] $parity]
        }
      } elseif {[matches_any $cell_name $rising_registers] && $pin_name eq "CLK"} {
        lappend sinks [list $load register rise $parity]
      } elseif {[matches_any $cell_name $falling_registers] && $pin_name eq "CLK"} {
        lappend sinks [list $load register fall $parity]
      } elseif {$cell_name in $macro_cells && $pin_name in $macro_clock_pins} {
        lappend sinks [list $load macro rise $parity]
      } else {
        lappend sinks [list $load stray - $parity]
      }
    }
  }
  return $sinks
}

proc the_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock_targets: [get_full_name $pin] carries [llength $clocks] clocks"
  }
  return [lindex $clocks 0]
}

proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "clock_targets: no arrival for $what"
  }
  return $value
}

# Latency of the active edge, early and late, from the source edge that
# causes it
proc active_latency {pin edge parity clock} {
  set period [get_property $clock period]
  set pin_edge [expr {($edge eq "rise") ^ $parity ? "rise" : "fall"}]
  set source_time [expr {($edge eq "rise") ^ $parity ? 0.0 : $period / 2.0}]
  set name [get_full_name $pin]
  set late  [finite [get_property $pin arrival_max_$pin_edge] $name]
  set early [finite [get_property $pin arrival_min_$pin_edge] $name]
  return [list [expr {$early - $source_time}] [expr {$late - $source_time}]]
}

# High and low pulse width at a pin of a clock with a 50 % source, from the
# late arrivals of both edges
proc pulse_widths {pin parity clock} {
  set period [get_property $clock period]
  set name [get_full_name $pin]
  set rise [finite [get_property $pin arrival_max_rise] $name]
  set fall [finite [get_property $pin arrival_max_fall] $name]
  if {$parity} {
    set high [expr {$period - ($rise - $fall)}]
  } else {
    set high [expr {$fall - $rise}]
  }
  return [list $high [expr {$period - $high}]]
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# Each domain is the tree below its test mux. In shift and capture every
# tree carries scan_clk, which is judged over all three trees as well.
set domain_roots [dict create \
  link u_clocks.u_link_test_mux.u_mux/Y \
  dfe  u_clocks.u_dfe_test_mux.u_mux/Y \
  pclk u_clocks.u_pclk_test_mux.u_mux/Y]

# The gear-mux flops and gates hang on the gear ports' own trees
set gear_roots [dict create gear_hs lclk_hs gear_ls lclk_ls]

set sinks_out [open [file rootname $figures_out].sinks w]
set domain_sinks {}
dict for {domain root} $domain_roots {
  dict set domain_sinks $domain [clock_sinks [get_nets -of_objects [get_pins $root]]]
}
# A port's net carries the port's name in the DEF
dict for {domain port} $gear_roots {
  dict set domain_sinks $domain [clock_sinks [get_nets $port] 1]
}
if {$mode in {shift capture}} {
  set all_trees {}
  foreach domain [dict keys $domain_roots] {
    lappend all_trees {*}[dict get $domain_sinks $domain]
  }
  dict set domain_sinks scan_clk $all_trees
}

# Skew and insertion count the leaves (registers, gated or not, and macro
# clock pins). A clock gate drives a subtree of its own and arrives ahead of
# its leaves by that subtree, so its pins are reported beside them. Skew is
# the spread of late arrivals and of early ones; the latest late against the
# earliest early, which adds the derates, is reported as well.
foreach domain [dict keys $domain_sinks] {
  set counts [dict create register 0 gate 0 macro 0 stray 0]
  set clock ""
  set times [dict create leaf_early {} leaf_late {} gate_early {} gate_late {}]
  set latest ""
  set latest_late -1e30
  foreach sink [dict get $domain_sinks $domain] {
    lassign $sink pin kind edge parity
    dict incr counts $kind
    set name [get_full_name $pin]
    if {$kind eq "stray"} {
      puts $sinks_out "$domain stray $name"
      continue
    }
    set sink_clock [the_clock $pin]
    if {$clock eq ""} {
      set clock $sink_clock
    } elseif {[get_name $sink_clock] ne [get_name $clock]} {
      error "clock_targets: $domain has sinks on [get_name $clock] and [get_name $sink_clock]"
    }
    lassign [active_latency $pin $edge $parity $clock] early late
    set group [expr {$kind eq "gate" ? "gate" : "leaf"}]
    dict lappend times ${group}_early $early
    dict lappend times ${group}_late $late
    if {$group eq "leaf" && $late > $latest_late} {
      set latest_late $late
      set latest $name
    }
    puts $sinks_out [format "%s %s %s %.2f %.2f" $domain $kind $name $early $late]
  }
  set leaves [expr {[dict get $counts register] + [dict get $counts macro]}]
  puts $figures [format "domain %s clock %s leaves %d registers %d macros %d gates %d strays %d" \
    $domain [expr {$clock eq "" ? "none" : [get_name $clock]}] $leaves \
    [dict get $counts register] [dict get $counts macro] [dict get $counts gate] [dict get $counts stray]]
  if {!$leaves} {
    continue
  }
  set leaf_early [dict get $times leaf_early]
  set leaf_late  [dict get $times leaf_late]
  set all_early  [concat $leaf_early [dict get $times gate_early]]
  set all_late   [concat $leaf_late [dict get $times gate_late]]
  puts $figures [format "skew %s %.2f %.2f %.2f %.2f" $domain \
    [expr {[tcl::mathfunc::max {*}$leaf_late] - [tcl::mathfunc::min {*}$leaf_late]}] \
    [expr {[tcl::mathfunc::max {*}$leaf_early] - [tcl::mathfunc::min {*}$leaf_early]}] \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}] \
    [expr {[tcl::mathfunc::max {*}$leaf_late] - [tcl::mathfunc::min {*}$leaf_early]}]]
  puts $figures [format "latency %s %.2f %.2f %s" $domain \
    [tcl::mathfunc::max {*}$leaf_late] [tcl::mathfunc::min {*}$leaf_early] $latest]
}
close $sinks_out

# ----------------------------------------------------------------------------
# Link clock pulse widths
# ----------------------------------------------------------------------------
# Narrowest high and low pulses over the link tree's sinks, and at phy_clk
if {$mode ni {shift capture}} {
  set narrowest [dict create]
  set clock ""
  foreach sink [dict get $domain_sinks link] {
    lassign $sink pin kind edge parity
    if {$kind eq "stray"} {
      continue
    }
    set clock [the_clock $pin]
    lassign [pulse_widths $pin $parity $clock] high low
    foreach point [list link link_$kind] {
      if {![dict exists $narrowest $point]} {
        dict set narrowest $point [list 1e30 1e30]
      }
      lassign [dict get $narrowest $point] point_high point_low
      dict set narrowest $point [list [expr {min($point_high, $high)}] [expr {min($point_low, $low)}]]
    }
  }
  if {$clock ne ""} {
    dict for {point widths} $narrowest {
      puts $figures [format "pulse %s %s %.2f %.2f %.2f" $point [get_name $clock] \
        [get_property $clock period] {*}$widths]
    }
  }

  # The port's arrival is read at the pin that drives it
  set phy_net [get_nets phy_clk]
  set phy_driver [get_pins -of_objects $phy_net -filter "direction == output"]
  set clock [the_clock $phy_driver]
  lassign [pulse_widths $phy_driver 0 $clock] high low
  puts $figures [format "pulse phy_clk %s %.2f %.2f %.2f" [get_name $clock] [get_property $clock period] $high $low]
}

# ----------------------------------------------------------------------------
# PHY ports against phy_clk
# ----------------------------------------------------------------------------
# Worst slack of each PHY port group, with the forwarded clock's arrival at
# its driver and the mean arrival of the link registers. The pin windows in
# the report follow from the slacks, the link clock's period in the mode's
# constraints and the mode's budgets.
if {$mode ni {shift capture}} {
  set link_clock [expr {$mode eq "func_hs" ? "lclk_hs" : "lclk_ls"}]
  set phy_groups [dict create \
    output [get_ports {phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid}] \
    ready  [get_ports phy_tx_ready] \
    rx     [get_ports phy_rx_*]]
  dict for {group ports} $phy_groups {
    set direction [expr {$group eq "output" ? "-to" : "-from"}]
    foreach check {max min} {
      set path [find_timing_paths $direction $ports -path_delay $check]
      if {![llength $path]} {
        error "clock_targets: no timed $check path for the PHY $group ports"
      }
      set capture [get_name [get_property $path endpoint_clock]]
      set launch  [get_name [get_property $path startpoint_clock]]
      puts $figures [format "phy %s %s slack %.2f from %s to %s clocks %s %s" $group $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $launch $capture]
    }
  }
  set phy_driver [get_pins -of_objects [get_nets phy_clk] -filter "direction == output"]
  puts $figures [format "phy_clk %s period %.3f arrival %.2f %.2f mean %.2f" $link_clock \
    [get_property [get_clocks $link_clock] period] \
    [get_property $phy_driver arrival_max_rise] [get_property $phy_driver arrival_min_rise] \
    [mean_clock_arrival $link_clock]]
}

# ----------------------------------------------------------------------------
# Gray buses
# ----------------------------------------------------------------------------
# Each bus is found from its synchronizer, so that whatever synthesis kept
# of the pointer is measured. The spread runs from the earliest early
# arrival to the latest late arrival at the first-stage D pins.
if {$mode ni {shift capture}} {
  foreach {bus sync} {write_count u_write_count_sync read_pointer u_read_pointer_sync} {
    set by_fifo {}
    foreach inst [get_cells -quiet u_fifo*.$sync.stage1*] {
      regexp {^(u_fifo[^.]+)\.} [get_full_name $inst] -> fifo
      dict lappend by_fifo $fifo $inst
    }
    if {![dict size $by_fifo]} {
      error "clock_targets: no first stage of $sync found"
    }
    foreach fifo [lsort [dict keys $by_fifo]] {
      set earliest 1e30
      set latest -1e30
      set starts {}
      set clocks {}
      foreach inst [dict get $by_fifo $fifo] {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
        set name [get_full_name $pin]
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          lappend starts [get_full_name $start]
          lappend clocks {*}[lmap clock [get_property $start clocks] {get_name $clock}]
        }
        set late [expr {max([finite [get_property $pin arrival_max_rise] $name], \
                            [finite [get_property $pin arrival_max_fall] $name])}]
        set early [expr {min([finite [get_property $pin arrival_min_rise] $name], \
                             [finite [get_property $pin arrival_min_fall] $name])}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
      }
      set clocks [lsort -unique $clocks]
      puts $figures [format "gray %s.%s %s bits %d spread %.2f earliest %.2f latest %.2f starts %d" \
        $fifo $bus [join $clocks ,] [llength [dict get $by_fifo $fifo]] \
        [expr {$latest - $earliest}] $earliest $latest [llength [lsort -unique $starts]]]
      puts $figures "gray_starts $fifo.$bus [lsort -unique $starts]"
    }
  }
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# Standard cells only: taps, fill and decoupling cells carry no logic
set flavor_counts [dict create R 0 L 0 SL 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    continue
  }
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    incr physical
    continue
  }
  dict incr flavor_counts $flavor
}
puts $figures [format "flavors R %d L %d SL %d physical %d" \
  [dict get $flavor_counts R] [dict get $flavor_counts L] [dict get $flavor_counts SL] $physical]

puts $figures "end"
close $figures
