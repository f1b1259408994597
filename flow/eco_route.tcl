source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set names [lsort -unique [split [string trim [read $stream]] \n]]
close $stream

# CHANGED NETS
# Each repair pass routed its nets globally, so their guides are in the database. Their old
# wires go, and the detailed router gives them new ones.
proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set unguided 0
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
  lappend nets $net
  eco_unroute $net
}
puts "eco: [llength $nets] nets to route, $unguided without guides"

# DETAILED ROUTING
# Passes that swapped flavours alone changed no net, and the routing stands as it is.
if {[llength $nets] == 0} {
  puts "eco: no net changed, detailed routing not run"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# The router recomputes pin access for the whole block, and can stop with DRT-1231 (a pin without
# an access point) on a net that no pass touched: on r04 it named the same two flop pins 25
# minutes in, whether or not every net with a pin lacking an access point had been unrouted
# first. The nets of the pins that it names lose their wires, and it runs again.
for {set attempt 1} {[llength $nets] > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  set blocked {}
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not in the database"
    }
    eco_unroute [$iterm getNet]
    lappend blocked [[$iterm getNet] getName]
  }

  # Keep the named nets with the changed ones, so that a rerun of this step unroutes them first
  # and does not meet the same pins again after half an hour.
  set stream [open $::env(ECO_NETS) a]
  puts $stream [join [lsort -unique $blocked] \n]
  close $stream
  puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, their nets unrouted, attempt [expr {$attempt + 1}]"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
# Passes that placed cells took the fill out first; with no placement edit the fill is all there
# and nothing is added.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
