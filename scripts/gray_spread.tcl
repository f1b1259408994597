source [file dirname [info script]]/check_report.tcl
check_start gray_spread

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# The flop that drives a net through buffers and inverters
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_arrival {name kind} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  foreach value [list $rise $fall] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      error "no arrival at $name"
    }
  }
  return [expr {$kind eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

if {[catch {
  set design [check_input DESIGN]
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }
  set pointers_due [expr {[info exists ::env(POINTERS)] ? $::env(POINTERS) : 16}]
  set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]

  # DESIGN AT THE SLOW CORNER
  check_read_design $design
  check_read_slow_corner
  read_sdc $sdc

  # Ideal clocks serve a placed design without a tree, where only the data paths mean anything.
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks ne "ideal"} {
    error "CLOCKS is '$clocks', not propagated or ideal"
  }

  set parasitics [check_parasitics]
  sta::worst_slack_cmd max

  # POINTERS
  # Each bit's synchronizer first stage, found by name, and the Gray register bit that feeds it
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^g_queue\[(\d+)\]\.u_queue\.u_(write|read)_gray_sync\.meta\[(\d+)\]} $name -> queue side bit]} {
      dict set stages "$side$queue" $bit $inst
    }
  }
  if {[dict size $stages] != $pointers_due} {
    check_item 0 pointers "[dict size $stages] Gray pointers found, $pointers_due due"
  }

  # SPREAD
  # Bits change at the launch edge plus their clock latency and path, and are sampled at the capture
  # edge plus each first stage's clock latency, so the window in which a receiver can see two bits of
  # one change apart is the data spread plus the spread of the capture clocks.
  set limit 833.3
  set worst 0.0
  foreach key [lsort -dictionary [dict keys $stages]] {
    set bits [dict get $stages $key]
    regexp {^(write|read)(\d+)$} $key -> side queue
    if {[dict size $bits] != 9} {
      check_item 0 $key "[dict size $bits] of 9 bits have a first stage"
      continue
    }
    set latest ""
    set earliest ""
    set clock_latest ""
    set clock_earliest ""
    set problem ""
    foreach bit [lsort -integer [dict keys $bits]] {
      set stage [dict get $bits $bit]
      # Synthesis may merge the top Gray bit with the binary pointer's top bit, which holds the same value.
      set flop [source_flop [[$stage findITerm D] getNet]]
      if {$flop eq "" || ![string match "g_queue\\\[$queue\\\].u_queue.*" [plain [$flop getName]]]} {
        set problem "bit $bit of [plain [$stage getName]] is fed by no flop of its queue"
        break
      }
      if {[catch {
        set late [pin_arrival [$stage getName]/D max]
        set early [pin_arrival [$stage getName]/D min]
        set clock [pin_arrival [$stage getName]/CLK max]
      } message]} {
        set problem $message
        break
      }
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set clock_latest [expr {$clock_latest eq "" ? $clock : max($clock_latest, $clock)}]
      set clock_earliest [expr {$clock_earliest eq "" ? $clock : min($clock_earliest, $clock)}]
    }
    if {$problem ne ""} {
      check_item 0 $key $problem
      continue
    }
    set data_spread [expr {$latest - $earliest}]
    set clock_spread [expr {$clock_latest - $clock_earliest}]
    set spread [expr {$data_spread + $clock_spread}]
    set worst [expr {max($worst, $spread)}]
    check_item [expr {$spread <= $limit}] $key [format "%.1f ps (data %.1f, capture clocks %.1f), at most %.1f ps" \
      $spread $data_spread $clock_spread $limit]
  }
  check_figure gray_spread_ps [format %.1f $worst]
  check_figure clocks $clocks
  check_figure parasitics $parasitics
} error]} {
  check_finish $error
}
check_finish
