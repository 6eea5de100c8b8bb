# ----------------------------------------------------------------------------
# macros.tcl : register-file placement, halos and row cuts
# ----------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_libraries
read_db $pnr_dir/2_pins.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

# Macros by master, grouped by the unit that owns them
set fifo_macros {}
set ring_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_fifo([0-9]+)\.} $name -> index]} {
    lappend fifo_macros [list $name $index]
  } elseif {[regexp {^u_ring\.u_bank([0-9]+)\.} $name -> index]} {
    lappend ring_macros [list $name $index]
  } else {
    error "macros: $name belongs to no known unit"
  }
}
set fifo_macros [lmap item [lsort -integer -index 1 $fifo_macros] {lindex $item 0}]
set ring_macros [lmap item [lsort -integer -index 1 $ring_macros] {lindex $item 0}]
if {[llength $fifo_macros] != 4 || [llength $ring_macros] != 4} {
  error "macros: expected four FIFO and four ring macros"
}

# ----------------------------------------------------------------------------
# Rows of macros
# ----------------------------------------------------------------------------
# Each pair faces its pin edges across one channel: the west macro is
# mirrored (MY), so its pins turn east, and the east one stays R0. Pairs
# stand back to back, with the two halos between them.
set master      [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set pair_width  [expr {2 * $macro_width + $macro_channel}]
set row_width   [expr {2 * $pair_width + 2 * $macro_halo}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_row {names x0} {
  global macro_width macro_channel pair_width macro_halo core_ly
  set index 0
  foreach name $names {
    set pair [expr {$index / 2}]
    set x [expr {$x0 + $pair * ($pair_width + 2 * $macro_halo)}]
    if {$index % 2} {
      set x [expr {$x + $macro_width + $macro_channel}]
      set orientation R0
    } else {
      set orientation MY
    }
    place_macro -macro_name $name -location [list [snap $x 0.054] $core_ly] \
      -orientation $orientation -exact
    set_macro_halo -macro_name $name \
      -halo [list [expr {$macro_channel / 2}] $macro_halo $macro_halo $macro_halo]
    incr index
  }
}

# The replay banks close the link third against the east edge, and the FIFOs
# stand west of them, across the border of the front-end area.
set ring_x0 [expr {$core_ux - $row_width}]
set fifo_x0 [expr {$ring_x0 - 2 * $macro_halo - $row_width}]
place_row $ring_macros $ring_x0
place_row $fifo_macros $fifo_x0

set link_border [expr {$core_lx + (1.0 - $link_share) * ($core_ux - $core_lx)}]
puts [format "macros: FIFO row %.2f to %.2f um, ring row %.2f to %.2f um, link area from %.2f um" \
  $fifo_x0 [expr {$fifo_x0 + $row_width}] $ring_x0 [expr {$ring_x0 + $row_width}] $link_border]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces left inside a pin channel are removed, so the channel carries
# routes only and no short row is left without a tap.
set macro_boxes {}
foreach inst [concat $fifo_macros $ring_macros] {
  set box [[$block findInst $inst] getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set ly [$box yMin]
  set uy [$box yMax]
  set beside_left  0
  set beside_right 0
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$uy <= $my0 || $ly >= $my1} {
      continue
    }
    if {$lx >= $mx1 && $lx - $mx1 < [ord::microns_to_dbu [expr {$macro_channel + 0.1}]]} {
      set beside_left 1
    }
    if {$ux <= $mx0 && $mx0 - $ux < [ord::microns_to_dbu [expr {$macro_channel + 0.1}]]} {
      set beside_right 1
    }
  }
  if {$beside_left && $beside_right} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "macros: $removed row pieces removed from the channels"

save_stage 3_macros
