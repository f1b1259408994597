source $::env(FLOW_DIR)/eco_load.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

set block [ord::get_db_block]
set mode $::env(ECO_MODE)

puts "eco: $mode before repair"
eco_summary

# Placement of every cell before the edits
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SETTINGS
# As in the clock tree step, hold repair may use the HB delay cells, which the platform bars with
# every other *xp* cell.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

# HOLD BY FLAVOUR SWAPS
# Swaps keep every outline and pin, so they come first: on r08, whose misses were 1.9 and 2.6 ps,
# hold repair by delay cells meant a reroute that the router could not finish.
set swaps [eco_vt_hold 3 20]
puts "eco: $mode $swaps flavour swaps"

# WHAT NEEDS CELLS MOVED OR ADDED
# Anything left after the swaps needs placement edits and a reroute: a hold miss, a setup miss,
# a pin over its Liberty slew limit, a register clock pin over the leaf limit, or, in the
# functional pass, a clock whose skew is above 70 ps (the specification's core limit is 80 ps).
set hold_left [expr {[sta::worst_slack_cmd min] < 0}]
set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
set slew_left [expr {[sta::max_slew_violation_count] > 0}]
set leaf_left 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
    set leaf_left 1
    break
  }
}
set skew_left 0
dict for {clock skew} [eco_clock_spread] {
  if {$mode eq "func" && $skew > 70.0} {
    set skew_left 1
  }
}
puts "eco: $mode left after swaps: hold $hold_left, setup $setup_left, slew $slew_left,\
  clock leaves $leaf_left, skew $skew_left"
# With ECO_EDITS=swaps the pass ends here whatever is left, and sign-off judges the result.
set swaps_only [expr {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) eq "swaps"}]
if {$swaps_only} {
  puts "eco: $mode placement edits not made (ECO_EDITS=swaps)"
}
if {$swaps_only || !($hold_left || $setup_left || $slew_left || $leaf_left || $skew_left)} {
  close [open $::env(ECO_NETS) a]
  puts "eco: $mode needs no placement edits"
  eco_summary
  write_db $::env(ECO_OUTPUT)
  exit
}

remove_fillers
global_route -start_incremental

# SLEW AND CAPACITANCE
# The specification's slew limit is Liberty's 320 ps. The flow repaired slew on global-route
# estimates only, and 87 pins of run r04 ended above it once extracted.
repair_design -slew_margin 20 -cap_margin 20
eco_estimate_earlier

# CLOCK LEAVES AND GATED BRANCHES
# The tree is the same in every mode, so its branches are balanced once, in the functional pass.
eco_clock_leaves
if {$skew_left} {
  eco_balance_gates
}
eco_estimate_changed $placed_before
eco_clock_spread

# Buffers of the first repair are timed with estimated wires from here on, which can show a few
# more pins over the limit.
repair_design -slew_margin 20 -cap_margin 20
eco_estimate_changed $placed_before

# SETUP
# The slew repair buffers some egress counter nets that are on the critical path, which cost up
# to 90 ps of setup in functional mode.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning
eco_estimate_changed $placed_before

# HOLD
# Both corners are loaded, so one pass covers SS and FF, and the typical corner lies between
# them. The 3 ps margin is for the wires that the router moves: 8 ps sent repair after 1,206
# endpoints in functional mode alone.
repair_timing -hold -hold_margin 3 -setup_margin 10 -skip_pin_swap -skip_gate_cloning
eco_hold_leftovers 3
eco_estimate_changed $placed_before

# LEGALIZE NEW AND RESIZED CELLS
# Every other cell is locked, so that legalization moves only what this pass added, resized or
# moved.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
    continue
  }
  if {[dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# CHANGED NETS
# Nets of every new, resized or moved cell are rerouted later, and their parasitics are
# estimated by the next pass.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique [concat $changed $eco_extra_nets]]
set stream [open $::env(ECO_NETS) a]
foreach name $changed {
  puts $stream $name
}
close $stream
puts "eco: $mode changed [llength $changed] nets"

puts "eco: $mode after repair"
eco_summary
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes WC -fields {slew cap fanout} -digits 1

write_db $::env(ECO_OUTPUT)
