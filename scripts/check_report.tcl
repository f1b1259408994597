set ::check_items {}
set ::check_figures {}

proc check_start {name} {
  set ::check_name $name
  set ::check_out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/$name"}]
  file mkdir $::check_out
  file delete -force $::check_out/$name.log
  # Until the script ends, the result says it failed, so a crash leaves no stale pass behind.
  set file [open $::check_out/$name.result w]
  puts $file "check = $name\nstatus = fail\nerror = the script did not finish"
  close $file
}

# Path from the command line, for example DESIGN=build/.../3_place.odb
proc check_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "no $variable given"
  }
  set path $::env($variable)
  if {![file exists $path]} {
    error "missing $variable $path"
  }
  return $path
}

proc check_item {passed item detail} {
  set line [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  lappend ::check_items $passed $line
}

proc check_figure {key value} {
  dict set ::check_figures $key $value
}

proc check_finish {{error ""}} {
  if {$error ne ""} {
    check_item 0 run $error
  }
  set passed 0
  set failed 0
  set lines {}
  foreach {verdict line} $::check_items {
    if {$verdict} {
      incr passed
    } else {
      incr failed
    }
    lappend lines $line
  }
  if {$passed + $failed == 0} {
    check_item 0 run "nothing was judged"
    incr failed
    lappend lines [lindex $::check_items end]
  }
  set summary "$::check_name: $passed passed, $failed failed"
  puts $summary

  set log [open $::check_out/$::check_name.log w]
  puts $log [join [concat $lines [list $summary]] \n]
  close $log
  set result [open $::check_out/$::check_name.result w]
  puts $result "check = $::check_name"
  puts $result "status = [expr {$failed == 0 ? "pass" : "fail"}]"
  puts $result "passed = $passed"
  puts $result "failed = $failed"
  dict for {key value} $::check_figures {
    puts $result "$key = $value"
  }
  if {$error ne ""} {
    puts $result "error = $error"
  }
  close $result
  exit [expr {$failed == 0 ? 0 : 1}]
}

# A DEF needs the kit's LEF first, and an ODB carries its own.
proc check_read_design {path} {
  if {[string match *.def $path]} {
    set lef [check_flow_home]/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef/fakeregfile_128x64.lef
    read_def $path
  } else {
    read_db $path
  }
}

proc check_flow_home {} {
  return [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
}

# Every Vt at the slow corner, and the register file's only view
proc check_read_slow_corner {} {
  check_read_corner SS
}

# The platform's libraries of one corner (SS, TT or FF), the files that its corner lists name
proc check_read_corner {corner} {
  set libs [check_flow_home]/platforms/asap7/lib/NLDM
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $family _] name date
      read_liberty $libs/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $libs/fakeregfile_128x64.lib
}

# A routed design brings its own parasitics, and a placed one is estimated from placement.
proc check_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [check_input SPEF]
    return [file tail $::env(SPEF)]
  }
  source [check_flow_home]/platforms/asap7/setRC.tcl
  # The flow builds and repairs the clock tree on M5's wire figures, where the platform's are
  # twice the routed resistance.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate, clock wires on M5"
}
