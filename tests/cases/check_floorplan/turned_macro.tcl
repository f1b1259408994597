# The holding FIFO's upper bank stands unmirrored, so its pins face west, and out0_valid moves
# to the south edge.
set block [ord::get_db_block]
set bank [$block findInst u_hold_fifo.u_bank0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
set pin [lindex [[$block findBTerm out0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 128
