kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.8333

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "egr_clk"
modes = ["func", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["bus_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_capture"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_spread_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_beats_per_kcycle"
min = 500

[[goal]]
figure = "bench_max_credit_to_beat_cycles"
max = 6

[[goal]]
figure = "bench_min_bus_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_bus_latency_cycles"
max = 2

# Outline frozen with the RTL: 2:1, 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31000

# The rate holds at every packet size: the least, over runs of packets of one size from 32 to
# 2,048 bytes (1,500 and 2,048 among them), of the beats per 1000 core cycles
[[goal]]
figure = "bench_spread_least_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_least_beats_per_kcycle"
min = 500
