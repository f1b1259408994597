# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the tree's M4 and M5 routes have about
# 20, so the tree is built and repaired on M5's figures.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well ahead of
# the flops around them. Their clock pins are taken off the clock nets here and hung on the
# register tree's leaves after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the clock nets: [llength $::macro_clock_pins]"

# WIDE CLOCK GATES
# Synthesis gives each enable one gate, and some enables reach registers across the die (the
# marker slots' tags sit beside all eight queues, 134 um apart). The tree under such a gate gets
# long wires that the placement estimate underrates, so its registers spread much further once
# routed. A gate whose registers span more than 50 um is split here into copies with the same
# inputs, one for each part of the span.
set gate_span_limit 50.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_gates 0
set added_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] < 16} continue
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set span [expr {max($width, $height)}]
  if {$span <= $gate_span_limit} continue

  # parts of equal count along the longer side
  set parts [expr {int(ceil($span / $gate_span_limit))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil([llength $sinks] / double($parts)))}]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} continue
    set name "[$gate getName]_part$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr added_gates
  }

  # the original gate serves the first part
  set x 0
  set y 0
  set group [lrange $sinks 0 [expr {$size - 1}]]
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  puts [format "Clock gate %s split in %d: %d registers over %.0f x %.0f um" [$gate getName] $parts \
    [llength $sinks] $width $height]
  incr split_gates
}
puts "Wide clock gates split: $split_gates, gates added: $added_gates"
if {$split_gates > 0} {
  detailed_placement
}
