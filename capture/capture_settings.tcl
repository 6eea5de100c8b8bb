# ----------------------------------------------------------------------------
# capture_settings.tcl : settings of the release 1.2 hold fix
# ----------------------------------------------------------------------------

set released_pnr         $build_dir/eco/pnr
set capture_dir          $build_dir/capture
set capture_pnr          $capture_dir/pnr
set capture_sdc          constraints/capture.sdc
file mkdir $capture_pnr

# Capture hold is fixed at FF to this slack, in ps, which covers the
# difference between this extraction and the sign-off's (1.2 ps on run
# cap_first) and the reroute of the touched nets
set capture_hold_target  5.0
set capture_delay_cell   BUFx2_ASAP7_75t_R
set capture_max_chain    3

# Fillers cleared around each new cell before legalization, in um
set capture_window_x     1.5
set capture_window_y     0.54

# One corner a session, so that no other corner's delays mix into the
# fast one's hold
proc open_capture_stage {odb corner} {
  global lib_dir vt_flavors macro_lib tech_lef macro_lef platform dont_use clock_wire_layer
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
  read_db $odb
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
}

proc save_capture_stage {name} {
  global capture_pnr
  write_db $capture_pnr/$name.odb
  write_def $capture_pnr/$name.def
}
