# ----------------------------------------------------------------------------
# handoff.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

# Up to eight hand-off sessions run side by side, one thread each
set_thread_count 1

set views       $::env(HANDOFF_VIEWS)
set handoff_dir $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
# One corner and one mode a session, so that each timing model holds that
# corner alone
if {"layout" in $views || "liberty" in $views} {
  set corner      $::env(HANDOFF_CORNER)
  set mode        $::env(HANDOFF_MODE)
  set layout_def  $::env(HANDOFF_DEF)
  set layout_spef $::env(HANDOFF_SPEF)
  set mode_sdc    $::env(HANDOFF_SDC)
  foreach file [list $layout_def $layout_spef $mode_sdc] {
    if {![file readable $file]} {
      error "handoff: cannot read $file"
    }
  }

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

  # A timing model is written in a session of its own corner. With several
  # corners loaded, the writer gives the fast model the slow corner's delays.
  set other_corners [lsearch -all -inline -regexp -not [lmap library [get_libs *] {get_name $library}] "_${corner}_|^$macro_master\$"]
  if {[llength [sta::scenes]] != 1 || [llength $other_corners]} {
    error "handoff: [llength [sta::scenes]] corners and libraries [lrange $other_corners 0 3] loaded for $corner"
  }
}

# ----------------------------------------------------------------------------
# Abstract, netlist and pins
# ----------------------------------------------------------------------------
if {"layout" in $views} {
  # Each used layer is covered whole, so that nothing of the chip routes
  # through the block. The supply pins on M9 stay pins.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

  # The bloated obstructions start at the lowest shape of each layer, which
  # left a strip along the south edge open to the chip's router. Each one
  # is widened to the whole outline.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.10g %.10g %.10g %.10g ;" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set lef_file [open $handoff_dir/$top.lef r]
  set lef_text [read $lef_file]
  close $lef_file
  set obs_start [string first "\n  OBS" $lef_text]
  set obs_end   [string first "\n  END" $lef_text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "handoff: no obstructions in $handoff_dir/$top.lef"
  }
  set obstructions [string range $lef_text $obs_start $obs_end]
  regsub -all {RECT\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s*;} $obstructions $outline obstructions
  set lef_text [string replace $lef_text $obs_start $obs_end $obstructions]
  set lef_file [open $handoff_dir/$top.lef w]
  puts -nonewline $lef_file $lef_text
  close $lef_file

  # Cells without signal pins are taps and fillers, which the netlist leaves out
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $handoff_dir/$top.v

  # Pin file
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set dbu    [$block getDbUnitsPerMicron]
  set pins   [open $handoff_dir/$top.pins w]
  puts $pins [format "%-20s %-9s %-6s %-6s %10s %10s" port direction edge layer x_um y_um]
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } else {
          set edge area
        }
        puts $pins [format "%-20s %-9s %-6s %-6s %10.3f %10.3f" $name $direction \
          $edge [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  close $pins
}

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------
# The model is written from the mode's constraints less the driving cells.
# On a clock port a driver's delay would be counted into every arc, and the
# chip adds its own driver again.
#
# A clock generated on an output port (phy_clk) gives the model an arc from
# the port to itself and none from the clock input. It is left out of the
# model's constraints, and every constraint that names it names its master
# clock instead, so that the PHY ports are timed against the clock port
# (lclk_hs or lclk_ls) and no port delay is lost with a deleted clock. The
# chip defines the forwarded clock at its own phy_clk, behind the model's
# arc from the master clock port to phy_clk. The writer sets port delays
# aside, so moving their reference from phy_clk to the clock port changes
# no arc of the model.
if {"liberty" in $views} {
  read_spef $layout_spef
  set ::clock_tree_built 1

  set session    ${mode}_$corner
  set model_sdc  $handoff_dir/work/${session}_model.sdc

  set source [open $mode_sdc r]
  set lines  [split [read $source] \n]
  close $source

  set port_clocks {}
  foreach line $lines {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+([^\]\s]+)\]} $line -> name port]} {
      dict set port_clocks $port $name
    }
  }

  set forwarded {}
  set forwarded_ports {}
  foreach line $lines {
    if {![regexp {^\s*create_generated_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+([^\]\s]+)\]\s*$} $line -> name port]} {
      continue
    }
    if {[get_property [get_ports $port] direction] ne "output"} {
      continue
    }
    if {![regexp {\-source\s+\[get_ports\s+([^\]\s]+)\]} $line -> source_port]
        || ![dict exists $port_clocks $source_port]} {
      error "handoff: no master clock found for the forwarded clock $name"
    }
    dict set forwarded $name [dict get $port_clocks $source_port]
    dict set forwarded_ports $port [dict get $port_clocks $source_port]
  }

  set model_out [open $model_sdc w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*create_generated_clock\s.*-name\s+(\S+)\s} $line -> name]
        && [dict exists $forwarded $name]} {
      puts $model_out "# $name timed as [dict get $forwarded $name] in the model"
      continue
    }
    dict for {name master} $forwarded {
      regsub -all "\\m$name\\M" $line $master line
    }
    puts $model_out $line
  }
  close $model_out
  read_sdc $model_sdc
  dict for {name master} $forwarded {
    puts "handoff: forwarded clock $name timed as $master"
  }
}

