# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routes on the global guides
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
open_corner_stage 11_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $pnr_dir/drc_route.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -or_seed $route_seed -verbose 1

# Timing repair on the extracted routes, where the tool has one
run_hook post_detail_route

# The keep-outs beside the register-file pins have served
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M1 M2 M3 M5}} {
    odb::dbObstruction_destroy $obstruction
  }
}

save_stage 12_detail_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database and DEF are written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/12_detail_route.spef
read_spef $pnr_dir/12_detail_route.spef
report_design_area
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner > $pnr_dir/clock_skew_detail_$corner.rpt
  report_clock_latency -corner $corner > $pnr_dir/clock_latency_detail_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/limits_detail.rpt
report_worst_slack -min
report_tns -min
set timing_report $pnr_dir/timing_detail.rpt
source [file dirname [info script]]/timing.tcl
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_hold_detail.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_detail.rpt
