source [file dirname [info script]]/check_report.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
check_start scan_enable_timing_$corner

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Data inputs of registers, latches, clock gates and macros that a port reaches through
# combinational cells alone. Clock pins end the walk, so a port that reaches a clock path does
# not count the tree's sinks.
proc register_inputs {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port_name"
  }
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set inputs {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$master isBlock]} {
        if {![regexp -nocase {^clk} $pin]} {
          lappend inputs [plain [$inst getName]]/$pin
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $inputs
}

# Clocks at the clock pin of the register that an input belongs to
proc register_clocks {input} {
  set inst [[ord::get_db_block] findInst [string range $input 0 [expr {[string last / $input] - 1}]]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $input 0 [expr {[string last / $input] - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "no instance for $input"
  }
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp -nocase {^clk} [[$iterm getMTerm] getName]]} {
      set pin [sta::find_pin [plain [$inst getName]]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set clocks [concat $clocks [get_property $pin clocks]]
      }
    }
  }
  return $clocks
}

# Worst slack of each endpoint over the paths that start at a port, in ps
proc port_slacks {port_name delay count} {
  set slacks [dict create]
  set ends [find_timing_paths -from [get_ports $port_name] -path_delay $delay \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

if {[catch {
  set design [check_input DESIGN]
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }

  # DESIGN IN SHIFT MODE
  # The port budgets follow the tree's mean arrival, which the SDC measures as it is read, so
  # the parasitics come first.
  check_read_design $design
  check_read_corner $corner
  set parasitics [check_parasitics]
  check_figure parasitics "\"$parasitics\""
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # SCAN ENABLE
  # Every register input that scan_en reaches must have a setup and a hold path from the port,
  # neither below zero. Case analysis on the port leaves them with none.
  foreach port {scan_en test_mode} {
    set due [lsort -unique [register_inputs $port]]
    set count [expr {[llength $due] + 1000}]
    set setup [port_slacks $port max $count]
    set hold [port_slacks $port min $count]
    check_figure ${port}_inputs [llength $due]
    check_figure ${port}_setup_endpoints [dict size $setup]
    check_figure ${port}_hold_endpoints [dict size $hold]

    set worst_setup ""
    set worst_hold ""
    dict for {name slack} $setup {
      if {$worst_setup eq "" || $slack < [lindex $worst_setup 0]} {
        set worst_setup [list $slack $name]
      }
    }
    dict for {name slack} $hold {
      if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack $name]
      }
    }

    if {[llength $due] == 0} {
      check_item 0 $port "reaches no register input"
      continue
    }
    if {$worst_setup eq ""} {
      check_item 0 $port/setup "no setup path from the port"
    } else {
      check_item [expr {[lindex $worst_setup 0] >= 0}] $port/setup \
        [format "worst %.1f ps at %s over %d endpoints" {*}$worst_setup [dict size $setup]]
      check_figure ${port}_setup_ps [format %.1f [lindex $worst_setup 0]]
    }
    if {$worst_hold eq ""} {
      check_item 0 $port/hold "no hold path from the port"
    } else {
      check_item [expr {[lindex $worst_hold 0] >= 0}] $port/hold \
        [format "worst %.1f ps at %s over %d endpoints" {*}$worst_hold [dict size $hold]]
      check_figure ${port}_hold_ps [format %.1f [lindex $worst_hold 0]]
    }

    # test_mode's hold checks at the scan flops' D pins are cut by shift mode's exception, so
    # only scan_en is held to a path at every input.
    # Registers whose clock is stopped in this mode, such as the OCCs' scan_en synchronizers on
    # the PLL clocks, are named but not held to it.
    if {$port eq "scan_en"} {
      set untimed {}
      set stopped {}
      foreach name $due {
        if {[dict exists $setup $name] && [dict exists $hold $name]} {
          continue
        }
        if {[llength [register_clocks $name]] == 0} {
          lappend stopped $name
        } else {
          lappend untimed $name
        }
      }
      set clocked [expr {[llength $due] - [llength $stopped]}]
      check_figure ${port}_unclocked_inputs [llength $stopped]
      check_item [expr {[llength $untimed] == 0}] $port/inputs \
        "[expr {$clocked - [llength $untimed]}] of $clocked clocked register inputs timed for setup and hold[expr {[llength $untimed] > 0 ? ", first untimed [lindex $untimed 0]" : ""}]"
      if {[llength $stopped] > 0} {
        puts "note: [llength $stopped] register inputs with no clock in this mode: [join $stopped {, }]"
      }
    }
  }
} error]} {
  check_finish $error
}
check_finish
