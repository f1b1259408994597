# The mode SDCs source their shared parts from the project's root.
cd [file dirname $::env(FLOW_DIR)]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# LIBRARIES
# The clock gates' falling CLK to GCLK arc holds only "when ENA or SE", so OpenSTA passes no
# edge through a gate whose SE is held at 1. In shift mode that left every register behind a
# functional clock gate without hold checks, and sign-off found the scan_in links into them
# 79 ps short. The ECO reads copies of the sequential libraries without that condition.
set library_dir $::env(OBJECTS_DIR)/eco_liberty
file mkdir $library_dir
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach path $::env(${corner}_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $path]]} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      set removed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
      set path $library_dir/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
      puts "eco: [file tail $path], $removed clock gate arcs without condition"
    }
    read_liberty -corner $corner $path
  }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets are routed on M4 and above, where the platform's estimate takes 51 ohm/um; the
# tree's routed M4 has 20. Moved and new clock nets are estimated on M4.
set_wire_rc -clock -layer M4

# PARASITICS
# Each corner reads the file itself: read once, the fast corner's hold was 6 ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
