set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock mux that its clock net comes from, through any clock gates. The
# register domain also takes capture_level, which sits on scan_clk, as the AHB side does in test.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set domains {u_occ_a.u_clk_or core u_occ_b.u_clk_or egress u_hclk_mux.u_clk_or register scan_clk register}
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock]} {
    dict set roots $clock [clock_root [$inst findITerm CLK]]
  }
  set root [dict get $roots $clock]
  if {![dict exists $domains $root]} {
    utl::error FLW 910 "[$inst getName] is clocked from '$root', which is no known domain"
  }
  dict lappend flops [dict get $domains $root] $inst
}

# CHAINS PER DOMAIN
# Each domain starts with one chain, and each further chain goes to the domain whose chains are
# longest, which keeps the longest chain, and so the shift time, as short as it can be.
set chains {}
dict for {domain members} $flops {
  dict set chains $domain 1
}
for {set given [dict size $chains]} {$given < $::env(SCAN_CHAINS)} {incr given} {
  set longest ""
  dict for {domain count} $chains {
    set length [expr {[llength [dict get $flops $domain]] / double($count)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# SYNCHRONIZER PAIRS
# The second stage follows its first stage directly, so no chain ends on a first stage and the
# first stage feeds nothing but its second.
proc second_stage {first} {
  set net [[$first findITerm QN] getNet]
  foreach hop {0 1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return "NULL"
    }
    set net $next
  }
  return "NULL"
}

# ORDER BY LOCATION
# Flops are taken in strips 5 um high, west to east and back, and the sequence is cut into
# chains of equal length.
proc serpentine {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / (5.0 * $dbu))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set stitched {}
dict for {domain members} $flops {
  set pairs {}
  foreach inst $members {
    if {[string match *.meta* [$inst getName]]} {
      set second [second_stage $inst]
      if {$second ne "NULL"} {
        dict set pairs $inst $second
      }
    }
  }
  set seconds {}
  foreach second [dict values $pairs] {
    dict set seconds $second 1
  }
  set order {}
  foreach inst [serpentine $members] {
    if {[dict exists $seconds $inst]} continue
    lappend order $inst
    if {[dict exists $pairs $inst]} {
      lappend order [dict get $pairs $inst]
    }
  }
  set count [dict get $chains $domain]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {round(($chain + 1) * [llength $order] / double($count)) - 1}]
    while {$end < [llength $order] - 1 && [string match *.meta* [[lindex $order $end] getName]]} {
      incr end
    }
    lappend stitched $domain [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
}

# PORT BUFFERS
# Each scan port keeps a buffer of its own, as every switching port does.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  # The names take no brackets: an extracted SPEF escaped scan_in[0]_scan_buffer otherwise than
  # the netlist, and sign-off found no parasitics for the scan port nets.
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${base}_scan_buffer]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${base}_scan]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
  }
  return $buffer
}

# STITCH
# SDFH has only QN, so every chain inverts at each stage.
# Outside test mode each scan output is held low, as the RTL ties it, because the last flop of a
# chain holds no reset state.
set test_mode [[$block findBTerm test_mode] getNet]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach {domain members} $stitched {
  set buffer [port_buffer [$block findBTerm "scan_in\[$index\]"]]
  set previous [[$buffer findITerm Y] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer [port_buffer [$block findBTerm "scan_out\[$index\]"]]
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $input disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_${index}_mode_gate]
  set location [$buffer getLocation]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block scan_out_${index}_gated]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  $input connect $gated
  puts $report "$index $domain [llength $members] [lmap inst $members { $inst getName }]"
  utl::info FLW 911 "Scan chain $index: $domain, [llength $members] flops"
  incr index
}
close $report

# The port buffers made here join the supply nets.
global_connect
