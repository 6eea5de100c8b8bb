# ----------------------------------------------------------------------------
# eco_settings.tcl : settings of the release 1.1 ECO stages
# ----------------------------------------------------------------------------

set eco_dir              $build_dir/eco
set eco_pnr              $eco_dir/pnr
set eco_patch            $eco_dir/diff/patch.tcl
file mkdir $eco_pnr

# Fillers cleared around each new cell before legalization, in um
set eco_window_x         1.5
set eco_window_y         0.54

proc save_eco_stage {name} {
  global eco_pnr
  write_db $eco_pnr/$name.odb
  write_def $eco_pnr/$name.def
}

# An ECO stage opens the one before it, with both corners
proc open_eco_stage {name} {
  global pnr_dir eco_pnr
  set released_dir $pnr_dir
  set pnr_dir $eco_pnr
  open_corner_stage $name
  set pnr_dir $released_dir
}
