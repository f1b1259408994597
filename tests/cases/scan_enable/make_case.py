#!/usr/bin/env python3
import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--held", action="store_true", help="hold scan_en and test_mode by case analysis")
parser.add_argument("--earliest", type=int, default=100, help="earliest change of scan_en and test_mode after a scan_clk edge, ps")
args = parser.parse_args()

ports = ["scan_clk", "scan_en", "test_mode", "scan_in"]
components = []
nets = {}


def place(name, master):
    x = 2000 + 1000 * len(components)
    components.append(f"- {name} {master} + PLACED ( {x} 1080 ) N ;")


def connect(net, *pins):
    nets.setdefault(net, []).extend(pins)


# SCAN ENABLE TREE
# scan_en reaches two scan flops' SE pins and a clock gate's SE through one buffer, and an OCC-like
# gate's enable through an AND with test_mode.
place("clock_buffer", "BUFx4_ASAP7_75t_R")
connect("scan_clk", "( PIN scan_clk )", "( clock_buffer A )")
connect("clock", "( clock_buffer Y )")
place("enable_buffer", "BUFx2_ASAP7_75t_R")
connect("scan_en", "( PIN scan_en )", "( enable_buffer A )")
connect("enable", "( enable_buffer Y )")
connect("scan_in", "( PIN scan_in )")
chain = "scan_in"
for index in range(2):
    flop = f"chain_flop_{index}"
    place(flop, "SDFHx1_ASAP7_75t_R")
    connect("clock", f"( {flop} CLK )")
    connect("enable", f"( {flop} SE )")
    connect(chain, f"( {flop} SI )")
    connect(f"data_{index}", f"( {flop} D )")
    chain = f"chain_{index}"
    connect(chain, f"( {flop} QN )")
connect("data_0", "( PIN scan_in )")
connect("data_1", "( chain_flop_0 QN )")
place("test_gate", "ICGx1_ASAP7_75t_R")
connect("clock", "( test_gate CLK )")
connect("enable", "( test_gate SE )")
connect("chain_0", "( test_gate ENA )")
connect("gated_0", "( test_gate GCLK )")
place("scan_branch_and", "AND2x2_ASAP7_75t_R")
connect("enable", "( scan_branch_and A )")
connect("test_mode", "( PIN test_mode )", "( scan_branch_and B )")
connect("scan_branch", "( scan_branch_and Y )")
place("scan_branch_gate", "ICGx1_ASAP7_75t_R")
connect("clock", "( scan_branch_gate CLK )")
connect("scan_branch", "( scan_branch_gate ENA )")
connect("chain_1", "( scan_branch_gate SE )")
connect("gated_1", "( scan_branch_gate GCLK )")

# DEF
width = 2000 + 1000 * len(components) + 2000
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN scan_enable_case ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} 5400 ) ;", "", f"PINS {len(ports)} ;"]
for index, port in enumerate(ports):
    lines.append(f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
    lines.append(f"  + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 {540 + 1080 * index} ) N ;")
lines += ["END PINS", "", f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "", f"NETS {len(nets)} ;"]
for net, pins in nets.items():
    lines.append(f"- {net} {' '.join(pins)} ;")
lines += ["END NETS", "", "END DESIGN", ""]

# SDC
sdc = ["create_clock -name scan_clk -period 10000 [get_ports scan_clk]",
       "set_clock_uncertainty -hold 10 [get_clocks scan_clk]"]
if args.held:
    sdc.append("set_case_analysis 1 [get_ports {test_mode scan_en}]")
    sdc.append("set_input_delay -clock scan_clk 0 [get_ports scan_in]")
else:
    sdc.append("set_input_delay -clock scan_clk -max 2000 [get_ports {scan_en test_mode scan_in}]")
    sdc.append(f"set_input_delay -clock scan_clk -min {args.earliest} [get_ports {{scan_en test_mode scan_in}}]")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "scan_enable_case.def").write_text("\n".join(lines))
(out / "scan_enable_case.sdc").write_text("\n".join(sdc + [""]))
