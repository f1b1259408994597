#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = sorted(KIT.glob("asap7sc7p5t_*.v"))
EMPTY_FILE = KIT / "empty.v"

# Flop and latch outputs are delayed, because in a zero-delay netlist a flop behind a clock gate or
# a tree buffer sees its edge a few delta cycles after its neighbours and would take their new value.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_DELAY_NS = 0.010

INSTANCE = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))(\s)", re.M)


def fail(message):
    print(f"sim_cells: {message}", file=sys.stderr)
    sys.exit(2)


def kit_modules():
    modules = {}
    for path in MODEL_FILES:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            ports = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if any(port not in directions for port in ports):
                fail(f"can't read the ports of {name} in {path}")
            modules[name] = [(port, directions[port]) for port in ports]
    if not modules:
        fail(f"no cell models under {KIT}")
    return modules


def empty_modules():
    if not EMPTY_FILE.exists():
        fail(f"missing {EMPTY_FILE}")
    return set(re.findall(r"^module\s+(\w+)\s*;", EMPTY_FILE.read_text(), re.M))


def wrapper(master, model, ports):
    lines = [f"module {master}_sim ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    delayed = SEQUENTIAL.match(master) is not None
    connections = []
    for port, direction in ports:
        if delayed and direction == "output":
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {model} u_model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        fail("usage: sim_cells.py NETLIST OUT_NETLIST OUT_CELLS")
    netlist = Path(sys.argv[1])
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    text = netlist.read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{netlist} holds no module")

    masters = set(match.group(2) for match in INSTANCE.finditer(text))
    if not masters:
        fail(f"{netlist} instantiates no ASAP7 cell")
    renamed = INSTANCE.sub(lambda match: f"{match.group(1)}{match.group(2)}_sim{match.group(3)}", text)

    modules = kit_modules()
    empty = empty_modules()
    wrappers = ["`timescale 1ns/1ps"]
    for master in sorted(masters):
        model = re.sub(r"_(L|SL)$", "_R", master)
        if model in modules:
            wrappers.append(wrapper(master, model, modules[model]))
        elif model in empty:
            wrappers.append(f"module {master}_sim;\nendmodule")
        else:
            fail(f"no kit model for {master}")

    Path(sys.argv[2]).write_text(renamed)
    Path(sys.argv[3]).write_text("\n\n".join(wrappers) + "\n")
    print(f"sim_cells: {len(masters)} cell types from {netlist}")


if __name__ == "__main__":
    main()
