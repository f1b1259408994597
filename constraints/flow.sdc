# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name egr_clk -period 833.3 [get_ports egr_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks egr_clk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# The flow times every mode at once, with test_mode and scan_en free so that shift paths get
# hold repair. scan_clk reaches the registers only through the OCC and hclk muxes, in place of
# the functional clocks, so the two never launch and capture one path.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk egr_clk hclk}

# A fanout limit for the flow alone, so that buffer trees are built for scan_en and the domain
# resets before timing repair.
set_max_fanout 24 [current_design]

set core_clock core_clk
set egress_clock egr_clk
set register_clock hclk

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# TEST PORTS
# scan_en and test_mode are timed as in shift mode, so that hold repair sees every SE pin, clock
# gate enable and OCC scan gate.
set scan [at_mean_arrival scan_clk]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$scan -max 2000 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# SHIFT BUDGETS OF THE FUNCTIONAL PORTS
# Shift mode budgets every port against scan_clk. They are added to the functional budgets here,
# so that hold repair also sees the scan_clk launches and captures at these ports.
set functional_inputs [get_ports -filter "direction == input" {in_* bus_* out*_credit ahb_*}]
set functional_outputs [get_ports -filter "direction == output" {in_credit bus_out_* out*_* ahb_*}]
set_input_delay {*}$scan -max 2000 -add_delay $functional_inputs
set_input_delay {*}$scan -min 0 -add_delay $functional_inputs
set_output_delay {*}$scan -max 2000 -add_delay $functional_outputs
set_output_delay {*}$scan -min 0 -add_delay $functional_outputs

# CAPTURE TRIGGER
# In capture mode scan_clk clocks only the hclk domain and the trigger's sample flop, so the
# capture constraints count the trigger's budget from the hclk domain's mean arrival, about 50 ps
# ahead of the mean over every register. The flow measures it with the capture mode's clock
# selection, which is then released.
set capture_cases [list [get_ports test_mode] 1 [get_ports scan_en] 0 \
  [get_pins {u_occ_a.u_clk_or/B u_occ_b.u_clk_or/B u_hclk_mux.u_clk0_and/B}] 0]
foreach {objects value} $capture_cases {
  set_case_analysis $value $objects
}
set capture [at_mean_arrival scan_clk]
foreach {objects value} $capture_cases {
  unset_case_analysis $objects
}
set_input_delay {*}$capture -max 2000 [get_ports test_capture]
set_input_delay {*}$capture -min 0 [get_ports test_capture]

# SCAN FLOP DATA INPUTS
# A scan flop's D input is captured under scan_clk only in capture mode and only in the hclk
# branch, where hclk times the same launch and capture tree below the mux. In shift mode every
# scan flop takes SI. The hold checks are cut so that repair does not hold the OCC and mux
# branches of scan_clk against each other. The flops exist from the floorplan on.
# It comes last because a -from exception is carried in every scan_clk arrival, which makes the
# mean-arrival measurement above slow.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  set_false_path -hold -from [get_clocks scan_clk] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
