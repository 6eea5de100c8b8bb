# ----------------------------------------------------------------------------
# taps.tcl : well taps and end caps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_libraries
read_db $pnr_dir/4_pdn.odb

# The macro stage has cut the rows with their halos, and tapcell trims them
# only to make room for the end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
global_connect

# A row piece without a tap would leave its cells unbiased
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    incr bare
  }
}
puts "taps: [llength [$block getRows]] row pieces, $bare without a tap"
if {$bare} {
  error "taps: $bare row pieces have no tap"
}

# Spare cells go in before placement, clear of the taps
if {[llength $spare_areas]} {
  source [file dirname [info script]]/spares.tcl
}

save_stage 5_taps
