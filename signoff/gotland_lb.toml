include = "signoff/gotland_lb.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/gotland_lb/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/gotland_lb/base/6_final.odb"
gds = "build/orfs/results/asap7/gotland_lb/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# hclk keeps running in capture mode, where it clocks only the hclk mux's select stages
[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.03]
