# Queue 1's macro is moved onto queue 0's, and queue 2's macro loses its VDD connection.
set block [ord::get_db_block]
set moved [$block findInst "g_queue\\\[1\\\].u_queue.u_ram.u_macro"]
set fixed [$block findInst "g_queue\\\[0\\\].u_queue.u_ram.u_macro"]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$fixed getLocation]
[[$block findInst "g_queue\\\[2\\\].u_queue.u_ram.u_macro"] findITerm VDD] disconnect
