# CELL KINDS
proc patch_is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc patch_is_leaf {inst} {
  set master [$inst getMaster]
  return [expr {[patch_is_flop $inst] || [$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]}]
}

proc patch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc patch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# NAMES
set ::patch_cells 0
set ::patch_nets 0
set ::patch_fills 0

proc patch_cell_name {} {
  return patch_cell_[incr ::patch_cells]
}

proc patch_new_net {block} {
  return [odb::dbNet_create $block patch_net_[incr ::patch_nets]]
}

proc patch_resolve {alias net} {
  while {[dict exists $alias $net]} {
    set net [dict get $alias $net]
  }
  return $net
}

# FAN-OUT
# Pins of registers, macros, clock gates and latches that a net reaches through logic
proc patch_fanout_endpoints {pin} {
  set ends {}
  set seen [dict create]
  set stack [list [$pin getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} {
      error "patch: [$net getName] reaches a port, which the patch does not handle"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[patch_is_leaf $inst]} {
        lappend ends $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $ends
}

# Cells that the RTL names, such as the reset bypasses, are in the base under the same name.
# Synthesis numbers the others afresh, so a number that matches says nothing.
proc patch_named_in_base {block inst} {
  set name [$inst getName]
  return [expr {![regexp {^_[0-9]+_$} $name] && [$block findInst $name] ne "NULL"}]
}

# FAN-IN CONE
# Back from a pin of the new synthesis to ports, registers, macros, clock gates and cells that the
# base holds by name. Cone cells go into cone, the nets where it stops into leaves, and buffers'
# outputs into alias, mapped to their inputs.
proc patch_cone {pin cone_var leaves_var alias_var} {
  upvar $cone_var cone $leaves_var leaves $alias_var alias
  set block [ord::get_db_block]
  set stack [list [$pin getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $leaves $net] || [dict exists $alias $net]} {
      continue
    }
    if {[info exists ::patch_pool]} {
      set value [patch_sim synth $net]
      if {[patch_informative $value]} {
        set equal [patch_equal_nets $value]
        if {[llength $equal] > 0} {
          dict set leaves $net [list net [[lindex $equal 0] getName] ""]
          continue
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        error "patch: [$net getName] of the new synthesis has no driver"
      }
      dict set leaves $net [list port [[lindex $ports 0] getName] ""]
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[patch_is_leaf $inst] || [patch_named_in_base $block $inst]} {
      dict set leaves $net [list inst [$inst getName] [[$driver getMTerm] getName]]
      continue
    }
    if {[regexp {^BUF} $master]} {
      set input [[$inst findITerm A] getNet]
      dict set alias $net $input
      lappend stack $input
      continue
    }
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

# DEAD LOGIC
# Cells whose every output drives nothing are removed, back from the given nets. Returns the
# removed cells' names and the names of surviving nets that lost a load.
proc patch_sweep {nets} {
  set removed {}
  set touched {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      lappend touched [$net getName]
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set used 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        set used 1
      }
    }
    if {$used || [patch_is_leaf $inst] || [regexp {^(TIE|CK)} [[$inst getMaster] getName]]} {
      lappend touched [$net getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && $input ne $net} {
        $iterm disconnect
        lappend nets $input
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return [dict create cells $removed nets [lsort -unique $touched]]
}

# FIRST PLACES
# Nets with more than 16 pins, such as resets and enables, are left out, because their pins lie
# all over the block.
proc patch_place_new {cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  set anchors [dict create]
  set neighbours [dict create]
  foreach inst $cells {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new $other_inst]} {
          lappend others $other_inst
        } else {
          lappend points [patch_center $other_inst]
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    dict set anchors $inst $points
    dict set neighbours $inst $others
  }
  set core [[ord::get_db_block] getCoreArea]
  set place [dict create]
  foreach inst $cells {
    dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set points [dict get $anchors $inst]
      foreach other [dict get $neighbours $inst] {
        lappend points [dict get $place $other]
      }
      if {[llength $points] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  foreach inst $cells {
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# CLOCK LEAVES
# True when the clock net reaches the root cell through buffers and inverters alone
proc patch_ungated {net root} {
  for {set hop 0} {$hop < 40 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $root} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc patch_nearest_ungated {inst root} {
  set here [patch_center $inst]
  set ranked {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]]
        && ![string match patch_* [$other getName]]} {
      lappend ranked [list [patch_distance $here [patch_center $other]] $other]
    }
  }
  set verdict [dict create]
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $verdict $net]} {
      dict set verdict $net [patch_ungated $net $root]
    }
    if {[dict get $verdict $net]} {
      return $other
    }
  }
  error "patch: no ungated clock leaf for [$inst getName]"
}

# SCAN CHAINS
# One line a chain: index, domain, length, then the flops in shift order.
proc patch_read_chains {path} {
  set stream [open $path]
  set chains {}
  foreach line [split [string trim [read $stream]] \n] {
    lappend chains [list [lindex $line 0] [lindex $line 1] [lrange $line 3 end]]
  }
  close $stream
  if {[llength $chains] == 0} {
    error "patch: no chains in $path"
  }
  return $chains
}

proc patch_write_chains {path chains} {
  set stream [open $path w]
  foreach chain $chains {
    lassign $chain index domain members
    puts $stream "$index $domain [llength $members] $members"
  }
  close $stream
}

# A synchronizer's first stage keeps its second stage after it, and the last flop of a chain keeps
# its place before the scan output.
proc patch_join_chain {inst chains domain touched_var} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set here [patch_center $inst]
  set best ""
  foreach position [lsearch -all -index 1 $chains $domain] {
    set members [lindex $chains $position 2]
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      set name [lindex $members $k]
      if {[string match *.meta* $name]} {
        continue
      }
      set distance [patch_distance $here [patch_center [$block findInst $name]]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $position $k]
      }
    }
  }
  if {$best eq ""} {
    error "patch: no $domain chain for [$inst getName]"
  }
  lassign $best distance position k
  set members [lindex $chains $position 2]
  set previous [$block findInst [lindex $members $k]]
  set next [$block findInst [lindex $members [expr {$k + 1}]]]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  set enable [[$previous findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  lappend touched [$link getName] [$enable getName]
  puts "patch: [$inst getName] joins chain [lindex $chains $position 0] after [$previous getName]"
  return [lreplace $chains $position $position \
    [list [lindex $chains $position 0] $domain [linsert $members [expr {$k + 1}] [$inst getName]]]]
}

# NEAREST COPIES
# Buffered copies of a net, through buffers alone, at most six levels down
proc patch_copies {net} {
  set copies [list $net]
  set level [list $net]
  for {set depth 0} {$depth < 6 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set copies [concat $copies $next]
    set level $next
  }
  return $copies
}

# Each input of a new cell that reads a base net moves to the copy whose driver lies nearest:
# buffered copies, or with the simulation's pool every base net of the same value. Returns the
# names of the base nets that gain a pin.
proc patch_nearest_copies {cells} {
  set touched {}
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  foreach inst $cells {
    set here [patch_center $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![$iterm isInputSignal] || $pin in {CLK SI SE}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $new [$driver getInst]]} {
        continue
      }
      set best $net
      set best_distance [patch_distance $here [patch_center [$driver getInst]]]
      set copies [lrange [patch_copies $net] 1 end]
      if {[info exists ::patch_pool]} {
        set value [patch_sim base $net]
        if {[patch_informative $value]} {
          set copies [patch_equal_nets $value]
        }
      }
      foreach copy $copies {
        if {$copy eq $net || [$copy getFirstOutput] eq "NULL"} {
          continue
        }
        set distance [patch_distance $here [patch_center [[$copy getFirstOutput] getInst]]]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      # The net given up had this pin from the patch alone, so its base wiring still serves it.
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        puts "patch: [$inst getName]/$pin reads [$best getName] in place of [$net getName]"
      }
      lappend touched [$best getName]
    }
  }
  return $touched
}

