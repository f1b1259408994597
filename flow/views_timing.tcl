set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUT)

# CORNER LIBRARIES
source flow/views_cells.tcl
read_corner $corner $output.cells
file delete $output.cells

# ROUTED DESIGN
read_db $::env(DESIGN)
read_spef $::env(SPEF)

# MODE CONSTRAINTS
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
if {$::env(VIEW) eq "liberty"} {
  set ::timing_view 1
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "sdc"} {
  write_sdc -no_timestamp $output
  exit
}

# ON-CHIP VARIATION
# write_timing_model sets the constraints' derates aside. The session's delays are therefore
# written as SDF, scaled early and late as the derates would scale them, and annotated back, so
# the view carries the OCV of sign-off: 5%, and 10% on the register files' own delays. These are
# the factors of constraints/environment.sdc, and the read-back shows any difference.
write_sdf -digits 4 -no_timestamp -no_version $output.sdf
set in [open $output.sdf]
set out [open $output.ocv.sdf w]
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {\(CELLTYPE "([^"]+)"} $line -> type]} {
    lassign [expr {$type eq "fakeregfile_128x64" ? {0.90 1.10} : {0.95 1.05}}] early late
  } elseif {[string match *(DELAY* $line]} {
    set scaled 1
  } elseif {[string match *(TIMINGCHECK* $line]} {
    set scaled 0
  }
  if {$scaled && [string first :: $line] >= 0} {
    set derated ""
    set from 0
    foreach {triple min max} [regexp -all -inline -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line] {
      append derated [string range $line $from [expr {[lindex $triple 0] - 1}]]
      append derated [format "(%.4f::%.4f)" [expr {[string range $line {*}$min] * $early}] \
        [expr {[string range $line {*}$max] * $late}]]
      set from [expr {[lindex $triple 1] + 1}]
    }
    set line $derated[string range $line $from end]
  }
  puts $out $line
}
close $in
close $out
read_sdf $output.ocv.sdf
file delete $output.sdf $output.ocv.sdf

# TIMING MODEL
set library gotland_lb_${mode}_$corner
write_timing_model -library_name $library -cell_name gotland_lb $output.tmp

# The generator and the estimate go at the head of the file.
set file [open $output.tmp]
set text [read $file]
close $file
set file [open $output w]
puts $file "/* Written by flow/views_timing.tcl with write_timing_model from [file tail $::env(DESIGN)],"
puts $file "   [file tail $::env(SPEF)] and constraints/$mode.sdc at the $corner corner."
puts $file "   Ports have no driver and no load, so integration applies its own. The arcs carry the OCV"
puts $file "   of sign-off (5%, 10% on the register files) in annotated delays, so the chip's own derates"
puts $file "   must leave this cell out. Arcs through the fakeregfile_128x64 register files rest on its"
puts $file "   typical view alone, so they are estimates at every corner. */"
puts -nonewline $file $text
close $file
file delete $output.tmp
