# WORST PATHS THROUGH THE NEW CELLS
# Setup and hold of one mode at both corners on the routed ECO database, with the flow's
# extraction of it, through any pin of a cell that the patch added (PATCH_CELLS). Appends to
# PATCH_PATHS_REPORT, one line a check and path group.
source $::env(FLOW_DIR)/eco_load.tcl

set stream [open $::env(PATCH_CELLS)]
set names [split [string trim [read $stream]] \n]
close $stream
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
  error "patch_paths: [llength $names] cells listed, [llength $cells] found"
}
set pins [get_pins -of_objects $cells]
set report [open $::env(PATCH_PATHS_REPORT) a]
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $ends] == 0} {
      error "patch_paths: no $delay path through the new cells at $corner"
    }
    foreach path_end $ends {
      puts $report [format "%-8s %-3s %-5s %8s ps  from %s to %s" $::env(ECO_MODE) $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [sta::format_time [$path_end slack] 1] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
    }
  }
}
close $report
