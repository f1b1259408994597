set results $::env(RESULTS)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/config.mk"}]

read_db $results/3_place.odb
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {item passed detail} {
  upvar #0 failures failures
  puts [format "%-4s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc setting {name} {
  upvar #0 settings settings
  set file [open $settings]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

proc area {box} {
  upvar #0 dbu dbu
  return [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

proc middle_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc middle_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# UTILIZATION AT THE START
# Cells and macros over the core, on the floorplan after the scan swap
set start [odb::dbDatabase_create]
odb::read_db $start $results/2_floorplan.odb
set floorplan [[$start getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  if {[$inst isPhysicalOnly] || [[$inst getMaster] isEndCap]} continue
  set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $used / [area [$floorplan getCoreArea]]}]
set target [expr {100.0 * [setting TARGET_UTILIZATION]}]
verdict "utilization at start" [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%% (target %.0f%% +-2)" $utilization $target]

# OUTLINE
set die [$block getDieArea]
set ratio [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
verdict "outline 2:1, long side east-west" [expr {abs($ratio - 2.0) <= 0.02}] \
  [format "%.2f x %.2f um, ratio %.3f" [expr {([$die xMax] - [$die xMin]) / $dbu}] [expr {([$die yMax] - [$die yMin]) / $dbu}] $ratio]

# FROZEN OUTLINE
# The die and core stand in the settings, and the die keeps the specification's 31,000 um2 goal.
proc box_text {box} {
  upvar #0 dbu dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
proc same_box {text box} {
  upvar #0 dbu dbu
  if {[llength $text] != 4} {
    return 0
  }
  foreach want $text have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {abs($want * $dbu - $have) > 1} {
      return 0
    }
  }
  return 1
}
set die_setting [setting DIE_AREA]
set core_setting [setting CORE_AREA]
verdict "die as frozen" [expr {[same_box $die_setting $die] && [area $die] <= 31000.0}] \
  [format "%s um (setting %s), %.2f um2" [box_text $die] $die_setting [area $die]]
verdict "core as frozen" [same_box $core_setting [$block getCoreArea]] "[box_text [$block getCoreArea]] um (setting $core_setting)"

# MACROS
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set queues [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] {^g_queue}]
verdict "ten macros" [expr {[llength $macros] == 10 && [llength $queues] == 8}] "[llength $macros] macros, [llength $queues] queues"

# Side of a macro that all its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    foreach {side near} [list west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}] \
                           south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
      if {$near} {
        dict incr sides $side
      }
    }
  }
  return [dict keys $sides]
}

# Every macro stands upright with its pins on M4 tracks. The holding FIFO banks face east, and
# each queue pair faces its own channel: queue 2c east, queue 2c+1 west.
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4 getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst $macros {
  set name [$inst getName]
  set wanted east
  if {[regexp {^g_queue\\?\[(\d+)\\?\]} $name -> k] && $k % 2} {
    set wanted west
  }
  set sides [pin_side $inst]
  verdict "macro pins face $wanted" [expr {$sides eq $wanted}] "$name [$inst getOrient], pins on $sides"
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {([middle_y [$iterm getBBox]] - $m4_origin) % $m4_pitch} {
      incr off
    }
  }
  verdict "macro pins on M4 tracks" [expr {!$off}] "$name, $off pins off track"
}

# Column c holds queues 2c and 2c+1 side by side under their outputs' pins, at the top of the core
proc pins_of {pattern} {
  upvar #0 block block
  return [lmap bterm [$block getBTerms] { if {![string match $pattern [$bterm getName]]} continue; set bterm }]
}
set core [$block getCoreArea]
set placed 0
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst "g_queue\\\[$k\\\].u_queue.u_ram.u_macro"]
  set partner [$block findInst "g_queue\\\[[expr {$k ^ 1}]\\\].u_queue.u_ram.u_macro"]
  set xs [lmap bterm [concat [pins_of "out${k}_*"] [pins_of "out[expr {$k ^ 1}]_*"]] { middle_x [$bterm getBBox] }]
  set box [$inst getBBox]
  set centre [middle_x $box]
  set column [expr {$centre >= [tcl::mathfunc::min {*}$xs] && $centre <= [tcl::mathfunc::max {*}$xs]}]
  set pair [expr {[$box yMin] == [[$partner getBBox] yMin] && ($k % 2 == 0) == ([$box xMin] < [[$partner getBBox] xMin])}]
  set top [expr {[$core yMax] - [$box yMax] < 2 * [setting MACRO_HALO] * $dbu}]
  if {$column && $pair && $top} {
    incr placed
  }
}
verdict "queue columns under outputs" [expr {$placed == 8}] "$placed of 8 in place"

