# ----------------------------------------------------------------------------
# cts.tcl : clock trees of every domain
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_corner_stage 9_detail_place
set block [ord::get_db_block]

# Every port that switches gets a buffer of its own, as sign-off asks
buffer_ports -buffer_cell $port_buffer

# Link clock cells
dict for {name master_name} $link_clock_cells {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cts: cannot swap $name to $master_name"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}
detailed_placement

# ----------------------------------------------------------------------------
# Register-file clocks
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the root nets here
# and hung on the register tree once it is built.
#
# A register-file pin behind a clock gate keeps its gate, which is moved
# beside the pin and swapped for a faster master. The gate's clock pin is
# then the one taken off and hung on the tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$macro_clock_gate ne ""} {
      set gate ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
      }
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
      $gate setLocation $pin_x $pin_y
      set iterm [$gate findITerm CLK]
    }
    lappend macro_clocks [list $iterm [$iterm getNet] $pin_x $pin_y]
    $iterm disconnect
  }
}
if {$macro_clock_gate ne ""} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The PHY clock buffer is kept from synthesis and broke the slew limit on
# the root net, so the tree drives it as a leaf of the link tree.
set tree_options [run_hook pre_cts]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$tree_options

# ----------------------------------------------------------------------------
# Register files on the register tree
# ----------------------------------------------------------------------------
# A register-file clock pin loads as much as a whole leaf cluster, so each
# gets a buffer of its own, fed beside the nearest leaf buffer from the net
# above it. It then arrives with the registers.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf nets below a root net, through the buffers that the tree added, each
# with its depth in buffers
proc tree_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        set is_leaf 1
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ne $::phy_clock_buffer} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves [list $net $depth]
    }
  }
  return $leaves
}

set macro_index 0
foreach item $macro_clocks {
  lassign $item iterm root pin_x pin_y
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set best_leaf ""
  set best_distance 0
  set leaves [tree_leaves $root]
  set deepest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}] 0]
  foreach entry $leaves {
    lassign $entry leaf depth
    # A leaf that the tree builder hung near the root is balanced by its own
    # load, and a gate fed beside it arrives far ahead of the registers
    if {$::macro_clock_deepest && $depth < $deepest} {
      continue
    }
    set box [[[net_driver $leaf] getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$best_leaf eq "" || $distance < $best_distance} {
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  if {$best_leaf eq ""} {
    error "cts: no leaf of [$root getName] for $pin_name"
  }
  set leaf_buffer [[net_driver $best_leaf] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed
  if {$macro_clock_gate ne ""} {
    [$iterm getInst] setDoNotTouch 1
  } else {
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
      -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  }
  puts [format "cts: %s fed from %s beside %s" $pin_name [$feed getName] [$leaf_buffer getName]]
  incr macro_index
}
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers, so the
# constraints are read again over the built tree.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

run_hook post_cts
estimate_parasitics -placement
report_clock_skew -corner slow > $pnr_dir/clock_skew_cts_unrepaired.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 10_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
foreach corner [dict keys $corners] {
  report_clock_skew -corner $corner > $pnr_dir/clock_skew_cts_$corner.rpt
  report_clock_latency -corner $corner > $pnr_dir/clock_latency_cts_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/limits_cts.rpt
report_worst_slack -min
report_tns -min
set timing_report $pnr_dir/timing_cts.rpt
source [file dirname [info script]]/timing.tcl
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_hold_cts.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/paths_cts.rpt
