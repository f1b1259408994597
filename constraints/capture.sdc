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

# The AHB slave runs on scan_clk through the hclk test mux.
set core_clock core_clk
set egress_clock egr_clk
set register_clock scan_clk

# TEST CONTROLS
# In capture mode test_mode is high and scan_en falls ahead of the capture trigger.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays low from a scan_clk period before the trigger until both bursts have ended, so the
# at-speed pulses are timed with it at 0. Its edges are timed against scan_clk in shift mode.
set_case_analysis 0 [get_ports scan_en]
# scan_in serves only in shift mode, so it is held low here.
set_case_analysis 0 [get_ports scan_in*]

# CLOCK SELECT
# Capture is timed with each OCC passing its PLL pulses and the hclk mux passing scan_clk. Case
# analysis does not pass through a clock gate's latch or the mux's select stages, so the branches
# that are off are held at their OR inputs. The gates and select stages themselves stay timed.
set_case_analysis 0 [get_pins {u_occ_a.u_clk_or/B u_occ_b.u_clk_or/B u_hclk_mux.u_clk0_and/B}]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# HCLK MUX
# hclk keeps running in capture mode, where it clocks only the mux's own select stages. With
# test_mode high the hclk side only hands over, so its paths run from hclk to scan_clk alone.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks scan_clk]
# The scan_clk side's first stage is a synchronizer, so hold does not apply.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks scan_clk]

# CAPTURE TRIGGER
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports test_capture]
set_input_delay {*}$scan -min 0 [get_ports test_capture]

# SCAN OUTPUTS
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]
# scan_out carries the last bit of each chain, which is read only in shift mode.
set_false_path -to [get_ports scan_out*]
