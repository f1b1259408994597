#!/usr/bin/env python3
import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--detour", type=int, default=0, help="buffers in front of bit 4's first stage")
args = parser.parse_args()

ports = ["core_clk", "egr_clk"]
components = []
nets = {}


def place(name, master):
    x = 2000 + 1000 * (len(components) % 60)
    y = 1080 + 2160 * (len(components) // 60)
    components.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")


def connect(net, *pins):
    nets.setdefault(net, []).extend(pins)


# ONE WRITE POINTER
# Nine Gray register bits on core_clk, each into its synchronizer's first stage on egr_clk.
for bit in range(9):
    source = f"g_queue\\[0\\].u_queue.write_gray\\[{bit}\\]$_DFF_P_"
    stage = f"g_queue\\[0\\].u_queue.u_write_gray_sync.meta\\[{bit}\\]$_DFF_P_"
    place(source, "DFFHQNx1_ASAP7_75t_R")
    place(stage, "DFFHQNx1_ASAP7_75t_R")
    connect("core_clk", f"( {source} CLK )")
    connect("egr_clk", f"( {stage} CLK )")
    data = f"gray_{bit}"
    connect(data, f"( {source} QN )")
    if bit == 4:
        for step in range(args.detour):
            detour = f"gray_detour_{step}"
            place(detour, "BUFx2_ASAP7_75t_R")
            connect(data, f"( {detour} A )")
            data = f"gray_detour_net_{step}"
            connect(data, f"( {detour} Y )")
    connect(data, f"( {stage} D )")

# DEF
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gray_spread_case ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 64000 10800 ) ;", "", f"PINS {len(ports)} ;"]
for index, port in enumerate(ports):
    lines.append(f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
    lines.append(f"  + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 {540 + 1080 * index} ) N ;")
lines += ["END PINS", "", f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "", f"NETS {len(nets)} ;"]
for net, pins in nets.items():
    lines.append(f"- {net} {' '.join(pins)} ;")
lines += ["END NETS", "", "END DESIGN", ""]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "gray_spread_case.def").write_text("\n".join(lines))
(out / "gray_spread_case.sdc").write_text("\n".join([
    "create_clock -name core_clk -period 1000 [get_ports core_clk]",
    "create_clock -name egr_clk -period 833.3 [get_ports egr_clk]",
    "set_timing_derate -early 0.95",
    "set_timing_derate -late 1.05",
    ""]))
