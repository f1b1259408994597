source $::env(FLOW_DIR)/eco_load.tcl

set mode $::env(ECO_MODE)
set stream [open $::env(ECO_REPORT) a]

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
  set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $stream [format "%-8s %-3s setup %8s ps  hold %8s ps  hold endpoints below 0: %d" \
    $mode $corner $setup $hold $hold_ends]
}

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $stream [format "%-8s slew over the limit on %d pins, capacitance on %d; worst clock-pin slew %.1f ps at %s" \
  $mode [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $worst $worst_pin]
close $stream

report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 10 -format end
