# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name egr_clk -period 833.3 [get_ports egr_clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks egr_clk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]

set core_clock core_clk
set egress_clock egr_clk
set register_clock hclk

# TEST CONTROLS
# In functional mode the test controller holds test_mode and scan_en low and stops scan_clk,
# so every OCC and the hclk mux pass their functional clock.
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
# scan_in serves only in shift mode, so it is held low here.
set_case_analysis 0 [get_ports scan_in*]

# In functional mode the hclk mux rests on hclk with scan_clk stopped, so the first stage on its
# hclk side samples a constant 1. Its input comes only from the stopped side, so it is held.
set_case_analysis 1 [get_pins u_hclk_mux.clk0_stage*0*/D]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# SCAN OUTPUTS
# With test_mode low the stitch's gate holds every scan_out low, so no path reaches them here.
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
