# ----------------------------------------------------------------------------
# handoff.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set views       $::env(HANDOFF_VIEWS)
set handoff_dir $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
# One corner a session, so that each timing model holds that corner alone
if {"layout" in $views || "liberty" in $views} {
  set corner      $::env(HANDOFF_CORNER)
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
}

# ----------------------------------------------------------------------------
# Abstract, netlist and pins
# ----------------------------------------------------------------------------
if {"layout" in $views} {
  # Each used layer is covered whole, so that nothing of the chip routes
  # through the block. The supply pins on M9 stay pins.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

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
# Timing model
# ----------------------------------------------------------------------------
# The driving cells of the mode's constraints are left out: on a clock port
# a driver's delay would be counted into every arc of the model, and the
# chip adds its own driver again. They are put back afterwards to measure
# the routed timing under the mode's constraints as signed off.
if {"liberty" in $views} {
  read_spef $layout_spef
  set ::clock_tree_built 1

  set model_sdc   $handoff_dir/work/[file rootname [file tail $mode_sdc]]_model.sdc
  set driver_sdc  $handoff_dir/work/[file rootname [file tail $mode_sdc]]_drivers.sdc
  set source      [open $mode_sdc r]
  set model_out   [open $model_sdc w]
  set driver_out  [open $driver_sdc w]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      puts $driver_out $line
    } else {
      puts $model_out $line
    }
  }
  close $source
  close $model_out
  close $driver_out
  read_sdc $model_sdc

  # A clock generated on an output port would give the model an arc from the
  # port to itself. It is removed, so that the port is timed from its source
  # clock, and the chip defines the forwarded clock at its own level.
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""
          && [get_property $source direction] eq "output"} {
        puts "handoff: forwarded clock [get_name $clock] left to the chip"
        delete_generated_clock $clock
        break
      }
    }
  }

  report_worst_slack -max -digits 1

  # Clock to output of the probe port, from the launching clock's edge
  set probe_port phy_tx_valid
  set figures [open $handoff_dir/work/timing_$corner.figures w]
  proc clock_to_output {figures label port} {
    foreach edge {rise fall} {
      set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
      if {![llength $path]} {
        error "handoff: no timed path to $port"
      }
      set clock [get_name [get_property $path startpoint_clock]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts $figures [format "%s %s %s %s %.2f" $label $port $clock $edge $arrival]
    }
  }
  clock_to_output $figures model $probe_port
  report_checks -to [get_ports $probe_port] -path_delay max -format full_clock_expanded -digits 2

  set model_lib $handoff_dir/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $model_lib

  # The model gives the supply ports as plain input pins, which are rewritten
  # as supply pins at the library's voltage. A supply pin that carries arcs
  # is left an input, and the checks reject it.
  set model_file [open $model_lib r]
  set model_text [read $model_file]
  close $model_file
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
  set model_file [open $model_lib w]
  puts -nonewline $model_file $model_text
  close $model_file

  read_sdc $driver_sdc
  clock_to_output $figures routed $probe_port
  report_checks -to [get_ports $probe_port] -path_delay max -format full_clock_expanded -digits 2
  close $figures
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