# ----------------------------------------------------------------------------
# Constraint guard
# ----------------------------------------------------------------------------
# A port delay against a clock that does not exist is only a warning to
# the timer. Every data port whose paths reach a register or another port
# is therefore required to have a constrained path. Clock inputs, ports held
# by case analysis and the forwarded clock's port are left out, and so are
# ports that reach only the clock network (scan_clk in the functional modes)
# or nothing at all (unused bus bits).
if {"liberty" in $views} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port ne "" && [get_property $port direction] eq "output"} {
        error "handoff: clock [get_name $clock] is still generated on output [get_full_name $source]"
      }
    }
  }
  set exempt [dict keys $forwarded_ports]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend exempt [get_full_name $source]
    }
  }
  foreach line $lines {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+([^\]\s]+)\]} $line -> port]} {
      lappend exempt $port
    }
  }
  set timed 0
  set unloaded 0
  set untimed {}
  set register_inputs {}
  foreach pin [all_registers -data_pins] {
    dict set register_inputs [get_full_name $pin] 1
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $exempt || [get_property $port direction] ni {input output}} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $side $port -path_delay min_max]]} {
      incr timed
      continue
    }
    set ends {}
    foreach path [find_timing_paths $side $port -path_delay max -unconstrained -group_path_count 100] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $register_inputs $end]
          || ([get_ports -quiet $end] ne "" && $end ni $exempt)} {
        lappend ends $end
      }
    }
    if {[llength $ends]} {
      lappend untimed "$name (to [lindex $ends 0])"
    } else {
      incr unloaded
    }
  }
  if {[llength $untimed]} {
    error "handoff: [llength $untimed] ports lost their constraints in $model_sdc: [lrange $untimed 0 9]"
  }
  puts "handoff: $timed data ports of $mode constrained, $unloaded reach no register or port"
}

