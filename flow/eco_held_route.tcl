read_db $::env(ECO_HELD_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set work $::env(ECO_HELD_WORK)
file mkdir $work

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(ECO_HELD_THREADS)] ? $::env(ECO_HELD_THREADS) : 12}]
set script_dir [file dirname [info script]]

# CHANGED NETS
# A listed net with fewer than two pins gets no wires and drops out of the list.
set stream [open $::env(ECO_HELD_NETS)]
set names [lsort -unique [split [string trim [read $stream]] \n]]
close $stream
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco_held: $name is not a signal net of the design"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "eco_held: $name has fewer than two pins, not routed"
    continue
  }
  lappend nets $net
}
puts "eco_held: [llength $nets] nets to route"

# HELD WIRES OVER NEW CELLS
# A new cell may stand where the base had fill, under held wires. Its own metal (ASAP7's SDFH
# has M2 pins and M2 and V1 obstructions, other cells M1) would then short or crowd a held wire
# that the router cannot move, and the router's checker names such a fault with the held net and
# the cell, not with a routed net. Every held net with a wire or via on one of a new cell's
# layers over that cell's outline is therefore routed with the changed nets; each is listed.
set released {}
if {[info exists ::env(ECO_HELD_CELLS)]} {
  set stream [open $::env(ECO_HELD_CELLS)]
  set cell_names [split [string trim [read $stream]] \n]
  close $stream
  set ::eco_held_cells [dict create]
  set areas {}
  foreach name $cell_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_held: new cell $name is not in the design"
    }
    dict set ::eco_held_cells $name $inst
    set master [$inst getMaster]
    set layers [dict create]
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    set box [$inst getBBox]
    lappend areas [list [dict keys $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  }
  set listed [dict create]
  foreach net $nets {
    dict set listed $net 1
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit ""
    $iterator begin [$net getWire]
    while {$hit eq "" && [$iterator getNextPath $path]} {
      while {$hit eq "" && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        foreach area $areas {
          lassign $area layers x1 y1 x2 y2 name
          if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
            foreach layer $shape_layers {
              if {$layer in $layers} {
                set hit "$name on $layer"
              }
            }
          }
        }
      }
    }
    if {$hit ne ""} {
      lappend nets $net
      lappend released $net
      puts "eco_held: held net [$net getName] released, its wiring crosses new cell $hit"
    }
  }
  puts "eco_held: [llength $released] held nets released over new cells, [llength $nets] nets to route"
}

