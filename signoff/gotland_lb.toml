include = "signoff/gotland_lb.limits.toml"
design = "design.json"

[vars]
flow = "build/orfs/results/asap7/gotland_lb"
layout = "eco"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$layout/6_final.odb"
gds = "$flow/$layout/6_final.gds"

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

# The register slave takes word transfers only and answers any other size with an error, so the
# byte lane bits of the address, the burst and protection attributes and the NONSEQ/SEQ bit do not
# change its response.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a word-only register slave does not need"

# hclk keeps running in capture mode, where it clocks only the hclk mux's select stages
[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.03]

# CROSSINGS
# scan_out carries the last bit of each chain, which the tester reads only in shift mode. The
# functional and capture constraints cut every path to it.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where every chain is on scan_clk"

# In test mode the reset synchronizers are bypassed, so each port reset drives its domain reset
# directly. The tester changes the resets only between capture bursts and holds them high through
# every shift. Shift mode leaves test_mode free, so the bypass shows there too.
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["core_rst_n", "egr_rst_n", "hresetn"]
reason = "test-mode reset bypass; resets are held steady through each capture burst and high through every shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.release_stage", "u_occ_a.u_reset.release_stage"]
reason = "asynchronous port reset into its synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["egr_rst_n"]
to = ["u_egr_reset.release_stage", "u_occ_b.u_reset.release_stage"]
reason = "asynchronous port reset into its synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_h_reset.release_stage", "u_hclk_mux.clk0_stage"]
reason = "asynchronous port reset into its synchronizer and the hclk mux's select stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.delay_stage[1]", "u_egr_reset.delay_stage[1]", "u_h_reset.delay_stage[1]", "u_hclk_mux.clk0_stage"]
reason = "each domain's synchronized reset into the other side's reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["capture_level", "g_queue[*].u_queue.egress_down", "g_queue[*].u_queue.flush_ack", "g_queue[*].u_queue.flush_req", "g_queue[*].u_queue.marker_ack", "g_queue[*].u_queue.marker_req", "g_queue[*].u_queue.read_gray", "g_queue[*].u_queue.read_ptr", "g_queue[*].u_queue.wr_ptr", "g_queue[*].u_queue.write_gray", "u_ahb.req_toggle", "u_regs.ack_toggle"]
reason = "Gray queue pointers, the flush and marker toggles, the egress_down level, the AHB request and acknowledge toggles and the capture trigger, each into lb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
to = ["u_regs.op_write", "u_regs.op_wdata", "u_regs.op_addr"]
reason = "AHB request held until the acknowledge; the core loads it on its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
to = ["u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.state", "u_ahb.hrdata"]
reason = "core reply held until the next request; the AHB side reads it on its synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["g_queue[*].u_queue.marker_cross_w", "g_queue[*].u_queue.marker_cross_tag"]
to = ["g_queue[*].u_queue.marker_w", "g_queue[*].u_queue.marker_tag"]
reason = "marker crossing register held until the acknowledge; the egress loads it on its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["g_queue[*].u_queue.sideband"]
to = ["g_queue[*].u_queue.side_pick"]
reason = "sideband words of the queue FIFO, read only below the synchronized Gray write pointer"

# HAND-OFF VIEWS
# Integration holds the committed abstract, Liberty views and chain table, so each must be the one
# that make signoff has just built from the handed-off database (make views-commit copies them).
[[rebuilt]]
committed = "views/gotland_lb.lef"
built = "build/views/gotland_lb.lef"

[[rebuilt]]
committed = "views/gotland_lb_*.lib"
built = "build/views/gotland_lb_*.lib"

[[rebuilt]]
committed = "views/gotland_lb_scan_chains.txt"
built = "build/views/gotland_lb_scan_chains.txt"