# KEEP-OUTS
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [$inst getHalo]
  if {$keep eq "NULL" || [$keep xMin] < $halo || [$keep yMin] < $halo || [$keep xMax] < $halo || [$keep yMax] < $halo} {
    lappend bare "[$inst getName] (halo)"
    continue
  }
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMax] > [$box xMin] - $halo && [$span xMin] < [$box xMax] + $halo && [$span yMax] > [$box yMin] - $halo && [$span yMin] < [$box yMax] + $halo} {
      lappend bare "[$inst getName] (row [$row getName])"
      break
    }
  }
}
verdict "macro halos and cut rows" [expr {![llength $bare]}] [lrange $bare 0 3]
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
verdict "channel blockages" [expr {$hard >= 1 && $soft >= 2}] "$hard hard, $soft soft"
# Centre of the cells whose names match, in microns
proc centre_of {patterns} {
  upvar #0 block block dbu dbu
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend xs [middle_x [$inst getBBox]]
        lappend ys [middle_y [$inst getBBox]]
        break
      }
    }
  }
  if {![llength $xs]} {
    return {-1 -1}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]]
}
set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set band [expr {[tcl::mathfunc::max {*}[lmap bterm [pins_of bus_in_*] { [$bterm getBBox] yMax }]] / $dbu + 2.0}]
lassign [centre_of {u_bus.*stage1*}] x1 y1
lassign [centre_of {u_bus.out* u_bus.*stage2*}] x2 y2
verdict "bus stage 1 west, stage 2 east" [expr {$x1 >= 0 && $x1 < 0.1 * $width && $x2 > 0.9 * $width && max($y1, $y2) < $band}] \
  [format "stage 1 at (%.0f, %.0f), stage 2 at (%.0f, %.0f) um, band below %.0f um" $x1 $y1 $x2 $y2 $band]
set south_row [expr {[tcl::mathfunc::min {*}[lmap name $queues { [[$block findInst $name] getBBox] yMin }]] / $dbu}]
lassign [centre_of {u_occ_a.*}] xa ya
lassign [centre_of {u_occ_b.*}] xb yb
verdict "OCC A in the middle, OCC B in the queue band" [expr {abs($xa - $width / 2) < 0.1 * $width && $ya < $south_row && $yb > $south_row}] \
  [format "OCC A at (%.0f, %.0f), OCC B at (%.0f, %.0f) um" $xa $ya $xb $yb]

