# DRIVERS AND LOADS
# The hand-off timing views are written with ::timing_view set, so without drivers and loads.
# write_timing_model would count the driver into every arc, and the load twice into each
# clock-to-output table, because it still reaches the reduced parasitics. Integration applies its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so its own delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# RESETS
# The three resets are asynchronous inputs. Each is bounded from its port, with no clock, to one
# egress period, which also covers the test-mode bypass into the domain resets.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {core_rst_n egr_rst_n hresetn}]
# Their release is synchronized inside the block, so no hold check applies from the ports.
set_false_path -hold -from [get_ports {core_rst_n egr_rst_n hresetn}]
