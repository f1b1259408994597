#!/usr/bin/env python3
import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--detour", type=int, default=0, help="buffers in front of one core sink")
args = parser.parse_args()

ports = ["core_clk", "egr_clk", "hclk", "scan_clk"]
components = []
nets = {}


def place(name, master):
    x = 2000 + 1000 * len(components)
    components.append(f"- {name} {master} + PLACED ( {x} 1080 ) N ;")


def connect(net, *pins):
    nets.setdefault(net, []).extend(pins)


# ROOTS AND SINKS
# Each domain ends in an OR of its PLL port and scan_clk, with two flops behind one buffer each.
for domain, root, port in (("core", "u_occ_a.u_clk_or", "core_clk"),
                           ("egress", "u_occ_b.u_clk_or", "egr_clk"),
                           ("register", "u_hclk_mux.u_clk_or", "hclk")):
    place(root, "OR2x2_ASAP7_75t_R")
    connect(port, f"( PIN {port} )", f"( {root} A )")
    connect("scan_clk", f"( {root} B )")
    connect(f"{domain}_root", f"( {root} Y )")
    for sink in range(2):
        buffer = f"{domain}_buffer_{sink}"
        place(buffer, "BUFx4_ASAP7_75t_R")
        connect(f"{domain}_root", f"( {buffer} A )")
        clock = f"{domain}_leaf_{sink}"
        connect(clock, f"( {buffer} Y )")
        if domain == "core" and sink == 1:
            for step in range(args.detour):
                detour = f"core_detour_{step}"
                place(detour, "BUFx2_ASAP7_75t_R")
                connect(clock, f"( {detour} A )")
                clock = f"core_detour_net_{step}"
                connect(clock, f"( {detour} Y )")
        flop = f"{domain}_flop_{sink}"
        place(flop, "DFFHQNx1_ASAP7_75t_R")
        connect(clock, f"( {flop} CLK )")

# DEF
width = 2000 + 1000 * len(components) + 2000
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_tree_case ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} 5400 ) ;", "", f"PINS {len(ports)} ;"]
for index, port in enumerate(ports):
    lines.append(f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
    lines.append(f"  + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 {540 + 1080 * index} ) N ;")
lines += ["END PINS", "", f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "", f"NETS {len(nets)} ;"]
for net, pins in nets.items():
    lines.append(f"- {net} {' '.join(pins)} ;")
lines += ["END NETS", "", "END DESIGN", ""]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "clock_tree_case.def").write_text("\n".join(lines))
(out / "clock_tree_case.sdc").write_text("\n".join([
    "create_clock -name core_clk -period 1000 [get_ports core_clk]",
    "create_clock -name egr_clk -period 833.3 [get_ports egr_clk]",
    "create_clock -name hclk -period 4000 [get_ports hclk]",
    "# scan_clk is stopped in function mode, as in the design's own constraints.",
    "set_case_analysis 0 [get_ports scan_clk]",
    "set_timing_derate -early 0.95",
    "set_timing_derate -late 1.05",
    ""]))
