# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_libraries
read_db $pnr_dir/5_taps.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Names come back with their brackets escaped
proc excluded {name} {
  global scan_exclude spare_prefix
  set plain_name [string map {\\ {}} $name]
  if {[string match ${spare_prefix}* $plain_name]} {
    return 1
  }
  foreach pattern $scan_exclude {
    if {[regexp $pattern $plain_name]} {
      return 1
    }
  }
  return 0
}

# SDFH stores what DFFHQN stores and drives the same QN while SE is low, so
# the swap keeps the logic. Its QN also feeds the next SI, which inverts the
# shift data at every stage.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> plain flavor]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  if {![dict exists $scan_flop_map $plain]} {
    error "scan_swap: no scan twin for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$flavor]

  set pin_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pin_nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict exists $pin_nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $pin_nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan_swap: $swapped flip-flops swapped, $kept kept plain"
if {$swapped == 0} {
  error "scan_swap: no flip-flop was swapped"
}

save_stage 6_scan_swap
