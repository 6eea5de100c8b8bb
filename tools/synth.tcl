# ----------------------------------------------------------------------------
# synth.tcl : gate synthesis of bindweed_iqs
# ----------------------------------------------------------------------------
lassign $argv rtl_dir sdc_file out_dir
set top      bindweed_iqs
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macro view (ns) goes last.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Small drives and fractional cells congest the pin tracks. DFFHQx4 and
# DFFLQx4 have no scan twin, and scan and clock-gate cells are placed by the
# layout flow or written in the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the layout and the RTL
# can be compared register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top [lsort [glob $rtl_dir/*.sv]]
link_design $top

# Instantiated kit cells (clock gates, clock OR, test muxes) stay as written
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set_dont_touch $kit_cells

# The layout keeps the same cells untouched
file mkdir $out_dir
set kept [open $out_dir/dont_touch.txt w]
foreach cell $kit_cells {
  puts $kept [get_full_name $cell]
}
close $kept

# The SDC sources the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stages guide the equivalence proof and leave the netlist as it is
synthesize -stages $out_dir/stages
report_results

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/wns.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
