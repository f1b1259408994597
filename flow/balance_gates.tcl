# GATED BRANCH BALANCING
# The tree builder pads each clock gate's input with delay buffers from an estimate of the
# gate's own subtree, and in the last run it missed by up to 40 ps both ways: small gated groups
# came last, the parser's wide groups first. Each gate is moved here so that the mean arrival of
# its registers meets the mean of the ungated registers of its domain. A late gate takes its
# clock from a net higher up its buffer chain, and an early gate gets delay buffers in front.

set ::balance_roots {u_occ_a.u_clk_or core_clk u_occ_b.u_clk_or egr_clk u_hclk_mux.u_clk_or hclk}
set ::balance_step 18.0
set ::balance_buffer BUFx8_ASAP7_75t_SL
# Buffers that a late gate may lose, and the prefix of the buffers that an early gate gains. The
# ECO stage, which balances again on routed parasitics, may also take out this step's buffers.
if {![info exists ::balance_removable]} {
  set ::balance_removable {delaybuf_*}
}
if {![info exists ::balance_prefix]} {
  set ::balance_prefix clkbal
}
# Nets that lost or gained a load here, for the ECO's reroute
set ::balance_touched {}

# Latest rising arrival of the clock at a pin, in ps
proc balance_arrival {pin clock} {
  set latest ""
  set paths [[lindex [[sta::find_pin $pin] vertices] 0] path_iterator rise max]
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

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each register's first clock gate and root, through buffers only
proc balance_trace {net} {
  set gate ""
  while {$net ne "NULL"} {
    if {[dict exists $::balance_root_nets [$net getName]]} {
      return [list $gate [dict get $::balance_root_nets [$net getName]]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock gates below a net through buffers, or none where a register or a macro hangs below
proc balance_gates_below {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[string match BUF* $master]} {
      set more [balance_gates_below [[$inst findITerm Y] getNet]]
      if {![llength $more]} {
        return {}
      }
      lappend gates {*}$more
    } else {
      return {}
    }
  }
  return $gates
}

proc balance_pass {pass} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set ::balance_root_nets {}
  foreach {root clock} $::balance_roots {
    set inst [$block findInst $root]
    if {$inst ne "NULL"} {
      dict set ::balance_root_nets [[[$inst findITerm Y] getNet] getName] $clock
    }
  }

  # ARRIVALS BY GROUP
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set traced [balance_trace $net]
    if {$traced eq ""} continue
    lassign $traced gate clock
    set arrival [balance_arrival [balance_pin_name $iterm] $clock]
    if {$arrival eq ""} continue
    dict lappend groups [list $clock $gate] $arrival
  }

  set moved 0
  set delayed 0
  foreach {root clock} $::balance_roots {
    if {![dict exists $groups [list $clock ""]]} continue
    set free [dict get $groups [list $clock ""]]
    set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set gates 0
    set excesses {}
    set early 0.0
    set late 0.0
    dict for {key arrivals} $groups {
      lassign $key group_clock gate
      if {$group_clock ne $clock || $gate eq ""} continue
      set excess [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      incr gates
      set early [expr {min($early, $excess)}]
      set late [expr {max($late, $excess)}]
      set clock_pin [$gate findITerm CLK]
      dict set excesses $gate $excess
      if {$excess < -$::balance_step / 2} {

        # EARLY GATE
        set count [expr {int(round(-$excess / $::balance_step))}]
        set net [$clock_pin getNet]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set name ${::balance_prefix}_${pass}_${delayed}
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_buffer] $name]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set output [odb::dbNet_create $block ${name}_net]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          lappend ::balance_touched [$net getName] [$output getName]
          set net $output
          incr delayed
        }
        $clock_pin disconnect
        $clock_pin connect $net
      }
    }
    # LATE GATES
    # A delay buffer of the tree builder goes where every gate below it is late by more than
    # most of a buffer's delay. Its loads move to its input net, next to it.
    foreach inst [$block getInsts] {
      set removable 0
      foreach pattern $::balance_removable {
        if {[string match $pattern [$inst getName]]} {
          set removable 1
        }
      }
      if {!$removable} continue
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL"} continue
      set below [balance_gates_below $output]
      if {![llength $below]} continue
      set least ""
      foreach gate $below {
        if {![dict exists $excesses $gate]} {
          set least ""
          break
        }
        set excess [dict get $excesses $gate]
        if {$least eq "" || $excess < $least} {
          set least $excess
        }
      }
      if {$least eq "" || $least < 0.75 * $::balance_step} continue
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend ::balance_touched [$input getName]
      foreach gate $below {
        dict set excesses $gate [expr {[dict get $excesses $gate] - $::balance_step}]
      }
      incr moved
    }

    # LATE GATES ON THEIR OWN
    # A late gate that no delay buffer serves alone takes its clock from the input of the buffer
    # that drives it, where that saves no more than its lateness and half a step.
    set raised 0
    dict for {gate excess} $excesses {
      if {$excess < 0.75 * $::balance_step} continue
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL" || [dict exists $::balance_root_nets [$net getName]]} continue
      set saved [expr {[balance_arrival [balance_pin_name $clock_pin] $clock] - \
        [balance_arrival "[$buffer getName]/A" $clock]}]
      if {$saved > $excess + $::balance_step / 2} continue
      $clock_pin disconnect
      $clock_pin connect $input
      lappend ::balance_touched [$net getName] [$input getName]
      dict set excesses $gate [expr {$excess - $saved}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      incr raised
    }

    puts [format "%s: %d ungated registers at %.1f ps on average, %d gates from %+.1f to %+.1f ps, %d raised" \
      $clock [llength $free] $target $gates $early $late $raised]
  }
  puts "Gated branch balancing, pass $pass: $moved delay buffers taken out, $delayed added"
}

# The ECO stage sources the procedures alone.
if {[info exists ::balance_procs_only]} {
  return
}
foreach pass {1 2} {
  balance_pass $pass
  global_connect
  estimate_parasitics -placement
}
