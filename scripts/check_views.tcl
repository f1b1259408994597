set part $::env(PART)

# scripts/check_views.py reads the PASS, FAIL, FIGURE, CLOCK and PATH lines, and takes a session
# that does not print DONE as failed.
proc item {passed name detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc figure {name value} {
  puts [format "FIGURE %s %.3f" $name $value]
}

# ABSTRACT AGAINST THE LAYOUT AND THE FLOORPLAN
if {$part eq "lef"} {
  read_db $::env(DESIGN)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  read_lef $::env(LEF)
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    if {[file tail [$lib getName]] ne [file rootname [file tail $::env(LEF)]]} continue
    set master [$lib findMaster gotland_lb]
  }
  if {$master eq "" || $master eq "NULL"} {
    item 0 "lef macro" "no MACRO gotland_lb in $::env(LEF)"
    exit
  }

  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set size_width [expr {double([$master getWidth]) / $dbu}]
  set size_height [expr {double([$master getHeight]) / $dbu}]
  item [expr {[$master getWidth] == [$die xMax] - [$die xMin] && [$master getHeight] == [$die yMax] - [$die yMin]}] \
    "lef size" "$size_width x $size_height um, layout $width x $height um"
  figure lef_width_um $size_width
  figure lef_height_um $size_height

  set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set missing [lmap name $ports { if {$name in $pins} continue; set name }]
  set extra [lmap name $pins { if {$name in $ports} continue; set name }]
  item [expr {![llength $missing] && ![llength $extra]}] "lef pin count" \
    "[llength $pins] pins, layout [llength $ports], missing [lrange $missing 0 3], extra [lrange $extra 0 3]"
  figure lef_pins [llength $pins]

  # Side of the outline that a pin shape touches, in the abstract's own frame
  proc side_of {box width height} {
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == $width} { return east }
    if {[$box yMin] == 0} { return south }
    if {[$box yMax] == $height} { return north }
    return inside
  }
  set clocks_and_test {core_clk egr_clk hclk scan_clk core_rst_n egr_rst_n hresetn test_mode scan_en test_capture scan_in* scan_out*}
  set floorplan [list in_* west {M4 M6} bus_in_* west {M4 M6} bus_out_* east {M4 M6} out?_* north {M5 M7} ahb_* south {M5 M7}]
  foreach pattern $clocks_and_test {
    lappend floorplan $pattern south {M5 M7}
  }
  lappend floorplan VDD "" M7 VSS "" M7
  set wrong {}
  set unplanned {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set rule ""
    foreach {pattern side layers} $floorplan {
      if {[string match $pattern $name]} {
        set rule [list $side $layers]
        break
      }
    }
    if {$rule eq ""} {
      lappend unplanned $name
      continue
    }
    lassign $rule side layers
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set at [side_of $box [$master getWidth] [$master getHeight]]
        if {$layer ni $layers || ($side ne "" && $at ne $side)} {
          lappend wrong "$name $at $layer"
        }
      }
    }
  }
  item [expr {![llength $wrong] && ![llength $unplanned]}] "lef pin sides" \
    "[llength $wrong] pins off their side or layer [lrange [lsort -unique $wrong] 0 3], [llength $unplanned] not in the floorplan [lrange $unplanned 0 3]"

  # Each signal pin must sit where the layout has it.
  set moved {}
  foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set found 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry xMin] + [$die xMin] == [$box xMin] && [$geometry yMin] + [$die yMin] == [$box yMin]} {
          set found 1
        }
      }
    }
    if {!$found} {
      lappend moved [$bterm getName]
    }
  }
  item [expr {![llength $moved]}] "lef pin positions" "[llength $moved] pins away from the layout's [lrange $moved 0 3]"

  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
      lappend blocked [$layer getName]
    } else {
      lappend blocked "[$layer getName] (part)"
    }
  }
  set blocked [lsort -unique $blocked]
  item [expr {$blocked eq {M1 M2 M3 M4 M5 M6 M7}}] "lef obstructions" "whole outline on $blocked"
  puts DONE
  exit
}

source flow/views_cells.tcl

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -path_delay max -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no timed path $args"
  }
  return [lindex $ends 0]
}

# Whether any point of the path lies on a register file pin
proc through_macro {end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
      return 1
    }
  }
  return 0
}

set input $::env(INPUT)
set output $::env(OUTPUT)

