set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Bus bits and the like in index order
proc ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins at even steps between two points of one edge, each on the nearest track of its layer,
# alternating between two layers
proc spread {names side from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    dict set origin $layer [lindex $tracks 0]
    dict set pitch $layer [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  }
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {($from + ($index + 0.5) * $step) * $dbu}]
    set track [expr {round(($along - [dict get $origin $layer]) / [dict get $pitch $layer])}]
    set along [expr {([dict get $origin $layer] + $track * [dict get $pitch $layer]) / double($dbu)}]
    set thin [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $side {
      west  { set location [list 0 $along]; set size [list 0.128 $thin] }
      east  { set location [list $die_width $along]; set size [list 0.128 $thin] }
      south { set location [list $along 0]; set size [list $thin 0.128] }
      north { set location [list $along $die_height]; set size [list $thin 0.128] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# PASS-THROUGH BUS
# Both ends of the bus sit low on the side edges at one pin per 48 nm, which sets the height of
# the bus band along the south.
set bus_pitch 0.048
set bus_bottom [expr {$core_bottom + 1.0}]
set bus_inputs [ports bus_in_valid bus_in_data*]
set bus_top [expr {$bus_bottom + [llength $bus_inputs] * $bus_pitch}]
spread $bus_inputs west $bus_bottom $bus_top {M4 M6}
spread [ports bus_out_valid bus_out_data*] east $bus_bottom $bus_top {M4 M6}

# INGRESS
# The ingress pins face the holding FIFO, which stands above the bus band at the west.
set ingress [ports in_valid in_sop in_eop in_empty* in_error in_data* in_ts* in_credit]
spread $ingress west [expr {$bus_top + 8.0}] [expr {$core_top - 2.0}] {M4 M6}

# OUTPUTS
# Output k takes the k-th eighth of the north edge east of the holding FIFO and its channel,
# out0 at the west.
set macro_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set outputs_left [expr {$core_left + $::env(INGRESS_STRIP) + $macro_width + $::env(MACRO_CHANNEL)}]
set outputs_right [expr {$die_width - $core_left}]
set group_width [expr {($outputs_right - $outputs_left) / 8}]
for {set k 0} {$k < 8} {incr k} {
  set group [ports out${k}_valid out${k}_data* out${k}_last out${k}_bytes* out${k}_error out${k}_marker out${k}_credit]
  set left [expr {$outputs_left + $k * $group_width}]
  spread $group north $left [expr {$left + $group_width}] {M5 M7}
}

# AHB, CLOCKS, RESETS AND TEST
# These share the middle of the south edge. The AHB inputs and outputs flank the clock pins,
# which stand at its centre under OCC A, to keep the trunks short.
set ahb_inputs [ports ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready]
set clocks [ports hresetn hclk test_mode scan_en test_capture scan_clk core_clk egr_clk core_rst_n egr_rst_n]
set ahb_outputs [ports ahb_hreadyout ahb_hresp ahb_hrdata*]
set south [concat $ahb_inputs $clocks $ahb_outputs [ports scan_in* scan_out*]]
spread $south south [expr {0.3 * $die_width}] [expr {0.7 * $die_width}] {M5 M7}