# PIN SIDES
proc side_of {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc layer_of {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set clocks_and_test {core_clk egr_clk hclk scan_clk core_rst_n egr_rst_n hresetn test_mode scan_en test_capture scan_in* scan_out*}
foreach {interface patterns side layers} [list \
    ingress {in_*} west {M4 M6} \
    "bus in" {bus_in_*} west {M4 M6} \
    "bus out" {bus_out_*} east {M4 M6} \
    outputs {out?_*} north {M5 M7} \
    AHB {ahb_*} south {M5 M7} \
    "clocks, resets, test" $clocks_and_test south {M5 M7}] {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [pins_of $pattern] {
      incr count
      if {[side_of $bterm] ne $side || [layer_of $bterm] ni $layers} {
        lappend wrong "[$bterm getName] [side_of $bterm] [layer_of $bterm]"
      }
    }
  }
  verdict "pins: $interface $side" [expr {$count && ![llength $wrong]}] "$count pins, [llength $wrong] wrong [lrange $wrong 0 2]"
}
set order {}
for {set k 0} {$k < 8} {incr k} {
  set xs [lmap bterm [pins_of "out${k}_*"] { middle_x [$bterm getBBox] }]
  lappend order [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
verdict "outputs out0 west to out7 east" [expr {$order eq [lsort -integer $order]}] ""
set bus_in [lmap bterm [pins_of bus_in_*] { middle_y [$bterm getBBox] }]
set bus_out [lmap bterm [pins_of bus_out_*] { middle_y [$bterm getBBox] }]
set ingress [lmap bterm [pins_of in_*] { middle_y [$bterm getBBox] }]
set level [expr {abs([tcl::mathfunc::max {*}$bus_in] - [tcl::mathfunc::max {*}$bus_out]) < 2 * $dbu}]
verdict "bus in south of ingress, out level" [expr {[tcl::mathfunc::max {*}$bus_in] < [tcl::mathfunc::min {*}$ingress] && $level}] ""

# SCAN CHAINS
# A chain is followed from its scan_in port through SI and QN, across repair buffers, to its
# scan_out port.
# The scan outputs pass an AND with test_mode.
proc gated_by_test_mode {inst through} {
  foreach iterm [$inst getITerms] {
    if {$iterm eq $through || ![$iterm isInputSignal]} continue
    if {[source_of [$iterm getNet]] eq "test_mode"} {
      return 1
    }
  }
  return 0
}
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] || ([string match AND2* $master] && [gated_by_test_mode $inst $iterm])} {
      lappend loads {*}[driven_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
proc source_of {net} {
  upvar #0 sources sources
  set start $net
  if {[dict exists $sources $start]} {
    return [dict get $sources $start]
  }
  set found ""
  while {$found eq ""} {
    foreach bterm [$net getBTerms] {
      set found [$bterm getName]
    }
    if {$found ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set found [$inst getName]
    }
  }
  dict set sources $start $found
  return $found
}
set sources {}

# The register domain takes capture_level, which sits on scan_clk, as the AHB side does in test.
set domain_of {u_occ_a.u_clk_or core u_occ_b.u_clk_or egress u_hclk_mux.u_clk_or register scan_clk register}

set chains 0
set lengths {}
set mixed {}
set ends {}
for {set i 0} {$i < 16} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set domains {}
  set length 0
  set last ""
  set current ""
  foreach load [driven_loads [$bterm getNet]] {
    if {![string match *BTerm* $load] && [[$load getMTerm] getName] eq "SI"} {
      set current $load
    }
  }
  while {$current ne ""} {
    set inst [$current getInst]
    incr length
    set last $inst
    set root [source_of [[$inst findITerm CLK] getNet]]
    dict set domains [expr {[dict exists $domain_of $root] ? [dict get $domain_of $root] : $root}] 1
    set current ""
    foreach load [driven_loads [[$inst findITerm QN] getNet]] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$i\]"} {
          incr chains
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set current $load
      }
    }
    if {$length > 100000} break
  }
  set domain [lindex [dict keys $domains] 0]
  dict lappend lengths $domain $length
  if {[dict size $domains] != 1} {
    lappend mixed "chain $i: [dict keys $domains]"
  }
  if {$last ne "" && [string match *.meta* [$last getName]]} {
    lappend ends "chain $i ends on [$last getName]"
  }
}
verdict "16 chains, scan_in to scan_out" [expr {$chains == 16}] "$chains complete"
verdict "each chain in one domain" [expr {![llength $mixed]}] [lrange $mixed 0 2]
set spread {}
dict for {domain counts} $lengths {
  lappend spread "$domain: [llength $counts] of [tcl::mathfunc::min {*}$counts]..[tcl::mathfunc::max {*}$counts]"
  set balanced [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 2}]
}
verdict "chains balanced per domain" [expr {[llength $spread] >= 3 && $balanced}] [join $spread ", "]
verdict "no chain ends on a first stage" [expr {![llength $ends]}] $ends
set loose 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && !([string match ICG* $master] && ![string match u_occ_* [$inst getName]])} continue
  incr flops
  if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose
  }
}
verdict "SE of flops and gates on scan_en" [expr {$flops && !$loose}] "$flops cells, $loose elsewhere"

# ROUTING LAYERS
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
verdict "signal layers M2 to M7" [expr {$lowest eq "M2" && $highest eq "M7"}] "settings $lowest to $highest"
set top ""
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && ($top eq "" || [$layer getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel])} {
        set top [$layer getName]
      }
    }
  }
}
set pins [lsort -unique [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} continue; layer_of $bterm }]]
verdict "supply top layer M7" [expr {$top eq "M7" && $pins eq "M7"}] "straps up to $top, supply pins on $pins"
set above [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND} || [[$tech findLayer [layer_of $bterm]] getRoutingLevel] <= 7} continue; $bterm getName }]
verdict "signal pins at or below M7" [expr {![llength $above]}] [lrange $above 0 3]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
