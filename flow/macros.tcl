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

# QUEUE COLUMNS
# Column c holds queues 2c and 2c+1 under the pins of out(2c) and out(2c+1), at the top of the
# core. The macros stand upright and face each other across a channel, queue 2c mirrored (MY)
# with its pins east and queue 2c+1 unmirrored (R0) with its pins west, so that both queues'
# egress logic lies between them, under their outputs. Turned by 90 degrees, the macro's pins
# beside its M4 supply bars could only be reached by a via from M5, and the router found no
# legal access point for them.
lassign [pin_box "out0_*"] outputs_left
lassign [pin_box "out7_*"] - - outputs_right
set pitch [expr {($outputs_right - $outputs_left) / 4}]
set channel [expr {0.6 * ($pitch - 2 * $macro_width)}]
set queue_bottom [expr {$core_top - $halo - $macro_height - 0.05}]
dict for {name inst} $macros {
  if {![regexp {^g_queue\\?\[(\d+)\\?\]\.u_queue\.} $name -> k]} continue
  set column [expr {$k / 2}]
  lassign [pin_box "out[expr {2 * $column}]_*"] west
  lassign [pin_box "out[expr {2 * $column + 1}]_*"] - - east
  set centre [expr {($west + $east) / 2}]
  if {$k % 2} {
    place_macro $inst [expr {$centre + $channel / 2}] $queue_bottom R0
  } else {
    place_macro $inst [expr {$centre - $channel / 2 - $macro_width}] $queue_bottom MY
  }
  on_track $inst M4 y
  $inst setPlacementStatus FIRM
}
utl::info FLW 902 [format "Queue columns %.1f um apart, channel %.1f um, macros from y %.1f um" $pitch $channel $queue_bottom]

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
