# Shift mode with scan_en and test_mode held by case analysis, as it was constrained before they
# were timed as inputs. The scan enable check must fail on it.
# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# TEST CONTROLS
# In shift mode every OCC and the hclk mux pass scan_clk. The PLL branches are gated off, and
# the OCC controllers that still run on them are timed in the functional and capture modes.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports {core_clk egr_clk hclk}]

source constraints/environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {in_* bus_* out*_credit ahb_* test_capture scan_in*}]
set_input_delay {*}$scan -max 2000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# FUNCTIONAL INPUTS
# scan_en holds every scan flop on its SI input, so a register's data does not reach the D inputs
# in this mode. Their hold checks would hold the OCC and mux branches of scan_clk against each
# other. Paths from the ports keep their hold checks. This comes after the port budgets, because a
# -from exception is carried in every arrival that the mean-arrival measurement reads.
# Proof: scripts/scan_mux_proof.py (make scan-mux-proof, and the self-test) reads every SDFH cell's
# next_state in the kit's Liberty and shows that D has no effect on it with SE at 1; every SDFH
# cell is a chain flop, whose SE the shift simulation shows at 1 (doc/verification.rst, section
# Timing exceptions).
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
