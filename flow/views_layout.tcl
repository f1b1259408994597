read_db $::env(DESIGN)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the chip routes only
# above M7 and reaches the block through its pins.
set lef $::env(OUT)/gotland_lb.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp
set file [open $lef.tmp]
set text [read $file]
close $file
set file [open $lef w]
puts $file "# Written by flow/views_layout.tcl with write_abstract_lef from [file tail $::env(DESIGN)]."
puts -nonewline $file $text
close $file
file delete $lef.tmp

# NETLIST
# Taps, fillers and decaps have no function and no Liberty view, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)/gotland_lb.v
