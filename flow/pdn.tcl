# ----------------------------------------------------------------------------
# pdn.tcl : rails, straps and top mesh
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_libraries
read_db $pnr_dir/3_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the cut spacing of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Each macro draws its current (about 10 mA a net at 7 mW) over its M4
# supply pins. Its own M5 straps land on every pin and join the core M6
# straps, which stay whole over the macros; its own M7 straps join those M6
# straps and the core M8 straps above. The core M5 and M7 straps give way
# over the macro outline only, where they fed nothing but the macro.
if {!$macro_grid_channel} {
  define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -orient {R0 MY} -halo 0
  set macro_grids {macros}
} else {
  # The keep-out reaches half a pin channel beyond the pin edge, west of an
  # R0 macro and east of a mirrored one, and up to the first row above the
  # north edge, so no core M5 or M7 strap crosses a channel or its mouth.
  # The macros stand on the core's south edge.
  set half_channel [expr {$macro_channel / 2}]
  set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getHeight]]
  set north_gap [expr {ceil($macro_height / $row_height - 1e-6) * $row_height - $macro_height}]
  define_pdn_grid -name macros_r0 -macro -cells $macro_master -voltage_domains CORE \
    -orient {R0} -halo [list $half_channel 0 0 $north_gap]
  define_pdn_grid -name macros_my -macro -cells $macro_master -voltage_domains CORE \
    -orient {MY} -halo [list 0 0 $half_channel $north_gap]
  set macro_grids {macros_r0 macros_my}
}
foreach grid $macro_grids {
  add_pdn_stripe -grid $grid -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset $macro_m5_offset
  add_pdn_stripe -grid $grid -layer M7 -width $macro_m7_width -pitch $macro_m7_pitch \
    -offset $macro_m7_offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

save_stage 4_pdn