# LEGALIZATION
proc patch_overlaps {box boxes} {
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc patch_legalize {cells} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
  set boxes [lmap inst $cells { $inst getBBox }]
  set db [ord::get_db]
  set taken {}
  set gaps {}
  foreach entry $fill {
    lassign $entry name master location orient placement
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {[patch_overlaps [$inst getBBox] $boxes]} {
      lappend taken "$name $master"
      set box [$inst getBBox]
      regexp {_ASAP7_75t_(\w+)$} $master -> flavour
      lappend gaps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $orient $flavour]
      odb::dbInst_destroy $inst
      continue
    }
    $inst setPlacementStatus $placement
  }
  puts "patch: [llength $taken] fill cells give way to new cells"
  foreach entry $taken {
    puts "patch: fill removed: $entry"
  }
  patch_fill_gaps $gaps $cells
  return $taken
}

# FILL AROUND NEW CELLS
# The legalizer's filler placement keeps the grid of its last run and overlaps every fill cell put
# back since, so the room that a removed fill cell leaves beside a new cell is filled here, with
# fill of the removed cell's own flavour, widest first.
proc patch_fill_gaps {gaps cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach gap $gaps {
    lassign $gap x_min x_max y_min y_max orient flavour
    set masters {}
    foreach name $::env(FILL_CELLS) {
      if {[string match *_ASAP7_75t_$flavour $name]} {
        set master [$db findMaster $name]
        lappend masters [list [$master getWidth] $master]
      }
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set spans [list [list $x_min $x_max]]
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box yMin] >= $y_max || [$box yMax] <= $y_min} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span left right
        if {[$box xMax] <= $left || [$box xMin] >= $right} {
          lappend cut $span
          continue
        }
        if {[$box xMin] > $left} {
          lappend cut [list $left [$box xMin]]
        }
        if {[$box xMax] < $right} {
          lappend cut [list [$box xMax] $right]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span x right
      foreach entry $masters {
        lassign $entry width master
        while {$x + $width <= $right} {
          set inst [odb::dbInst_create $block $master patch_fill_[incr ::patch_fills]]
          $inst setOrient $orient
          $inst setLocation $x $y_min
          $inst setPlacementStatus PLACED
          set x [expr {$x + $width}]
          incr added
        }
      }
      if {$x != $right} {
        error "patch: fill leaves [expr {$right - $x}] database units open at $x $y_min"
      }
    }
  }
  puts "patch: $added fill cells beside new cells"
}

