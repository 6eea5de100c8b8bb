# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

open_stage 7_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# the test clock mux at the root of its domain.
proc clock_domain {inst} {
  global test_mux_pattern
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set source [$driver getInst]
    if {[regexp $test_mux_pattern [plain [$source getName]] -> domain]} {
      return $domain
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [plain [$inst getName]]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq {}} {
    error "scan_stitch: no test clock mux found behind [plain [$inst getName]]"
  }
  dict lappend domain_flops $domain $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest, so the longest chain is as short as it can be.
set chain_count {}
dict for {domain flops} $domain_flops {
  dict set chain_count $domain 1
}
if {[dict size $chain_count] > $scan_chains} {
  error "scan_stitch: [dict size $chain_count] clock domains for $scan_chains chains"
}
for {set assigned [dict size $chain_count]} {$assigned < $scan_chains} {incr assigned} {
  set longest {}
  set longest_length 0
  dict for {domain count} $chain_count {
    set length [expr {double([llength [dict get $domain_flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# Flops of a domain are cut into vertical strips of equal count, one chain a
# strip, and each strip is walked in bands of rows, turning at every band.
set band [ord::microns_to_dbu 4.32]
set chains {}
foreach domain [lsort [dict keys $domain_flops]] {
  set placed {}
  foreach inst [dict get $domain_flops $domain] {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count  [dict get $chain_count $domain]
  set size   [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last  [expr {($strip + 1) * $size / $count - 1}]
    set walk {}
    foreach item [lrange $placed $first $last] {
      lassign $item inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend walk [list $inst $row $key]
    }
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -decreasing -index 1 $walk]
    lappend chains [list $domain [lmap item $walk {lindex $item 0}]]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. Each port is taken off its tie
# net and driven by a buffer from the last flop of its chain.
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

set buffer_master [$db findMaster $scan_buffer]
set unnamed 0
set index 0
set records {}
foreach chain $chains {
  lassign $chain domain flops
  set in_name  "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  set previous [port_net $in_name]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_qn_$index\_[incr unnamed]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [free_output $out_name]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[center [lindex $flops end]]
  $buffer setPlacementStatus PLACED

  lappend records [list $index $domain $in_name $out_name [lmap inst $flops {plain [$inst getName]}]]
  puts [format "scan_stitch: chain %d, domain %s, %d flops" $index $domain [llength $flops]]
  incr index
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Loads are grouped by place, a buffer at the middle of each group, level by
# level up to the port.
set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend loads $iterm
  }
}
set level 0
while {[llength $loads] > $scan_fanout} {
  set placed {}
  foreach iterm $loads {
    lappend placed [list $iterm {*}[center [$iterm getInst]]]
  }
  set groups [expr {([llength $placed] + $scan_fanout - 1) / $scan_fanout}]
  set columns [expr {max(1, int(sqrt($groups)))}]
  set placed [lsort -integer -index 1 $placed]
  set per_column [expr {([llength $placed] + $columns - 1) / $columns}]
  set next {}
  set number 0
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] \
      [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $slice]} {incr start $scan_fanout} {
      set group [lrange $slice $start [expr {$start + $scan_fanout - 1}]]
      set name "scan_en_buffer_${level}_$number"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_en_${level}_$number"]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr number
    }
  }
  puts "scan_stitch: scan_en level $level, $number buffers"
  set loads $next
  incr level
}
global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $pnr_dir/scan_chains.json w]
puts $out "\{"
puts $out "  \"design\": [json_string $top],"
puts $out "  \"flop_output\": \"QN\","
puts $out "  \"inverting\": true,"
puts $out "  \"scan_enable\": \"scan_en\","
puts $out "  \"chains\": \["
set last [expr {[llength $records] - 1}]
foreach record $records {
  lassign $record index domain in_name out_name names
  puts $out "    \{"
  puts $out "      \"index\": $index,"
  puts $out "      \"domain\": [json_string $domain],"
  puts $out "      \"scan_in\": [json_string $in_name],"
  puts $out "      \"scan_out\": [json_string $out_name],"
  puts $out "      \"length\": [llength $names],"
  puts $out "      \"flops\": \[[join [lmap name $names {json_string $name}] {, }]\]"
  puts $out "    \}[expr {$index == $last ? {} : {,}}]"
}
puts $out "  \]"
puts $out "\}"
close $out

save_stage 8_scan_stitch
