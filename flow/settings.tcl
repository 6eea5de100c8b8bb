# ----------------------------------------------------------------------------
# settings.tcl : layout settings of bindweed_iqs by stage
# ----------------------------------------------------------------------------

set top                  bindweed_iqs
set platform             $::env(FLOW_HOME)/platforms/asap7
set lib_dir              $platform/lib/NLDM
set build_dir            $::env(BUILD_DIR)
set pnr_dir              $build_dir/pnr
set netlist              $build_dir/synth/$top.v
set flow_sdc             $::env(FLOW_SDC)

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_flavors           {R L SL}
set tech_lef             $platform/lef/asap7_tech_1x_201209.lef
set macro_lef            $platform/lef/fakeregfile_128x64.lef
set macro_lib            $lib_dir/fakeregfile_128x64.lib
set macro_master         fakeregfile_128x64
set site                 asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R
set dont_use             {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDF*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Frozen outline. The synthesis at TAPS = 5 (commit setting TAPS to 5) gave
# 50,262 cells of about 7,177 um2 by LEF sizes and eight macros of
# 2,247.2 um2. The core holds them at 54 %, 1.6 wide to 1 high, on the site
# grid (387 rows of 0.27 um, 3,096 sites of 0.054 um).
set core_width           167.184
set core_height          104.49
set core_margin          2.16
# M1 carries only the cells' own pins. Router wires on M1 over a cell's V0
# broke the deck's V0.M1.AUX.3 width rule in windows of run r05.
set signal_layers        M2-M7
set clock_layers         M4-M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_depth            0.4
# Front end over the west two thirds of the north edge, PHY over the east third
set north_split          0.667

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_halo           1.5
set macro_channel        6.0
set link_share           0.333

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.018
set m5_width             0.312
set m5_pitch             5.4
set m6_width             0.288
set m6_pitch             5.4
set m7_width             0.544
set m7_pitch             10.8
set mesh_width           1.6
set mesh_pitch           21.6
# M8 at half the mesh pitch: each 33.6 um register file then has three M8
# straps of each net over it, and its M7 runs reach the mesh within 5.4 um.
# M9, whose straps are the block pins, stays at the mesh pitch.
set m8_pitch             10.8
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114
# Whether the macro grid keeps the core M5 and M7 straps out of the pin
# channels as well as off the macros
set macro_grid_channel   0
# Register-file straps, placed from each macro's lower left corner (8.36 um
# wide). M5 lands on every M4 supply pin with four straps of each net, M7
# takes them up to M8 with two of each net. Both stay 0.35 um and more
# inside the pin edge.
set macro_m5_width       0.312
set macro_m5_pitch       2.09
set macro_m5_offset      0.52
set macro_m7_width       0.544
set macro_m7_pitch       4.18
set macro_m7_offset      1.045

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance         25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains          8
set scan_flop_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synchronizer stages, reset synchronizers and the gear-mux flops stay plain
set scan_exclude         {{\.stage[12](\[[0-9]+\])?\$} {^u_clocks\.}}
set test_mux_pattern     {^u_clocks\.u_([a-z]+)_test_mux\.}
set scan_buffer          BUFx4_ASAP7_75t_R
set scan_fanout          24

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# None unless a release lists areas for them. Scan and the checks pass over
# every cell whose name starts with the prefix.
set spare_prefix         spare_
set spare_areas          {}
set spare_cluster        {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62
set place_seed           1
# Link clock root beside its pins, in a fence 8 um deep from the core edge
set link_clock_pins      {lclk_hs lclk_ls link_rst_n}
set link_root_cells      {^u_clocks\.(u_gear|u_gear_reset|u_link_test_mux|u_link_reset)\.}
set link_root_width      8.0
set link_root_margin     4.0
# Registers of these ports are fenced in a band along their edge for the
# global placement, none unless a release names them
set port_register_ports  {}
set port_register_depth  4.0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Slow and fast libraries of the same flavours; the register file has its
# typical view only and serves both.
set corners              {slow SS fast FF}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers        {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer    BUFx16f_ASAP7_75t_SL
set macro_clock_buffer   BUFx8_ASAP7_75t_SL
set clock_wire_layer     M5
set clock_max_slew       50
set clock_max_skew       40
set clock_cluster_size   32
set macro_clock_pins     {wclk rclk}
# Clock gate master for gates that drive a register-file clock pin, if any
set macro_clock_gate     {}
# Feed register-file clocks only beside leaves at the tree's full depth
set macro_clock_deepest  0
set phy_clock_buffer     u_clocks.u_phy_clk_buffer
# Link clock cells kept from synthesis, swapped for flavours whose rise and
# fall delays are closer, so that the high-gear pulse keeps its width
set link_clock_cells     {
  u_clocks.u_gear.u_or.u_or        OR2x2_ASAP7_75t_SL
  u_clocks.u_link_test_mux.u_mux   AO22x2_ASAP7_75t_SL
  u_clocks.u_phy_clk_buffer        BUFx4f_ASAP7_75t_SL
}
set port_buffer          BUFx3_ASAP7_75t_R
set setup_margin         10
set hold_margin          20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment     0.25
set route_seed           0
set macro_pin_keepout    0.15
set macro_edge_keepout   0.054

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Decap cells carry M1 inside, which signal routes on M1 may pass, so the
# rows are closed with plain fillers after routing. Each gap takes the
# threshold flavour of its neighbours.
set filler_masters       {}
foreach flavor $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------
proc read_libraries {} {
  global lib_dir vt_flavors macro_lib tech_lef macro_lef platform dont_use
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  read_liberty $macro_lib
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $macro_lef
}

proc open_stage {name} {
  global pnr_dir flow_sdc platform dont_use
  read_libraries
  read_db $pnr_dir/$name.odb
  read_sdc $flow_sdc
  source $platform/setRC.tcl
  # The platform gives the mesh layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use
}

proc save_stage {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
}

# Both corners, for the stages from the clock tree on
proc open_corner_stage {name} {
  global pnr_dir flow_sdc platform dont_use lib_dir vt_flavors corners macro_lib \
    tech_lef macro_lef clock_wire_layer
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach flavor $vt_flavors {
      set vt ${flavor}VT
      foreach group {AO INVBUF OA SIMPLE} {
        set slow_lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        read_liberty -corner $corner [string map [list _SS_ _${process}_] $slow_lib]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $macro_lib
  }
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_db $pnr_dir/$name.odb
  read_flow_constraints
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # The platform's clock wire is far more resistive than the M5 that the tree uses
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
}

# The flow constraints, and those of modes that the flow repairs beside them
set flow_extra_sdcs      {}

proc read_flow_constraints {} {
  global flow_sdc flow_extra_sdcs
  read_sdc $flow_sdc
  foreach sdc $flow_extra_sdcs {
    read_sdc $sdc
  }
}

# A release with settings of its own overrides the values above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# Steps of the layout tool's own, where tools/ gives them. A hook returns
# extra options for the command that follows it.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[info procs pnr_hook_$name] eq ""} {
    return {}
  }
  return [pnr_hook_$name]
}