# SETUP BY THRESHOLD-VOLTAGE FLAVOUR
# The faster flavour of a cell keeps its outline and pins, as for the hold swaps of the base's ECO.
proc patch_vt_faster {name} {
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster]} {
    return $faster
  }
  return ""
}

# Each endpoint whose setup slack is below the margin gets the logic cells of its worst path one
# flavour faster, from the endpoint back, until it meets the margin. A swap stays only where the
# endpoint's setup slack rises and the hold slack through the cell's outputs stays at or above
# the hold margin. Registers and clock cells keep their flavour. Returns the swaps kept.
proc patch_vt_setup {margin hold_margin} {
  set kept {}
  set tried [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin] {
      if {[[$path_end pin] is_top_level_port]} continue
      set names {}
      foreach name [eco_vt_path_cells $path_end] {
        if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property [get_cells $name] ref_name]]} {
          lappend names $name
        }
      }
      lappend ends [list [get_full_name [$path_end pin]] $names]
    }
    set swapped 0
    foreach entry $ends {
      lassign $entry end_pin names
      if {[get_property [get_pins $end_pin] slack_max] >= $margin} continue
      foreach name $names {
        set cell [get_cells $name]
        set old [get_property $cell ref_name]
        if {[dict exists $tried "$name $old"]} continue
        dict set tried "$name $old" 1
        set new [patch_vt_faster $old]
        if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} continue
        set before [get_property [get_pins $end_pin] slack_max]
        replace_cell $cell $new
        set after [get_property [get_pins $end_pin] slack_max]
        set hold INF
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
          set slack [get_property $pin slack_min]
          if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
            set hold $slack
          }
        }
        if {$after <= $before || ($hold ne "INF" && $hold < $hold_margin)} {
          replace_cell $cell $old
          continue
        }
        puts [format "patch: %s %s to %s, setup at %s %.1f to %.1f ps, hold through it %s ps" \
          $name $old $new $end_pin $before $after [expr {$hold eq "INF" ? $hold : [format %.1f $hold]}]]
        lappend kept "$name $old $new"
        incr swapped
        if {$after >= $margin} break
      }
    }
    puts "patch: setup flavour round $round, $swapped swaps"
    if {$swapped == 0} {
      break
    }
  }
  return $kept
}
