# ----------------------------------------------------------------------------
# route_estimate.tcl : global route of the placed block, report only
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 9_detail_place

global_route -allow_congestion -congestion_report_file $pnr_dir/congestion_place.rpt -verbose
estimate_parasitics -global_routing
set timing_report $pnr_dir/timing_route_estimate.rpt
source [file dirname [info script]]/timing.tcl
