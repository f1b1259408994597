# Cell libraries of one corner (SS, FF or TT), for the views and their read-back. The platform
# calls them WC, BC and TC. The register file has only its typical view, which every corner reads.
proc read_corner {corner folder} {
  set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $folder
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz

    # OpenSTA passes no edge through a clock gate whose enable or test enable is held at 1, and
    # scan_en holds every functional gate's test enable in shift mode. The gates' clock arcs lose
    # that condition in a run-time copy of the sequential library, so their registers stay timed.
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $libs/$name]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
      error "no clock gate condition in $name"
    }
    set file [open $folder/$name w]
    puts -nonewline $file $text
    close $file
    read_liberty $folder/$name
    file delete $folder/$name
  }
  read_liberty $libs/fakeregfile_128x64.lib
}
