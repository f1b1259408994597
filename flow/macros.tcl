set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

source $::env(FLOW_DIR)/placement_procs.tcl

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# QUEUE BAND
# The queues' share of the flops sets the height of the band that holds their two macro rows,
# the strip along the north edge and the channel between the rows. The macros are turned (R270)
# so that their pins face north: the egress logic of the north row lies in the strip, that of
# the south row in the channel.
set flops 0
set queue_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr flops
    if {[string match g_queue* [$inst getName]]} {
      incr queue_flops
    }
  }
}
set band [expr {($core_top - $core_bottom) * $queue_flops / $flops}]
set strip [expr {($band - 2 * $macro_width) / 2}]
set north_row [expr {$core_top - $strip - $macro_width}]
set south_row [expr {$north_row - $strip - $macro_width}]

# QUEUE MACROS
# Column c holds queues 2c (north row) and 2c+1 (south row), centred under the pins of their outputs.
set gaps {}
dict for {name inst} $macros {
  if {![regexp {^g_queue\\?\[(\d+)\\?\]\.u_queue\.} $name -> k]} continue
  set column [expr {$k / 2}]
  lassign [pin_box "out[expr {2 * $column}]_*"] west
  lassign [pin_box "out[expr {2 * $column + 1}]_*"] - - east
  set x [expr {($west + $east - $macro_height) / 2}]
  set y [expr {$k % 2 ? $south_row : $north_row}]
  place_macro $inst $x $y R270
  on_track $inst M5 x
  $inst setPlacementStatus FIRM
  dict set gaps $column [list $x [expr {$x + $macro_height}]]
}
utl::info FLW 902 [format "Queue band %.1f um (%d of %d flops), strip %.1f um, rows at %.1f and %.1f um" \
  $band $queue_flops $flops $strip $north_row $south_row]

# Soft blockages keep the gaps between the macros of a row for routing, and the cells that
# the placer would crowd there at the mouths of the channel.
foreach column {0 1 2} {
  set left [expr {[lindex [dict get $gaps $column] 1] + $halo}]
  set right [expr {[lindex [dict get $gaps [expr {$column + 1}]] 0] - $halo}]
  foreach row [list $north_row $south_row] {
    blockage $left $row $right [expr {$row + $macro_width}] 1
  }
}

# HOLDING FIFO
# Both banks stand upright in a stack at the west, inward of the ingress pins, mirrored (MY) so
# that their pins face east toward the parser and the distributor. The stack is centred on the
# ingress pins but kept inside the core, and the slot between the two banks is blocked.
lassign [pin_box "in_*"] - ingress_bottom - ingress_top
set x [expr {$core_left + $::env(INGRESS_STRIP)}]
set stack [expr {2 * $macro_height + 2 * $halo}]
set bottom [expr {min(($ingress_bottom + $ingress_top - $stack) / 2, $core_top - $halo - $stack)}]
foreach name {u_hold_fifo.u_bank1.u_macro u_hold_fifo.u_bank0.u_macro} y [list $bottom [expr {$bottom + $macro_height + 2 * $halo}]] {
  set inst [dict get $macros $name]
  place_macro $inst $x $y MY
  on_track $inst M4 y
  $inst setPlacementStatus FIRM
}
blockage [expr {$x - $halo}] [expr {$bottom + $macro_height}] [expr {$x + $macro_width + $halo}] [expr {$bottom + $macro_height + 2 * $halo}] 0