# ----------------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------------
# Routed timing of the checked arcs under the mode's constraints less the
# driving cells, from the timer's reports. They are taken ahead of the
# model, because this timer found no path from some input ports once
# write_timing_model had run. The model carries no derate (the writer sets
# them aside), so the figures are taken as signed off and again without
# derates, and the check holds the model to the second set.
if {"liberty" in $views} {
  set outputs [get_ports {phy_tx_valid phy_tx_sop phy_tx_data[0] phy_tx_data[15]
                          apb_prdata[0] apb_prdata[31] apb_pready}]
  set inputs  [get_ports {phy_tx_ready phy_rx_valid phy_rx_symbol[0] phy_rx_symbol[15]
                          fe_c0_valid fe_c3_i[0] apb_psel apb_pwdata[0]}]

  proc routed_checks {figures derate outputs inputs forwarded_ports} {
    set entries {}
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach delay {max min} {
          with_output_to_variable json \
            [list report_checks -${edge}_to $port -path_delay $delay -format json -digits 6]
          set json [string range $json [string first "\{\"checks\"" $json] end]
          set kind [expr {$delay eq "max" ? "clock_to_output" : "clock_to_output_min"}]
          lappend entries [format {{"kind": "%s", "port": "%s", "edge": "%s", "derate": "%s", "report": %s}} \
            $kind [get_full_name $port] $edge $derate $json]
        }
      }
    }
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach delay {max min} {
          with_output_to_variable json \
            [list report_checks -${edge}_from $port -path_delay $delay -format json -digits 6]
          set json [string range $json [string first "\{\"checks\"" $json] end]
          set kind [expr {$delay eq "max" ? "setup" : "hold"}]
          lappend entries [format {{"kind": "%s", "port": "%s", "edge": "%s", "derate": "%s", "report": %s}} \
            $kind [get_full_name $port] $edge $derate $json]
        }
      }
    }

    # Arrival of the forwarded clock at its port, from each edge of the master
    dict for {port master} $forwarded_ports {
      set clock  [get_clocks $master]
      set period [get_property $clock period]
      with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
      if {![regexp "\\($master \\^\\) r \[0-9.\]+:(\[0-9.\]+) f ---:---" $text -> rise]
          || ![regexp "\\($master v\\) r ---:--- f \[0-9.\]+:(\[0-9.\]+)" $text -> fall]} {
        error "handoff: $master does not reach $port as a positive unate clock:\n$text"
      }
      lappend entries [format {{"kind": "forwarded_clock", "port": "%s", "clock": "%s", "derate": "%s", "rise": %.3f, "fall": %.3f}} \
        $port $master $derate $rise [expr {$fall - $period / 2.0}]]
    }
    puts $figures [join $entries ",\n"]
  }

  set figures [open $handoff_dir/work/${session}_routed.json w]
  puts $figures "\{\"mode\": \"$mode\", \"corner\": \"$corner\", \"arcs\": \["
  routed_checks $figures signoff $outputs $inputs $forwarded_ports
  puts $figures ","
  unset_timing_derate
  routed_checks $figures none $outputs $inputs $forwarded_ports
  puts $figures "\]\}"
  close $figures
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The writer sets the port loads aside but builds its clock-to-output tables
# on arrivals timed with them, which counted the load twice (23 ps more on
# phy_tx_valid at SS and 10 fF). The loads are taken off and the parasitics
# read again, since set_load alone after the first timing left the same
# 23 ps.
if {"liberty" in $views} {
  set_load 0.0 [all_outputs]
  read_spef $layout_spef

  set model_lib $handoff_dir/${top}_${session}.lib
  write_timing_model -library_name ${top}_${session} -cell_name $top $model_lib

  set model_file [open $model_lib r]
  set model_text [read $model_file]
  close $model_file

  # Supply pins
  # The model gives the supply ports as plain input pins, which are rewritten
  # as supply pins at the library's voltage. A supply pin that carries arcs
  # is left an input, and the checks reject it.
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model_text -> voltage]} {
    error "handoff: no nominal voltage in $model_lib"
  }
  set voltage_maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set supply [$bterm getName]
    switch [$bterm getSigType] {
      POWER   { set pg_type primary_power;  set level $voltage }
      GROUND  { set pg_type primary_ground; set level 0.0 }
      default { continue }
    }
    append voltage_maps "  voltage_map($supply, $level);\n"
    set pin_group [string map [list NAME $supply] {pin\("NAME"\) \{[^{}]*\}}]
    set pg_pin    [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" \
                     $supply $supply $pg_type]
    regsub $pin_group $model_text $pg_pin model_text
  }
  regsub {(nom_voltage\s*:[^\n]*\n)} $model_text "\\1$voltage_maps" model_text

  # Forwarded clock arc
  # The writer gives phy_clk a clock-to-output arc for each edge of the
  # master. Only the rise after the rising edge and the fall after the
  # falling edge are paths. The other two tables hold no path, and one of
  # them reads minus half a period. The two real tables are merged into one
  # positive unate arc, through which the chip propagates the master clock
  # to phy_clk.
  proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { return $index } }
      }
    }
    error "handoff: unbalanced group in the timing model"
  }
  dict for {port master} $forwarded_ports {
    set pin_start [string first "pin(\"$port\")" $model_text]
    if {$pin_start < 0} {
      error "handoff: no pin $port in $model_lib"
    }
    set pin_end [group_end $model_text [string first "\{" $model_text $pin_start]]
    set pin_text [string range $model_text $pin_start $pin_end]
    set kept {}
    set tables {}
    set position 0
    while {[set timing_start [string first "timing()" $pin_text $position]] >= 0} {
      set timing_end [group_end $pin_text [string first "\{" $pin_text $timing_start]]
      set timing [string range $pin_text $timing_start $timing_end]
      set position [expr {$timing_end + 1}]
      if {![regexp "related_pin : \"$master\";" $timing]
          || ![regexp {timing_type : (rising|falling)_edge;} $timing -> edge]} {
        append kept "      $timing\n"
        continue
      }
      set wanted [expr {$edge eq "rising" ? {cell_rise rise_transition} : {cell_fall fall_transition}}]
      foreach table $wanted {
        if {![regexp "$table\\(\[^)\]*\\) \\{\[^{}\]*\\}" $timing group]} {
          error "handoff: no $table in the $edge edge arc of $port"
        }
        dict set tables $table $group
      }
    }
    if {[dict size $tables] != 4} {
      error "handoff: $port has no clock-to-output arcs from both edges of $master"
    }
    set merged "      timing() {\n        related_pin : \"$master\";\n"
    append merged "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      append merged "        [dict get $tables $table]\n"
    }
    append merged "      }\n"
    set pin_head [string trimright [string range $pin_text 0 [string first "timing()" $pin_text]-1]]
    set pin_text "$pin_head\n$kept$merged    \}"
    set model_text [string replace $model_text $pin_start $pin_end $pin_text]
  }

  set model_file [open $model_lib w]
  puts -nonewline $model_file $model_text
  close $model_file
  puts "handoff: wrote $model_lib"
}

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# In a session of its own, since a model that the timer has just written
# stays loaded under its library name and would not be read again
if {"readback" in $views} {
  read_lef $tech_lef
  read_lef $handoff_dir/$top.lef
  foreach model_lib [lsort [glob $handoff_dir/${top}_*.lib]] {
    read_liberty $model_lib
  }
  foreach library [get_libs ${top}_*] {
    set model_pins [get_lib_pins -quiet [get_name $library]/$top/*]
    if {![llength $model_pins]} {
      error "handoff: [get_name $library] holds no $top with pins"
    }
    puts "handoff: [get_name $library] read back, $top with [llength $model_pins] pins"
  }
}
