# ----------------------------------------------------------------------------
# spare_list.tcl : spare cells and their clock arrivals in one mode and corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set_thread_count 1

set corner      $::env(SPARE_CORNER)
set mode        $::env(SPARE_MODE)
set layout_def  $::env(SPARE_DEF)
set layout_spef $::env(SPARE_SPEF)
set mode_sdc    $::env(SPARE_SDC)
set list_out    $::env(SPARE_OUT)
foreach file [list $layout_def $layout_spef $mode_sdc] {
  if {![file readable $file]} {
    error "spare_list: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout of the corner
# ----------------------------------------------------------------------------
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
set ::clock_tree_built 1
read_sdc $mode_sdc
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
# Flops give the leaf net, the clock and the rise arrival at the clock pin:
# late at the slow corner, early at the fast one
set block [ord::get_db_block]
set out [open $list_out w]
puts $out "# Spare cells of $top, written by flow/spare_list.tcl from [file tail $layout_def]"
puts $out "# mode $mode ([file tail $mode_sdc]), corner $corner"
puts $out [format "%-18s %-22s %9s %9s %-4s %-28s %-14s %s" \
  name master x_um y_um orient clock_net clock arrival_${mode}_${corner}_ps]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set net_name -
  set clock_name -
  set arrival -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set pin [get_pins $name/CLK]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set clock_name [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] /]
    set which [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
    set value [get_property $pin $which]
    if {$clock_name eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      error "spare_list: no clock arrival at $name/CLK"
    }
    set clock_name $clock_name
    set arrival [format "%.1f" $value]
  }
  puts $out [format "%-18s %-22s %9.3f %9.3f %-4s %-28s %-14s %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $net_name $clock_name $arrival]
  incr count
}
close $out
if {!$count} {
  error "spare_list: no cell named ${spare_prefix}* in $layout_def"
}
puts "spare_list: $count spare cells at $corner"