# One round: the nets lose their wires, a scratch session routes them with every other net held
# as special wiring, and their new wiring is spliced into this session's database. The scratch
# session reads DEF. Read from the .odb instead, the held nets kept their old guides, and the
# router stopped on them (DRT-0218). Returns each routed net's wiring box.
proc eco_held_round {round nets obstructions} {
  global block tech work python openroad threads script_dir
  set folder $work/round$round
  file mkdir $folder

  set stream [open $folder/nets.txt w]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $stream [$net getName]
  }
  close $stream
  set stream [open $folder/obstructions.txt w]
  foreach obstruction $obstructions {
    puts $stream $obstruction
  }
  close $stream

  write_def $folder/input.def
  exec $python $script_dir/eco_held_def.py patches $folder/input.def $folder/nets.txt \
    $folder/patches.txt >@ stdout 2>@ stderr
  set ::env(ECO_HELD_DEF) $folder/input.def
  set ::env(ECO_HELD_LIST) $folder/nets.txt
  set ::env(ECO_HELD_PATCHES) $folder/patches.txt
  set ::env(ECO_HELD_OBSTRUCTIONS) $folder/obstructions.txt
  set ::env(ECO_HELD_FOLDER) $folder
  exec $openroad -exit -no_init -no_splash -threads $threads $script_dir/eco_held_scratch.tcl \
    >@ stdout 2>@ stderr

  # SPLICE
  # The routed nets' wiring goes in through odb's wire encoder, as read_def does for a net.
  # read_def -incremental reads no wiring.
  exec $python $script_dir/eco_held_def.py wires $folder/routed.def $folder/nets.txt \
    $folder/wires.txt >@ stdout 2>@ stderr

  # Vias that the router made up in the scratch session are made here from their rectangles.
  set stream [open $folder/wires.txt.vias]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set name [lindex $fields 1]
    if {[$tech findVia $name] ne "NULL" || [$block findVia $name] ne "NULL"} {
      continue
    }
    if {[lsearch -exact $fields VIARULE] >= 0} {
      error "eco_held: via $name of the routed nets is not in the database"
    }
    set via [odb::dbVia_create $block $name]
    foreach index [lsearch -all -exact $fields RECT] {
      lassign [lrange $fields [expr {$index + 1}] [expr {$index + 9}]] layer open x1 y1 close open x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    puts "eco_held: via $name added"
  }
  close $stream

  set encoder [odb::dbWireEncoder]
  set net "NULL"
  set boxes [dict create]
  set stream [open $folder/wires.txt]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      net {
        if {$net ne "NULL"} {
          $encoder end
        }
        set net [$block findNet [lindex $fields 1]]
        set rule [$net getNonDefaultRule]
        $encoder begin [odb::dbWire_create $net]
      }
      path {
        lassign [lrange $fields 1 end] layer_name type taper
        set layer [$tech findLayer $layer_name]
        set layer_rule [expr {$rule eq "NULL" || $taper ne "" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule ne "NULL"} {
          $encoder newPath $layer $type $layer_rule
        } else {
          $encoder newPath $layer $type
        }
      }
      point {
        $encoder addPoint {*}[lrange $fields 1 end]
        lassign $fields command x y
        if {[dict exists $boxes $net]} {
          lassign [dict get $boxes $net] x1 y1 x2 y2
          dict set boxes $net [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
            [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
        } else {
          dict set boxes $net [list $x $y $x $y]
        }
      }
      via {
        set via [$tech findVia [lindex $fields 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [$block findVia [lindex $fields 1]]
        }
      }
      rect {
        $encoder addRect {*}[lrange $fields 2 end]
      }
    }
  }
  if {$net ne "NULL"} {
    $encoder end
  }
  close $stream

  # Every other net, cells, pins and supplies against the round's input, entry by entry, and the
  # routed nets against the scratch session's wiring
  write_def $folder/output.def
  exec $python $script_dir/eco_held_def.py compare $folder/input.def $folder/output.def \
    $folder/nets.txt --routed $folder/routed.def >@ stdout 2>@ stderr
  return $boxes
}

# RULE CHECK OF THE ROUTED NETS
# The router takes special wiring as fixed and passes over some rules between fixed and new
# metal: on a trial its own count ended at 0 while two corner-spacing faults between new and
# held wires remained. The router's checker finds them where every wire is a regular one, so it
# reads the round's DEF in a session of its own. In this session it kept its first copy of the
# design and reported the first round's faults again after every later round. It runs on small
# boxes only, because on the whole block it took 46 GB and was stopped by the kernel. Markers
# that name no routed net lie at the checker's tile edges and are left out. Returns the markers
# on routed nets as {net layer x1 y1 x2 y2 other_nets}.
proc eco_held_check {round boxes margin} {
  global block work openroad threads script_dir
  set folder $work/round$round
  set names [dict create]
  set areas {}
  dict for {net box} $boxes {
    dict set names [$net getName] $net
    lassign $box x1 y1 x2 y2
    lappend areas [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }

  # Boxes that overlap are checked as one while the union stays within 50 um a side, since
  # each box costs the checker about 5 s to set up.
  set limit [expr {50 * [$block getDbUnitsPerMicron]}]
  set merged {}
  foreach area $areas {
    set joined 1
    while {$joined} {
      set joined 0
      for {set index 0} {$index < [llength $merged]} {incr index} {
        lassign $area x1 y1 x2 y2
        lassign [lindex $merged $index] u1 v1 u2 v2
        set union [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
          [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2
            && [lindex $union 2] - [lindex $union 0] <= $limit
            && [lindex $union 3] - [lindex $union 1] <= $limit} {
          set area $union
          set merged [lreplace $merged $index $index]
          set joined 1
          break
        }
      }
    }
    lappend merged $area
  }
  set stream [open $folder/boxes.txt w]
  foreach area $merged {
    puts $stream [join $area " "]
  }
  close $stream
  set ::env(ECO_HELD_DEF) $folder/output.def
  set ::env(ECO_HELD_BOXES) $folder/boxes.txt
  set ::env(ECO_HELD_FOLDER) $folder
  exec $openroad -exit -no_init -no_splash -threads $threads $script_dir/eco_held_check.tcl \
    >@ stdout 2>@ stderr

  set units [$block getDbUnitsPerMicron]
  set markers {}
  foreach report [lsort -dictionary [glob -nocomplain $folder/check*.rpt]] {
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
      # A fault between a held net and a new cell names no routed net: the held net is then
      # routed in the next round like a routed net with a marker.
      set on_new_cell 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match inst:* $source] && [info exists ::eco_held_cells]
            && [dict exists $::eco_held_cells [string range $source 5 end]]} {
          set on_new_cell 1
        }
      }
      foreach source [regexp -all -inline {\S+} $sources] {
        set name [string range $source [expr {[string first : $source] + 1}] end]
        if {$on_new_cell && [string match net:* $source] && ![dict exists $names $name]
            && [$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
          dict set names $name [$block findNet $name]
        }
        if {[dict exists $names $name]} {
          set marker [list [dict get $names $name] $layer]
          foreach value [list $x1 $y1 $x2 $y2] {
            lappend marker [expr {round($value * $units)}]
          }
          set others {}
          foreach other [regexp -all -inline {\S+} $sources] {
            if {$other ne $source && [string match net:* $other]} {
              lappend others [string range $other 4 end]
            }
          }
          lappend marker $others
          if {[lsearch -exact $markers $marker] < 0} {
            lappend markers $marker
            puts "eco_held: round $round, $type on $layer at $x1 $y1, $sources"
          }
        }
      }
    }
  }
  return $markers
}

