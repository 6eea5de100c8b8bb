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
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -orient {R0 MY} -halo 0
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset $macro_m5_offset
add_pdn_stripe -grid macros -layer M7 -width $macro_m7_width -pitch $macro_m7_pitch \
  -offset $macro_m7_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

save_stage 4_pdn
