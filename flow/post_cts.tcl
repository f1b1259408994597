# MACRO CLOCK PINS ON THE REGISTER TREE
# Each register file clock pin gets a buffer of its own, driven from the net above the leaf of
# the nearest flop that the same root net clocks through buffers alone. The macro then sees the
# registers' insertion delay. Its clock pin takes 25 fF, so on the leaf net it slowed the
# leaf's flops by about 30 ps.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root [clock_root $net]
  dict lappend leaves $root [list [$inst getLocation] $net]
}

set count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![dict exists $leaves $root]} {
    error "no register leaf on $root for [[$iterm getInst] getName]"
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf location net
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] from [$parent getName]"
  incr count
}
global_connect

# PORT BUDGETS FROM THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK LEAVES
# A leaf buffer that drives many or spread registers reached 64 ps at TT after routing, against
# the kit's 60 ps. Each register leaf driver is sized up until the slow-corner slew at its
# registers, on placement estimates, is at most 45 ps, which leaves room for the routed wires.
set larger {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set resized 0
set worst_leaf 0.0
dict for {net -} $leaf_nets {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  while {1} {
    set slew [tcl::mathfunc::max {*}[lmap load $loads { get_property $load slew_max }]]
    set cell [get_property $inst ref_name]
    if {$slew <= 45.0 || ![dict exists $larger $cell]} break
    replace_cell $inst [dict get $larger $cell]
    incr resized
  }
  set worst_leaf [expr {max($worst_leaf, $slew)}]
}
puts [format "Clock leaf drivers sized up: %d, worst leaf slew %.1f ps at the slow corner" $resized $worst_leaf]

source $::env(FLOW_DIR)/balance_gates.tcl

# FAR CLOCK LEAVES
# In run r08 the one leaf over the clock-pin slew limit after routing (63.7 ps at TT, BUFx16f)
# had its buffer 76 um from its farthest register: the tree builder places a gated branch's leaf
# buffers on its own topology. Of that tree's 1,251 register leaves, 8 had a register more than
# 40 um from the buffer, and 31 more than 30 um. The sinks of each leaf over 40 um are grouped by
# place, at most 20 um across; the buffer moves to the group nearest to it, and each other group
# gets a copy of the buffer, driven from the same net, so every register keeps one buffer level.
# This comes after the gated branches are balanced, which takes out some of the tree builder's
# delay buffers and so turns nets into register leaves (that r08 leaf among them).
# These are the procedures of the post-route ECO, which did the same on r08's routed database.
uplevel #0 [list source $::env(FLOW_DIR)/eco_procs.tcl]
set ::eco_leaf_tag cts
set far_leaves [eco_far_leaves 40.0]
foreach entry $far_leaves {
  lassign $entry net farthest
  puts [format "Far clock leaf %s, %d pins, register %.1f um from its buffer" [$net getName] \
    [llength [$net getITerms]] $farthest]
  eco_place_leaf $net
}
eco_clock_drivers
puts "Far clock leaves placed again: [llength $far_leaves]"
# The procedures estimate each net that they change; the resizer wants the whole design's
# estimate to be consistent before repair (EST-0104 otherwise).
estimate_parasitics -placement

# TIMING REPAIR
# The platform bars the HB delay cells along with every other *xp* cell. Hold repair on the
# scan chains and the input ports needs tens of ps at the fast corner, where one HB cell gives
# as much as four BUFx2.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
