# ----------------------------------------------------------------------------
# detail.tcl : repair, legal placement and placed timing
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 8_scan_stitch

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
set timing_report $pnr_dir/timing_place_unrepaired.rpt
source [file dirname [info script]]/timing.tcl

# Setup only: hold is repaired once the clock tree is built
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement

save_stage 9_detail_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
puts -nonewline "detail: HPWL in um "
ord::report_hpwl
set timing_report $pnr_dir/timing_place.rpt
source [file dirname [info script]]/timing.tcl
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_place.rpt
