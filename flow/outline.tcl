source $::env(FLOW_DIR)/scan_rules.tcl

# CELL AREA
# Every chain flop is counted at the area of its scan twin, because the swap comes after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour] && ![scan_excluded [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is twice as wide as it is tall. The core keeps an even margin for the port buffers,
# and its height is a whole number of rows.
set utilization $::env(TARGET_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin 2.16
set row 0.27
set site 0.054
set core_height [expr {(-2 * $margin + sqrt(4 * $margin ** 2 + 8 * $core_area)) / 4}]
set core_height [expr {round($core_height / $row) * $row}]
set core_width [expr {round(($core_area / $core_height) / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.0f um2 (flops at SDFH area), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
