# Worst setup and hold at each corner, and the pins over their slew limits
proc eco_summary {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 2]
    puts "eco: $::env(ECO_MODE) $corner setup $setup ps, hold $hold ps"
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "eco: $::env(ECO_MODE) slew over the limit on [sta::max_slew_violation_count] pins,\
    worst clock pin $worst_pin [format %.1f $worst] ps"
}

# Nets that an earlier pass changed are not in the SPEF as they now stand, so they are estimated
# as placed. The estimator is ready only once the resizer has run (it crashed before).
proc eco_estimate_earlier {} {
  if {![file exists $::env(ECO_NETS)]} {
    return
  }
  set stream [open $::env(ECO_NETS)]
  set names [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  set count 0
  foreach name $names {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  # The estimator leaves the delays that the SPEF gave in place until they are invalidated.
  sta::delays_invalid
  puts "eco: $count nets of earlier passes estimated as placed"
}

# Nets of the cells that this pass added or resized have no extracted parasitics. They are
# estimated as placed, since the resizer would otherwise time them with wire load models.
proc eco_estimate_changed {placed_before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        incr count
      }
    }
  }
  sta::delays_invalid
  puts "eco: $count nets of new or resized cells estimated as placed"
}

# GATED CLOCK LEAVES
# Clock-pin slew is judged at the typical corner, which the flow does not load. In run r04 the
# worst clock pin had 63.8 ps at typical and 67.5 ps at the slow corner, so 60 ps at the slow
# corner stands for about 57 ps at typical, 5% inside the 60 ps limit.
set eco_clock_slew_limit 60.0

# Nets whose pins a pass moved while their cells stayed as they were
set eco_extra_nets {}

# Sinks of a leaf, split at the widest gap along the longer side until no group spans more than
# the given length (database units) either way
proc eco_leaf_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [eco_leaf_groups [lrange $sinks 0 [expr {$cut - 1}]] $span] \
    [eco_leaf_groups [lrange $sinks $cut end] $span]]
}

# CLOCK LEAVES BY PLACE
# In run r06 the leaves over the limit had their buffer up to 25 um from every one of their sinks,
# or sinks on both sides of a register file: the tree builder places leaf buffers on its own
# topology, and legalization then pushed some off the macros. Halving such a leaf left the far
# wire in place. So the sinks are grouped by place, at most 20 um across, the buffer moves to the
# middle of the group nearest to it, and each other group gets a copy of the buffer in its middle,
# driven from the same net. Every sink keeps one buffer level, so its insertion delay stays.
set eco_leaf_span 20.0

proc eco_place_leaf {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [lrange [$iterm getAvgXY] end-1 end] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [eco_leaf_groups $sinks [expr {int($::eco_leaf_span * $dbu)}]]

  # The group nearest to the buffer stays on it
  lassign [$buffer getLocation] buffer_x buffer_y
  set placed {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    lappend placed [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $x $y $group]
  }
  set placed [lsort -real -index 0 $placed]
  lassign [lindex $placed 0] distance x y
  set master [$buffer getMaster]
  set x [expr {int($x - [$master getWidth] / 2)}]
  set y [expr {int($y - [$master getHeight] / 2)}]
  if {$distance > $::eco_leaf_span * $dbu / 4} {
    $buffer setLocation $x $y
    puts [format "eco: clock leaf %s, buffer %s moved %.1f um to its sinks" \
      [$net getName] [$buffer getName] [expr {$distance / double($dbu)}]]
  }
  set changed [list [$net getName] [$parent getName]]

  # Each mode's pass may place a leaf again, so the names carry the mode, or the clock tree
  # step's tag.
  set tag [expr {[info exists ::eco_leaf_tag] ? $::eco_leaf_tag : $::env(ECO_MODE)}]
  set index 0
  foreach entry [lrange $placed 1 end] {
    lassign $entry distance x y group
    set name [$buffer getName]_${tag}_$index
    set copy [odb::dbInst_create $block $master $name]
    set split_net [odb::dbNet_create $block [$net getName]_${tag}_$index]
    if {$copy eq "NULL" || $split_net eq "NULL"} {
      error "eco: leaf [$net getName] was split already in this pass"
    }
    $split_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $split_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $copy setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    lappend changed [$split_net getName]
    puts [format "eco: clock leaf %s, %d of %d sinks on %s, %.1f um away" \
      [$net getName] [llength $group] [llength $sinks] $name [expr {$distance / double($dbu)}]]
    incr index
  }
  lappend ::eco_extra_nets {*}$changed
  foreach name $changed {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  sta::delays_invalid
}

# Register leaves (buffer-driven nets with no driving buffer, inverter or clock gate among their
# loads) with a sink more than the given distance (um, Manhattan) from the buffer
proc eco_far_leaves {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
    set farthest 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      # The tree builder's dummy loads are inverters with nothing on their output.
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG|CKINV|INV)} [[$inst getMaster] getName]]} {
        set output [lindex [lmap out [$inst getITerms] {
          expr {[[$out getMTerm] getIoType] eq "OUTPUT" ? $out : [continue]}}] 0]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set leaf 0
          break
        }
      }
      lassign [lrange [$iterm getAvgXY] end-1 end] x y
      set farthest [expr {max($farthest, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu))}]
    }
    if {$leaf && $farthest > $distance} {
      lappend far [list $net $farthest]
    }
  }
  return $far
}

proc eco_clock_leaves {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::eco_clock_slew_limit} {
      set name [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  dict for {name slew} $nets {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    set master_name [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    puts [format "eco: clock leaf %s, %d pins, %.1f ps at the worst pin, driven by %s" \
      $name [llength [$net getITerms]] $slew $master_name]
    if {[string match BUF* $master_name]} {
      eco_place_leaf $net
    } else {
      puts "eco: clock leaf $name left as it is"
    }
  }
  eco_clock_drivers
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::eco_clock_slew_limit} {
      puts [format "eco: clock pin %s still at %.1f ps" [get_full_name $pin] $slew]
    }
  }
}

