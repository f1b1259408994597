# The bus stages and the OCCs were held in their boxes for global placement. They are freed now,
# so that repair and legalization may move them as any other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
