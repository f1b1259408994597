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
  puts "eco: $count nets of new or resized cells estimated as placed"
}

# GATED CLOCK LEAVES
# Clock-pin slew is judged at the typical corner, which the flow does not load. In run r04 the
# worst clock pin had 63.8 ps at typical and 67.5 ps at the slow corner, so 60 ps at the slow
# corner stands for about 57 ps at typical, 5% inside the 60 ps limit.
set eco_clock_slew_limit 60.0

# Nets whose pins a pass moved while their cells stayed as they were
set eco_extra_nets {}

# Upsizing the leaf buffer gained only 1 to 4 ps on these leaves, whose slew comes from the wire.
# So a leaf above the limit is split instead: a copy of its buffer, driven from the same net,
# takes the half of the sinks that lies farther from it. Both halves keep one buffer level, which
# keeps their insertion delay.
proc eco_split_leaf {net} {
  set block [ord::get_db_block]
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
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]

  # The half whose centre lies farther from the buffer moves
  lassign [$buffer getLocation] buffer_x buffer_y
  set distances {}
  foreach group [list $low $high] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    lappend distances [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $x $y $group]
  }
  lassign [lindex [lsort -real -index 0 $distances] end] distance x y group

  # Each mode's pass may split a leaf again, so the names carry the mode.
  set name [$net getName]_split_$::env(ECO_MODE)
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split_$::env(ECO_MODE)]
  set split_net [odb::dbNet_create $block $name]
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
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  lappend ::eco_extra_nets [$net getName]
  foreach changed [list $net $split_net $parent] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
  puts "eco: clock leaf [$net getName] split, [llength $group] of [llength $sinks] sinks on [$copy getName]"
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
    if {[string match BUF* $master_name] && [llength [$net getITerms]] >= 7} {
      eco_split_leaf $net
    } else {
      puts "eco: clock leaf $name left as it is"
    }
  }
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::eco_clock_slew_limit} {
      puts [format "eco: clock pin %s still at %.1f ps" [get_full_name $pin] $slew]
    }
  }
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
