source [file dirname [info script]]/check_report.tcl
check_start slvt_share

if {[catch {
  set design [check_input DESIGN]
  check_read_design $design
  set block [ord::get_db_block]

  # PLACED STANDARD CELLS
  # Fill, decap and tap cells, macros and pads are left out. Tie cells count.
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {![$inst isPlaced]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  # SHARE
  if {$cells == 0} {
    error "$design holds no placed standard cell"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set limit 32.0
  check_figure slvt_share_pct [format %.2f $share]
  check_figure slvt_cells $slvt
  check_figure standard_cells $cells
  check_item [expr {$share <= $limit}] slvt_share \
    [format "%.2f%% SLVT (%d of %d placed standard cells), at most %.0f%%" $share $slvt $cells $limit]
} error]} {
  check_finish $error
}
check_finish
