source [file dirname [info script]]/check_report.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# The limits are set for the slow corner; TT and FF give the figures for the chip's balancing.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
check_start [expr {$corner eq "SS" ? "clock_tree_$mode" : "clock_tree_${mode}_$corner"}]

# Root cell of each domain's tree, and the port whose clock it passes in each mode
set domains {
  core     {root u_occ_a.u_clk_or    func core_clk capture core_clk shift scan_clk}
  egress   {root u_occ_b.u_clk_or    func egr_clk  capture egr_clk  shift scan_clk}
  register {root u_hclk_mux.u_clk_or func hclk     capture scan_clk shift scan_clk}
}

# A clock net's domain is the root cell that drives it through buffers, inverters and clock gates.
proc tree_root {net} {
  while {$net ne "NULL"} {
    if {[dict exists $::roots $net]} {
      return [dict get $::roots $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Latest rising clock arrival at a sink, in ps. Only arrivals that the timer tags as propagated
# clock count: the clock muxes' select stages also reach the tree as data, half a period late.
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

if {[catch {
  set design [check_input DESIGN]
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }

  # DESIGN AT ONE CORNER, THE SLOW ONE UNLESS CORNER NAMES ANOTHER
  check_read_design $design
  check_read_corner $corner
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose enable is held at 1, as the OCC scan
  # gates are in shift mode. scan_en only enables gates, so it is freed for the measurement.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  set parasitics [check_parasitics]
  sta::worst_slack_cmd max

  # SINKS BY DOMAIN
  # Flops and macro clock pins whose clock comes from a root. The OCC controllers and the clock
  # muxes run ahead of the roots and are no sinks.
  set block [ord::get_db_block]
  set ::roots {}
  dict for {domain setting} $domains {
    set inst [$block findInst [dict get $setting root]]
    if {$inst eq "NULL"} {
      error "no root cell [dict get $setting root] for the $domain domain"
    }
    dict set ::roots [[$inst findITerm Y] getNet] $domain
  }
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set domain [tree_root $net]
      if {$domain ne ""} {
        dict lappend sinks $domain "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # INSERTION AND SKEW
  # Late arrivals of the rising edge, derated as the constraints set them, from the clock's port.
  set insertion_limit 420.0
  set skew_limit 80.0
  dict for {domain setting} $domains {
    set clock [dict get $setting $mode]
    if {![dict exists $sinks $domain]} {
      check_item 0 insertion_$domain "$mode mode: no sink found behind [dict get $setting root]"
      continue
    }
    set latest ""
    set earliest ""
    set unclocked 0
    foreach name [dict get $sinks $domain] {
      set pin [sta::find_pin $name]
      set clocks [lmap each [get_property $pin clocks] { get_name $each }]
      if {$clock ni $clocks} {
        incr unclocked
        continue
      }
      set arrival [clock_arrival $pin $clock]
      if {$arrival eq ""} {
        incr unclocked
        continue
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
      }
    }
    set count [llength [dict get $sinks $domain]]
    if {$unclocked > 0} {
      check_item 0 insertion_$domain "$mode mode: $unclocked of $count sinks get no rising edge of $clock"
      continue
    }
    set skew [expr {$latest - $earliest}]
    check_figure insertion_${domain}_ps [format %.1f $latest]
    check_figure skew_${domain}_ps [format %.1f $skew]
    check_item [expr {$latest <= $insertion_limit}] insertion_$domain \
      [format "%s mode at %s, %s: %.1f ps at %s, at most %.0f ps (%d sinks)" $mode $corner $clock $latest $latest_pin $insertion_limit $count]
    check_item [expr {$skew <= $skew_limit}] skew_$domain \
      [format "%s mode at %s, %s: %.1f ps from %s to %s, at most %.0f ps" $mode $corner $clock $skew $earliest_pin $latest_pin $skew_limit]
  }
  check_figure parasitics $parasitics
} error]} {
  check_finish $error
}
check_finish
