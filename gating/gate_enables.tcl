# ----------------------------------------------------------------------------
# gate_enables.tcl : register-file gate enable slack of one mode
# ----------------------------------------------------------------------------
set mode        $::env(GATE_MODE)
set corner      $::env(GATE_CORNER)
set layout_def  $::env(GATE_DEF)
set layout_spef $::env(GATE_SPEF)
# The mode constraints are in MODE_SDC_DIR where a release names its own
set sdc_dir     [expr {[info exists ::env(MODE_SDC_DIR)] && $::env(MODE_SDC_DIR) ne "" ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc    $sdc_dir/$mode.sdc
set figures_out $::env(GATE_FIGURES)

foreach file [list $layout_def $layout_spef $mode_sdc] {
  if {![file readable $file]} {
    error "gate_enables: cannot read $file"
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

# The timer passes no edge through a gate whose test enable is held at 1,
# so in shift scan_en is released and its own budget times both enables
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Gates of the register-file clock pins
# ----------------------------------------------------------------------------
set gates {}
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin_name {wclk rclk} {
    set pin [get_pins [get_full_name $macro]/$pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      error "gate_enables: [get_full_name $pin] has no register-file clock gate"
    }
    lappend gates [list [get_full_name $macro]/$pin_name [get_full_name $gate]]
  }
}

# ----------------------------------------------------------------------------
# Slack at each enable
# ----------------------------------------------------------------------------
proc worst_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return untimed
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack]}]]
}

set figures [open $figures_out w]
puts $figures "mode $mode corner $corner gates [llength $gates]"
foreach item $gates {
  lassign $item macro_pin gate
  foreach enable {ENA SE} {
    set pin [get_pins $gate/$enable]
    puts $figures [format "gate %s %s %s setup %s hold %s" $macro_pin $gate $enable \
      [worst_slack $pin max] [worst_slack $pin min]]
  }
}
close $figures
