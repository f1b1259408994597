read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set stream [open $::env(ECO_HELD_LIST)]
set routed [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set routed $name 1
}
close $stream

# HELD NETS AS SPECIAL WIRING
# Every net that keeps its wires becomes a special net with the same shapes, so the router takes
# them as fixed metal and neither rips nor reroutes them. Segments and vias come from odb's path
# shapes, and the router's patches from the DEF. Held nets left regular without guides instead
# were not rerouted either, but the router then carried them through every iteration: on the
# trial it took 31 min and 36 GB, ended at 70 violations and left 8 of 26 nets without wires.
set start [clock seconds]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_held: net [$net getName] has no wires and is not in the list"
    }
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

set stream [open $::env(ECO_HELD_PATCHES)]
while {[gets $stream line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] name layer x1 y1 x2 y2
  odb::dbSBox_create [[$block findNet $name] getFirstSWire] [$tech findLayer $layer] \
    $x1 $y1 $x2 $y2 NONE
  incr boxes
}
close $stream
puts "eco_held: $held held nets as special wiring, $boxes shapes, [expr {[clock seconds] - $start}] s"

# CHANGED NETS
set nets {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco_held: $name is not a signal net of the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
}
puts "eco_held: [llength $nets] nets to route"

# Markers that the check found after an earlier round, in this session only
set stream [open $::env(ECO_HELD_OBSTRUCTIONS)]
while {[gets $stream line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
close $stream

# GLOBAL ROUTING
# Only the listed nets are regular, so only they get guides. A congested spot among held wires
# must not stop the round, since the detailed router and the check after it judge the result.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(ECO_HELD_FOLDER)/congestion.rpt

# DETAILED ROUTING
# Each iteration passes over the whole block, however few nets it routes. A spot that the router
# could not clear kept it going for 45 iterations on a small trial, so the rounds stop early and
# the check after the splice decides.
set iterations [expr {[info exists ::env(ECO_HELD_END_ITERATION)] ? $::env(ECO_HELD_END_ITERATION) : 10}]
set route_args [list -output_drc $::env(ECO_HELD_FOLDER)/route_drc.rpt -verbose 1 \
  -droute_end_iter $iterations]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

write_def $::env(ECO_HELD_FOLDER)/routed.def
