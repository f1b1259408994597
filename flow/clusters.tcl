set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

source $::env(FLOW_DIR)/placement_procs.tcl

# QUEUE COLUMNS
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_queue\\?\[(\d+)\\?\]\.u_queue\.} [$inst getName] -> k]} {
    dict set queues $k [$inst getBBox]
  }
}
set queue_bottom [expr {[[dict get $queues 0] yMin] / double($dbu)}]
set queue_top [expr {[[dict get $queues 0] yMax] / double($dbu)}]

# BUS BAND
# Stage 1 is set at the west end of the band along the south, stage 2 at the east end, each in a
# box sized for its flops at the density that the settings give. Soft blockages keep the rest of the band, apart from the middle of
# the south edge with its pins, clear of the distribution above it.
lassign [pin_box "bus_in_*"] - - - bus_top
set band_top [expr {$bus_top + 1.0}]
set stage_flops 0
foreach inst [$block getInsts] {
  if {[string match u_bus.stage1* [$inst getName]]} {
    incr stage_flops
  }
}
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) ** 2}]
set stage1_width [expr {$stage_flops * $flop_area / $::env(BUS_STAGE1_DENSITY) / ($band_top - $core_bottom)}]
set stage2_width [expr {$stage_flops * $flop_area / $::env(BUS_STAGE2_DENSITY) / ($band_top - $core_bottom)}]
set west_edge [expr {$core_left + 1.0}]
set east_edge [expr {$core_right - 1.0}]
set stage1 [cluster {u_bus.*stage1*} $west_edge $core_bottom [expr {$west_edge + $stage1_width}] $band_top]
set stage2 [cluster {u_bus.out* u_bus.*stage2*} [expr {$east_edge - $stage2_width}] $core_bottom $east_edge $band_top]
lassign [pin_box "ahb_*"] south_left
lassign [pin_box "scan_out*"] - - south_right
blockage [expr {$west_edge + $stage1_width + 1.0}] $core_bottom [expr {$south_left - 5.0}] $band_top 1
blockage [expr {$south_right + 5.0}] $core_bottom [expr {$east_edge - $stage2_width - 1.0}] $band_top 1
utl::info FLW 903 [format "Bus band %.1f um high, stage boxes %.1f and %.1f um wide with %d and %d cells" \
  [expr {$band_top - $core_bottom}] $stage1_width $stage2_width $stage1 $stage2]

# CLOCK PATH
# The clock gates and the OCC and mux gates take the fastest Vt, to keep the insertion delay
# within its budget.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+|AND2x2|OR2x2)_ASAP7_75t_R$} $name -> cell]
      && ([string match ICG* $cell] || [string match u_occ_* [$inst getName]] || [string match u_hclk_mux.* [$inst getName]])} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  }
}

# OCCS
# Each OCC stands at the centre of its domain's registers, to keep the tree within its budget:
# OCC A in the middle of the logic between the bus band and the queue columns, OCC B halfway up
# the queue columns, between columns 1 and 2.
set size 6.0
set middle [expr {($core_left + $core_right) / 2}]
set centre [expr {($band_top + $queue_bottom) / 2}]
cluster {u_occ_a.*} [expr {$middle - $size}] [expr {$centre - $size / 2}] [expr {$middle + $size}] [expr {$centre + $size / 2}]
set gap_middle [expr {([[dict get $queues 3] xMax] + [[dict get $queues 4] xMin]) / 2.0 / $dbu}]
set halfway [expr {($queue_bottom + $queue_top) / 2}]
cluster {u_occ_b.*} [expr {$gap_middle - $size}] [expr {$halfway - $size / 2}] [expr {$gap_middle + $size}] [expr {$halfway + $size / 2}]
