# Sign-off level of release 1.1: release 1.0's handed-off layout with STATUS bit 1 (ERROR_SEEN)
# added by a functional ECO. The design is the patched copy that make builds under build/eco/tree
# (scripts/eco_tree.sh applies eco/*.patch to release 1.0's files with no fuzz), and its synthesis
# is that copy's, with the release's synthesis script. The layout is flow/patch.mk's database.
# Every other table is release 1.0's (signoff/gotland_lb.toml), since the ECO changes no port,
# clock, mode, memory or crossing.
include = "signoff/gotland_lb_eco.limits.toml"
design = "$tree/design.json"

[vars]
tree = "build/eco/tree"
flow = "build/orfs/results/asap7/gotland_lb"
layout = "patch"

[files]
synth = "$flow/eco_synth/1_2_yosys.v"
odb = "$flow/$layout/6_final.odb"
gds = "$flow/$layout/6_final.gds"

# The ECO starts from release 1.0's handed-off database, built in place, and keeps its pins,
# outline, placement and clock tree.
[frozen]
start = "$flow/eco/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
# The two new flops join core clock leaves, which clock_tree counts. No base cell is removed or
# moved: the read term of u_regs.ack_rdata[1] keeps its cells and takes the new term through one
# added gate. Fill is not compared.
except = ["u_ingress.error_last$_SDFF_PN0_", "u_regs.error_seen$_SDFFE_PN0P_"]
reason = "release 1.1 is an ECO on release 1.0's layout, whose views integration holds; the new STATUS.ERROR_SEEN flops join core clock leaves"

# The ECO's own targets on frozen's figures: no base cell moved or removed; the planned patch of
# two flops and about ten gates; the changed nets and the held nets that the held-net rule
# releases (a held net whose wires cross a new cell's pins or metal, or that the rule check names
# after a round).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 40

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$tree/tb/macro/fakeregfile_128x64.sv"]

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
# directly. The tester changes the resets only between capture bursts.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "egr_rst_n", "hresetn"]
reason = "test-mode reset bypass; resets are held steady through each capture burst"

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
# Integration holds the committed abstract, Liberty views and chain table of release 1.1, so each must be the
# one that make signoff has just built from this level's database into its own folder,
# build/views_eco (make views-commit copies them). Release 1.0's views are built into build/views.
[[rebuilt]]
committed = "views/gotland_lb.lef"
built = "build/views_eco/gotland_lb.lef"

[[rebuilt]]
committed = "views/gotland_lb_*.lib"
built = "build/views_eco/gotland_lb_*.lib"


# The scan chain table, in which chain 5 holds the two new flops
[[rebuilt]]
committed = "views/gotland_lb_scan_chains.txt"
built = "build/views_eco/gotland_lb_scan_chains.txt"
