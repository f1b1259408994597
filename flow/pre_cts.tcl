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
