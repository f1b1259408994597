# The OCC controllers, the hclk mux and the reset synchronizers stay outside the chains.
proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
