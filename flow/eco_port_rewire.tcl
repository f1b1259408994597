read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# TEST_MODE PORT BUFFER
# The scan stitch gates each scan output with test_mode at the port net, and placement later puts
# an input buffer on that net, so the port drove the gates directly. The gates move behind the
# buffer, so that the port meets its buffer alone.
set port_net [[$block findBTerm test_mode] getNet]
set buffers {}
foreach iterm [$port_net getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    lappend buffers [$iterm getInst]
  }
}
if {[llength $buffers] != 1} {
  error "eco: test_mode has [llength $buffers] buffers at its port, one expected"
}
set buffer [lindex $buffers 0]
set inner [[$buffer findITerm Y] getNet]
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq $buffer} {
    continue
  }
  $iterm disconnect
  $iterm connect $inner
  incr moved
}
puts "eco: $moved pins moved from test_mode to [$inner getName], behind [$buffer getName]"

set stream [open $::env(ECO_NETS) a]
if {$moved > 0} {
  puts $stream [$port_net getName]
  puts $stream [$inner getName]
}
close $stream
write_db $::env(ECO_OUTPUT)
