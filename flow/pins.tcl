# ----------------------------------------------------------------------------
# pins.tcl : port placement by edge and data-flow order
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_libraries
read_db $pnr_dir/1_floorplan.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# Ports whose names match, with bus bits in ascending order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index -1
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $name $index]
    }
  }
  if {$found eq {}} {
    error "pins: no port matches $pattern"
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Spread ports evenly along one edge between two offsets in microns.
# North runs west to east, west and east run north to south.
proc place_edge {edge names from to} {
  global die_x die_y pin_depth pin_layer_vertical pin_layer_horizontal
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set offset [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set layer $pin_layer_vertical
        set location [list $offset [expr {$die_y - $pin_depth / 2}]]
        set size [list 0.024 $pin_depth]
      }
      west {
        set layer $pin_layer_horizontal
        set location [list [expr {$pin_depth / 2}] [expr {$die_y - $offset}]]
        set size [list $pin_depth 0.024]
      }
      east {
        set layer $pin_layer_horizontal
        set location [list [expr {$die_x - $pin_depth / 2}] [expr {$die_y - $offset}]]
        set size [list $pin_depth 0.024]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set front_end {}
foreach carrier {0 1 2 3} {
  lappend front_end {*}[ports fe_c${carrier}_i*] {*}[ports fe_c${carrier}_q*] {*}[ports fe_c${carrier}_valid]
}
set phy [ports phy_clk]
lappend phy {*}[ports phy_tx_data*]
foreach flag {sop eop abort valid ready} {
  lappend phy {*}[ports phy_tx_$flag]
}
lappend phy {*}[ports phy_rx_symbol*] {*}[ports phy_rx_valid]

set split [expr {$die_x * $north_split}]
place_edge north $front_end $core_margin $split
place_edge north $phy $split [expr {$die_x - $core_margin}]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
set apb {}
foreach pattern {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                 apb_prdata* apb_pready apb_pslverr} {
  lappend apb {*}[ports $pattern]
}
set test {}
foreach pattern {scan_clk scan_en test_mode scan_in* scan_out*} {
  lappend test {*}[ports $pattern]
}
set dfe [concat [ports dfe_clk] [ports dfe_rst_n]]
place_edge west [concat $apb $test $dfe] $core_margin [expr {$die_y - $core_margin}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
set link [concat [ports lclk_hs] [ports lclk_ls] [ports link_rst_n]]
place_edge east $link [expr {$die_y * 0.4}] [expr {$die_y * 0.6}]

# Every port must have been placed by the lists above
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] is not placed"
  }
}

save_stage 2_pins
