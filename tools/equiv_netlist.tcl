# ----------------------------------------------------------------------------
# equiv_netlist.tcl : placed netlist for the equivalence check
# ----------------------------------------------------------------------------
set placed_db  $::env(PLACED_ODB)
set netlist    $::env(EQUIV_NETLIST)
set scan_ports {scan_out*}

read_db $placed_db
set block [ord::get_db_block]

# Taps and other cells without signal pins have no logic to compare
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only $master
  }
}
puts "equiv_netlist: left out $physical_only"

write_verilog -remove_cells $physical_only [file rootname $netlist]_full.v

# The RTL ties the scan outputs low, so they are compared on a copy without them
foreach bterm [$block getBTerms] {
  foreach pattern $scan_ports {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
write_verilog -remove_cells $physical_only $netlist