# A moved leaf lengthens the net above it. Every clock buffer whose loads then see more than
# the leaf limit is sized up, as in the clock tree step.
proc eco_clock_drivers {} {
  set larger {
    BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  }
  set resized 0
  foreach name [lsort -unique $::eco_extra_nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    while {1} {
      set slew [tcl::mathfunc::max {*}[lmap load $loads { get_property $load slew_max }]]
      set cell [get_property $inst ref_name]
      if {$slew <= $::eco_clock_slew_limit || ![dict exists $larger $cell]} break
      replace_cell $inst [dict get $larger $cell]
      incr resized
    }
  }
  puts "eco: $resized clock buffers sized up"
}

# GATED BRANCHES ON ROUTED PARASITICS
# The clock tree step balanced each gate's registers against the ungated ones on placement
# estimates, and in run r06 two gated groups came out 49 and 57 ps late once routed, each behind
# a delay buffer of that step. The same balancing runs again here, once, in the functional pass,
# on extracted wires, and may also take out that step's own delay buffers.
set balance_procs_only 1
source $::env(FLOW_DIR)/balance_gates.tcl

proc eco_balance_gates {} {
  set ::balance_removable {delaybuf_* clkbal_*}
  set ::balance_prefix clkbal_eco
  set ::balance_touched {}
  balance_pass 1
  lappend ::eco_extra_nets {*}$::balance_touched
  foreach name [lsort -unique $::balance_touched] {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
}

# Latest and earliest register clock arrival of each clock, at the slow corner
proc eco_clock_spread {} {
  # The path iterator reads arrivals as they stand, so they are brought up to date first.
  sta::worst_slack_cmd max
  set skews {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [balance_arrival [get_full_name $pin] $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      dict set skews $clock $skew
      puts [format "eco: %s %d sinks, insertion %.1f ps, skew %.1f ps" $clock [llength $arrivals] \
        [tcl::mathfunc::max {*}$arrivals] $skew]
    }
  }
  return $skews
}

# HOLD LEFTOVERS
# repair_timing -hold can leave a few endpoints (RSZ-0064). Each gets a delay cell of its own ahead
# of the pin, as long as its setup slack allows, and a further one each round it still misses.
proc eco_hold_leftovers {margin} {
  set count 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$margin / 2.0}]]
    set inserted 0
    foreach path_end $ends {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < 60} {
        puts "eco: hold at [get_full_name $pin] left, setup slack only $setup ps"
        continue
      }
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net $net -load_pins $pin \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
      incr inserted
    }
    puts "eco: hold round $round, $inserted delay cells"
    if {$inserted == 0} {
      break
    }
  }
}

# HOLD BY THRESHOLD-VOLTAGE FLAVOUR
# A cell's SLVT, LVT and RVT flavours share one outline and one set of pin shapes in the kit's
# LEF; only the threshold-implant layer differs. A swap to a slower flavour on a hold path then
# needs no new placement and no new routing, where a delay cell needs both, and the router's
# incremental runs on r04 and r08 stopped with DRT-1231 on untouched pins.
proc eco_vt_slower {name} {
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower]} {
    return $slower
  }
  return ""
}

# Cells of a hold path's data part, from the endpoint back to the launching register or input
# port, without the capturing register
proc eco_vt_path_cells {path_end} {
  set pins [[$path_end path] pins]
  set cells {}
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ni $cells} {
      lappend cells $name
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
      break
    }
  }
  return $cells
}

# Each endpoint whose hold slack is below the margin gets the cells of its worst path one
# flavour slower, from the endpoint back, until it meets the margin. A swap stays only where the
# endpoint's hold slack rises and the worst setup slack through the cell's outputs stays at or
# above the setup margin. Returns the number of swaps kept.
proc eco_vt_hold {margin setup_margin} {
  set kept 0
  set tried {}
  for {set round 1} {$round <= 8} {incr round} {
    # The path objects are stale once a cell is replaced, so names are taken from them first.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $margin] {
      # An output port's hold is left to the delay cells of the repair that follows.
      if {[[$path_end pin] is_top_level_port]} continue
      lappend ends [list [get_full_name [$path_end pin]] [eco_vt_path_cells $path_end]]
    }
    set swapped 0
    foreach entry $ends {
      lassign $entry end_pin names
      if {[get_property [get_pins $end_pin] slack_min] >= $margin} continue
      foreach name $names {
        set cell [get_cells $name]
        set old [get_property $cell ref_name]
        if {[dict exists $tried "$name $old"]} continue
        dict set tried "$name $old" 1
        set new [eco_vt_slower $old]
        if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} continue
        set before [get_property [get_pins $end_pin] slack_min]
        replace_cell $cell $new
        set after [get_property [get_pins $end_pin] slack_min]
        set setup INF
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "INF" && ($setup eq "INF" || $slack < $setup)} {
            set setup $slack
          }
        }
        if {$after <= $before || ($setup ne "INF" && $setup < $setup_margin)} {
          replace_cell $cell $old
          continue
        }
        puts [format "eco: %s %s to %s, hold at %s %.2f to %.2f ps, setup through it %s ps" \
          $name $old $new $end_pin $before $after \
          [expr {$setup eq "INF" ? $setup : [format %.1f $setup]}]]
        incr kept
        incr swapped
        if {$after >= $margin} break
      }
    }
    puts "eco: flavour round $round, $swapped swaps"
    if {$swapped == 0} {
      break
    }
  }
  return $kept
}
