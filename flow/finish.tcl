# ----------------------------------------------------------------------------
# finish.tcl : fillers, final checks and final database
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
open_corner_stage 12_detail_route

filler_placement $filler_masters
global_connect
check_placement
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "finish: $supply grid is not connected"
  }
}

save_stage 13_finish
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef
report_design_area
report_cell_usage > $pnr_dir/cell_usage_final.rpt
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner > $pnr_dir/clock_skew_final_$corner.rpt
  report_clock_latency -corner $corner > $pnr_dir/clock_latency_final_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/limits_final.rpt
report_worst_slack -min
report_tns -min
set timing_report $pnr_dir/timing_final.rpt
source [file dirname [info script]]/timing.tcl
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_hold_final.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_final.rpt
