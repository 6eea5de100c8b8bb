# ----------------------------------------------------------------------------
# capture_finish.tcl : checks, final database and views of release 1.2
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/capture_settings.tcl

set ::clock_tree_built 1
open_capture_stage $capture_pnr/capture_2_route.odb SS
set block [ord::get_db_block]

global_connect
check_placement
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "capture: $supply grid is not connected"
  }
}

save_capture_stage capture_3_finish
write_db $capture_pnr/final.odb
write_def $capture_pnr/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $capture_pnr/final.spef
report_design_area
report_cell_usage > $capture_pnr/cell_usage_final.rpt

# ----------------------------------------------------------------------------
# Placed view for the floorplan check
# ----------------------------------------------------------------------------
# The floorplan and scan check reads a placed DEF, without fillers and
# without wires, whose points it would count as pins. The database is not
# saved after this.
remove_fillers
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $capture_pnr/capture_placed.def
