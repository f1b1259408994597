set modes {func shift capture}
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set folder $::env(CHECK_DIR)
file mkdir $folder

proc load_placed {libraries} {
  define_corners WC BC
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach corner {WC BC} process {SS FF} {
    foreach lib [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${process}_nldm_*] {
      read_liberty -corner $corner $lib
    }
    foreach lib [glob $libraries/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${process}_nldm_*] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit/fakeregfile_128x64.lib
  }
  read_placed
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc read_placed {} {
  read_db $::env(PLACED)
  if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
  }
}

# True of a constant pin, and of a data pin whose checks all wait on a stopped clock
proc idle {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  set stopped {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend stopped [expr {[sta::pin_sim_logic_value [$edge from_pin]] in {0 1}}]
    }
  }
  $edges finish
  return [expr {[llength $stopped] && 0 ni $stopped}]
}

if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "layout"} {
  # MODE SESSION
  set mode $::env(CHECK_MODE)
  load_placed $folder/liberty
  puts "SDC BEGIN"
  read_sdc $constraints/$mode.sdc
  if {[info exists ::env(CHECK_EXTRA)]} {
    read_sdc $::env(CHECK_EXTRA)
  }
  puts "SDC END"
  estimate_parasitics -placement

  # Registers without a clock, unconstrained endpoints and ports without a delay. A pin that
  # this mode holds or stops is left to the modes that time it.
  set pins {}
  set ports [[sta::top_instance] pin_iterator]
  while {[$ports has_next]} {
    set pin [$ports next]
    dict set pins [get_full_name $pin] $pin
  }
  $ports finish
  foreach pin [concat [sta::endpoints] [all_registers -clock_pins]] {
    dict set pins [get_full_name $pin] $pin
  }
  set open [open $folder/$mode.open w]
  foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0} endpoint {0 0 0 0 1 0 0}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach name [lrange $finding 1 end] {
        if {[dict exists $pins $name] && [idle [dict get $pins $name]]} continue
        puts $open "$kind $name"
      }
    }
  }
  close $open

  # Endpoints and startpoints of the paths in this mode, with the worst slack at each endpoint
  set timed [open $folder/$mode.timed w]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -corner WC] {
    set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
    puts $timed "[get_full_name [$end pin]] $clock [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]]"
  }
  close $timed

  report_checks -path_delay max -corner WC -group_path_count 3 -format full_clock_expanded > $folder/$mode.paths
  report_checks -path_delay min -corner BC -group_path_count 3 -format end >> $folder/$mode.paths
  puts "SESSION DONE"
  exit
}

if {[info exists ::env(CHECK_MODE)]} {
  # LAYOUT SESSION
  read_placed
  set block [ord::get_db_block]
  set faults [open $folder/layout.faults w]

  # Legal placement of cells and macros
  if {[catch {check_placement -verbose} message]} {
    puts $faults "placement $message"
  }
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts $faults "macro [$inst getName] leaves the die"
    }
    if {![$inst isFixed]} {
      puts $faults "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
        puts $faults "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  # Supply pins and nets
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts $faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts $faults "supply $net is not connected throughout ($message)"
    }
  }
  puts $faults "done"
  close $faults
  puts "SESSION DONE"
  exit
}

# DRIVER
# Each mode runs in a session of its own, as sign-off does. The clock gate's held-open arc is
# mended in a run-time copy of the Liberty files, as sign-off mends it: OpenSTA otherwise passes
# no rising edge through a gate whose enable is held at 1.
file mkdir $folder/liberty
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,FF}_nldm_*.lib] {
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set file [open $folder/liberty/[file tail $lib] w]
  puts -nonewline $file $text
  close $file
}

set failures 0
proc verdict {item passed detail} {
  upvar failures failures
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

foreach mode [concat $modes layout] {
  set log $folder/$mode.log
  file delete $folder/$mode.open $folder/$mode.timed $folder/$mode.faults
  catch {exec env CHECK_MODE=$mode openroad -exit -no_init -no_splash -threads 4 [info script] > $log 2>@1}
  set file [open $log]
  set text [read $file]
  close $file
  set done [string match *SESSION\ DONE* $text]
  verdict "session $mode" $done $log
  dict set logs $mode $text
}

# Constraints that match nothing: the timer's warnings while it reads the SDC
foreach mode $modes {
  set unmatched {}
  if {[regexp {SDC BEGIN(.*)SDC END} [dict get $logs $mode] -> sdc]} {
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc]
  }
  verdict "constraints match ($mode)" [expr {[string match *SDC\ END* [dict get $logs $mode]] && ![llength $unmatched]}] [join [lrange $unmatched 0 4] "; "]
}

# Unconstrained endpoints, unclocked registers, ports without delays: each must be timed in
# some mode.
set timed {}
foreach mode $modes {
  if {![file exists $folder/$mode.timed]} continue
  set file [open $folder/$mode.timed]
  foreach line [split [read $file] \n] {
    dict set timed [lindex $line 0] 1
    dict set timed [lindex $line 3] 1
  }
  close $file
}
foreach kind {clock endpoint input_delay output_delay} {
  set loose {}
  foreach mode $modes {
    if {![file exists $folder/$mode.open]} {
      lappend loose "$mode: no report"
      continue
    }
    set file [open $folder/$mode.open]
    foreach line [split [string trim [read $file]] \n] {
      if {[lindex $line 0] eq $kind && ![dict exists $timed [lindex $line 1]] && "[lindex $line 1] ($mode)" ni $loose} {
        lappend loose "[lindex $line 1] ($mode)"
      }
    }
    close $file
  }
  verdict "constrained: $kind" [expr {![llength $loose]}] "[llength $loose] [lrange $loose 0 4]"
}

# Placement, macros and supplies
set faults {}
if {[file exists $folder/layout.faults]} {
  set file [open $folder/layout.faults]
  set faults [split [string trim [read $file]] \n]
  close $file
}
if {[lindex $faults end] eq "done"} {
  foreach item {placement macro supply} {
    set found [lsearch -all -inline -glob $faults "$item *"]
    verdict "layout: $item" [expr {![llength $found]}] [join [lrange $found 0 4] "; "]
  }
} else {
  verdict "layout" 0 "no report"
}

# WORST SLACK PER CLOCK
foreach mode {func capture} {
  if {![file exists $folder/$mode.timed]} continue
  set worst {}
  set total {}
  set file [open $folder/$mode.timed]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line pin clock slack
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    dict set total $clock [expr {([dict exists $total $clock] ? [dict get $total $clock] : 0) + min($slack, 0)}]
  }
  close $file
  dict for {clock slack} $worst {
    puts [format "INFO %-8s %-9s WNS %8.1f ps  TNS %10.1f ps (slow corner, placed)" $mode $clock $slack [dict get $total $clock]]
  }
}

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
