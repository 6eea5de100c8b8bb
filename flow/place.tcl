# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 6_scan_swap

# scan_en reaches every scan flop and is buffered by location after the
# chains are stitched, so it is kept out of the placer's repair here.
set_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Link clock root
# ----------------------------------------------------------------------------
# The gear mux, the link test mux and the link reset synchronizers are
# fenced beside the link clock pins on the east edge for the global
# placement. Left free, the placer drew them 130 um west towards the scan
# and configuration ports, so that the link clock crossed the die twice.
# The fence is removed again before the stage is saved.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set pin_ys {}
foreach name $link_clock_pins {
  set box [[$block findBTerm $name] getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set margin [ord::microns_to_dbu $link_root_margin]
set region [odb::dbRegion_create $block link_root]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - [ord::microns_to_dbu $link_root_width]}] \
  [expr {[tcl::mathfunc::min {*}$pin_ys] - $margin}] [$core xMax] [expr {[tcl::mathfunc::max {*}$pin_ys] + $margin}]
set group [odb::dbGroup_create $region link_root]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $link_root_cells [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "place: no cell matches $link_root_cells"
}
puts "place: $members link clock root cells fenced"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The register that drives each named output and every register that takes
# a named input straight from its pin go in a band along the north edge
# under the ports, so that the ports' budgets are not spent on wire.
set port_fence {}
if {[llength $port_register_ports]} {
  set port_xs {}
  set port_members {}
  foreach bterm [$block getBTerms] {
    set named 0
    foreach pattern $port_register_ports {
      set named [expr {$named || [string match $pattern [$bterm getName]]}]
    }
    if {!$named} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] < [$core yMax]} {
      error "place: port [$bterm getName] is not on the north edge"
    }
    lappend port_xs [$box xMin] [$box xMax]

    # Scan flops have only QN, so an inverter or buffer may stand between
    set insts {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      lappend insts $inst
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          set net [$other getNet]
          if {$net ne "NULL" && [$other getSigType] eq "SIGNAL" && [$net getId] != [[$bterm getNet] getId]} {
            lappend insts {*}[lmap next [$net getITerms] {$next getInst}]
          }
        }
      }
    }
    foreach inst $insts {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend port_members $inst
      }
    }
  }
  set port_members [lsort -unique $port_members]
  if {![llength $port_members]} {
    error "place: no register on the ports $port_register_ports"
  }
  set port_fence [odb::dbRegion_create $block port_registers]
  $port_fence setRegionType EXCLUSIVE
  odb::dbBox_create $port_fence [expr {[tcl::mathfunc::min {*}$port_xs] - $margin}] \
    [expr {[$core yMax] - [ord::microns_to_dbu $port_register_depth]}] \
    [expr {[tcl::mathfunc::max {*}$port_xs] + $margin}] [$core yMax]
  set port_group [odb::dbGroup_create $port_fence port_registers]
  foreach inst $port_members {
    $port_group addInst $inst
  }
  puts "place: [llength $port_members] port registers fenced under their ports"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
if {$port_fence ne ""} {
  odb::dbGroup_destroy $port_group
  odb::dbRegion_destroy $port_fence
}

unset_dont_touch [get_nets scan_en]
save_stage 7_global_place