# SIGN-OFF FIGURES FROM THE FLAT BLOCK
# The netlist view with its SPEF and the mode's own constraints, one corner loaded. As in the view,
# the port drivers are left out, because integration applies its own. The figures are taken with
# the derates of sign-off and again without them.
# A port's setup counts as write_timing_model counts it: the data delay from the port to the
# register, less the clock's insertion there, plus the register's setup time.
proc block_figures {input output suffix} {
  set end [worst_end -from [get_ports $input]]
  set at_port [get_property [lindex [get_property $end points] 0] arrival]
  set delay [expr {[ps [$end data_arrival_time]] - $at_port}]
  set register [get_full_name [get_property $end endpoint]]
  puts "PATH setup $register [get_name [get_property $end endpoint_clock]] [through_macro $end]"
  figure setup$suffix [expr {$delay - [ps [$end target_clk_delay]] + [ps [$end margin]]}]

  # Only paths launched by a register count, as in the view's clock-to-output arc. In shift mode
  # test_mode is an input with its own budget, and its path to scan_out is a separate arc.
  set end [worst_end -from [all_registers -clock_pins] -to [get_ports $output]]
  set register [get_full_name [get_property $end startpoint]]
  puts "PATH clock_to_output $register [get_name [get_property $end startpoint_clock]] [through_macro $end]"
  figure clock_to_output$suffix [ps [$end data_arrival_time]]
}

if {$part eq "design"} {
  read_corner $::env(CORNER) $::env(OUT)
  read_verilog $::env(NETLIST)
  link_design gotland_lb
  read_spef $::env(SPEF)

  # The load goes in ahead of the constraints, which time the design, because a load set after
  # that is not seen until the SPEF is read again.
  set_load 10 [all_outputs]
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc constraints/$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
  }
  block_figures $input $output ""

  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeregfile_128x64]
  block_figures $input $output _nominal
  puts DONE
  exit
}

# THE TIMING VIEW
# The view in a probe that ties each of its clock pins and the two probed ports to top ports.
if {$part eq "model"} {
  if {[catch {read_liberty $::env(LIBERTY)} error]} {
    item 0 "liberty read" $error
    exit
  }
  set cell [lindex [get_lib_cells */gotland_lb] 0]
  if {$cell eq ""} {
    item 0 "liberty cell" "no cell gotland_lb"
    exit
  }
  set clocks {}
  set pins [get_lib_pins -of_objects $cell]
  foreach pin $pins {
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  set clocks [lsort $clocks]
  item [expr {$clocks eq [lsort $::env(CLOCKS)]}] "liberty clock pins" "$clocks, the mode has [lsort $::env(CLOCKS)]"
  figure liberty_pins [llength $pins]

  # A bus bit is probed through the whole bus.
  set probe $::env(OUT)/probe.v
  set file [open $probe w]
  set buses {}
  foreach name [concat $clocks [list $input $output]] {
    regexp {^([^[]+)} $name -> bus
    dict set buses $bus [expr {$name eq $output ? "output" : "input"}]
  }
  puts $file "module views_probe ([join [dict keys $buses] {, }]);"
  dict for {bus direction} $buses {
    set width [llength [lsearch -all -glob [lmap pin $pins { get_name $pin }] "$bus\\\[*"]]
    puts $file [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $bus;" : "  $direction $bus;"}]
  }
  puts $file "  gotland_lb u_block ([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $probe
  link_design views_probe

  foreach {name period} $::env(PERIODS) {
    if {$name in $clocks} {
      create_clock -name $name -period $period [get_ports $name]
    }
  }
  # With ideal clocks OpenSTA takes the view's clock tree latency out of its clock-to-output
  # arcs, so the clocks are propagated, from the block's pins.
  set_propagated_clock [all_clocks]
  set input_port [get_ports $input]
  set output_port [get_ports $output]
  set_load 10 $output_port
  set probes [list $::env(INPUT_CLOCK) set_input_delay $input_port $::env(OUTPUT_CLOCK) set_output_delay $output_port]
  foreach {clock command port} $probes {
    if {$clock ni $clocks} {
      item 0 "liberty probe" "no clock pin $clock for [get_full_name $port]"
      exit
    }
    $command 0 -clock $clock $port
  }

  if {[catch {
    set end [worst_end -from $input_port]
    figure setup [ps [$end margin]]
  }]} {
    item 0 "liberty setup arc" "no setup check from $input"
  }
  if {[catch {
    set end [worst_end -to $output_port]
    figure clock_to_output [ps [$end data_arrival_time]]
  }]} {
    item 0 "liberty output arc" "no clock-to-output arc to $output"
  }
  puts DONE
  exit
}

error "unknown PART $part"