# ROUNDS
# Nets with a marker lose their wires again and are routed in a further round, with an
# obstruction over each marker in the scratch session only. The other routed nets are held by
# then. A marker at a pin can stay through such rounds, since the pin's access points are fixed,
# for example where a held wire crosses a new cell's pin on M2. With ECO_HELD_RELEASE = k, every
# round from the k-th on also hands the held nets that its markers name to the next round, which
# lists them; the output then differs from the input on those nets too. The obstructions of the
# rounds before are dropped when the first nets are released, since they lie on those nets' old
# wires. One further round cleared both faults of a 26-net trial. On the 115 nets of run r11's
# patch the three rounds left 45, 26 and 25 markers, so a change that dense does not converge here.
set margin [expr {[$block getDbUnitsPerMicron]}]
set rounds [expr {[info exists ::env(ECO_HELD_ROUNDS)] ? $::env(ECO_HELD_ROUNDS) : 3}]
set release [expr {[info exists ::env(ECO_HELD_RELEASE)] ? $::env(ECO_HELD_RELEASE) : 0}]
set routed $nets
set to_route $nets
set obstructions {}
for {set round 1} {1} {incr round} {
  set boxes [eco_held_round $round $to_route $obstructions]
  set markers [eco_held_check $round $boxes $margin]
  puts "eco_held: round $round, [llength $to_route] nets routed, [llength $markers] markers on them"
  if {[llength $markers] == 0 || $round == $rounds} {
    break
  }
  set releasing [expr {$release > 0 && $round >= $release}]
  set to_route {}
  foreach marker $markers {
    lassign $marker net layer_name x1 y1 x2 y2 others
    if {[lsearch -exact $to_route $net] < 0} {
      lappend to_route $net
    }
    if {[lsearch -exact $routed $net] < 0} {
      lappend routed $net
      puts "eco_held: held net [$net getName] released for round [expr {$round + 1}], at a new cell"
    }
    lappend obstructions [list $layer_name [expr {$x1 - 1}] [expr {$y1 - 1}] \
      [expr {$x2 + 1}] [expr {$y2 + 1}]]
    if {$releasing} {
      foreach name $others {
        set other [$block findNet $name]
        if {$other ne "NULL" && ![$other isSpecial] && [lsearch -exact $to_route $other] < 0} {
          lappend to_route $other
          if {[lsearch -exact $routed $other] < 0} {
            lappend routed $other
            puts "eco_held: held net $name released for round [expr {$round + 1}]"
          }
        }
      }
    }
  }
  if {$releasing && $round == $release} {
    set obstructions {}
  }
}

# CHECKS
# Every net that no round routed against the first round's input
write_def $work/output.def
set stream [open $work/nets.txt w]
foreach net $routed {
  puts $stream [$net getName]
}
close $stream
exec $python $script_dir/eco_held_def.py compare $work/round1/input.def $work/output.def \
  $work/nets.txt >@ stdout 2>@ stderr

check_antennas -report_file $work/antennas.log
if {![design_is_routed -verbose]} {
  error "eco_held: the design has unrouted nets"
}

write_db $::env(ECO_HELD_OUTPUT)
if {[llength $markers] > 0} {
  error "eco_held: [llength $markers] markers left on routed nets after $round rounds"
}
