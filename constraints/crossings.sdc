# CORE AND EGRESS
# The two PLL clocks are asynchronous. Every path between them is bounded to one egress period
# from register to register, with the clock latency left out.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $egress_clock]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $egress_clock] -to [get_clocks $core_clock]
# Each crossing ends in a synchronizer or in data that one qualifies, so hold does not apply.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $egress_clock]
set_false_path -hold -from [get_clocks $egress_clock] -to [get_clocks $core_clock]

# CORE AND REGISTERS
# The AHB side reaches the core by a toggle handshake, so its paths are crossings bounded alike.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $register_clock]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks $core_clock]
# The handshake ends in synchronizers, so hold does not apply.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $register_clock]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks $core_clock]

# EGRESS AND REGISTERS
# In capture mode the register clock is scan_clk, whose capture sample feeds OCC B.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $egress_clock] -to [get_clocks $register_clock]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks $egress_clock]
# These paths end in synchronizers, so hold does not apply.
set_false_path -hold -from [get_clocks $egress_clock] -to [get_clocks $register_clock]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks $egress_clock]

# GRAY POINTERS
# The bound above does not see up to 80 ps of skew at each end, so the queue pointers get
# 0.6 ns, which keeps the bits of one count within an egress period of each other.
set_max_delay 600 -ignore_clock_latency -to [get_pins {*gray_sync.meta*/D}]
