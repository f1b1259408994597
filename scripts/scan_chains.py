#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND = re.compile(r"^AND2")
SCAN_FLOP = re.compile(r"^SDF")


def plain(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, text):
        module = re.search(r"^\s*module\s+gotland_lb\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise ValueError("no module gotland_lb")
        body = module.group(1)
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[plain(left)] = plain(right)
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(connections):
                net = self.net(net)
                if not net:
                    continue
                self.pins[name][pin] = net
                self.loads[net].append((name, pin))
        for left, right in self.alias.items():
            self.loads[self.net(right)].append(("=" + left, "assign"))
        self.drivers = {net: name for name, pins in self.pins.items() for pin, net in pins.items() if pin == "Y"}
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))

    def net(self, name):
        name = plain(name)
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    # Scan inputs and scan_out bits behind a net, through buffers and inverters
    def next_stage(self, net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, inversions))
            for name, pin in self.loads.get(net, []):
                if name.startswith("="):
                    pending.append((name[1:], inversions))
                    continue
                master = self.master[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
                elif AND.match(master) and pin in ("A", "B") and self.port_behind(self.pins[name].get("B" if pin == "A" else "A")) == "test_mode":
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((output, inversions))
        return found

    # The port that drives a net through buffers, if any
    def port_behind(self, net):
        for _ in range(100):
            if net is None:
                return None
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None or not BUFFER.match(self.master[driver]):
                return None
            net = self.pins[driver].get("A")
        return None


def trace(netlist, index):
    flops = []
    inversions = 0
    net = netlist.net(f"scan_in[{index}]")
    while True:
        found = netlist.next_stage(net)
        if len(found) > 1:
            names = ", ".join(name for name, _ in found[:3])
            return flops, inversions % 2, None, f"forks into {names}"
        if not found:
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, inversions % 2, None, f"breaks after {len(flops)} flops at {where}"
        name, extra = found[0]
        inversions += extra
        if name.startswith("scan_out"):
            return flops, inversions % 2, name, None
        if name in flops:
            return flops, inversions % 2, None, f"loops back to {name}"
        flops.append(name)
        inversions += 1
        net = netlist.pins[name].get("QN")
        if not net:
            return flops, inversions % 2, None, f"{name} has no QN net"


def read_order(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        tokens = [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if len(tokens) < 3 or not tokens[0].isdigit() or not tokens[2].isdigit():
            raise ValueError(f"{path}:{number}: can't read '{line[:60]}'")
        index, domain, length, names = int(tokens[0]), tokens[1], int(tokens[2]), tokens[3:]
        if length != len(names):
            raise ValueError(f"{path}:{number}: chain {index} gives length {length} and lists {len(names)} flops")
        chains[index] = (domain, [plain(name) for name in names])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include", help="bench parameters to write")
    parser.add_argument("--order", help="chain order file that the stitch step wrote")
    args = parser.parse_args()

    try:
        netlist = Netlist(Path(args.netlist).read_text())
        order = read_order(args.order) if args.order else None
    except (OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(2)

    # CHAINS IN THE NETLIST
    ports = sorted(int(bit) for bit in re.findall(r"scan_in\[(\d+)\]", " ".join(netlist.loads)))
    indices = sorted(set(ports) | set(order or {}))
    items = []
    chains = []
    on_chain = set()
    for index in indices:
        flops, parity, end, problem = trace(netlist, index)
        if not flops and problem and not order:
            continue
        on_chain.update(flops)
        length = len(flops)
        if problem is None and end != f"scan_out[{index}]":
            problem = f"ends at {end}"
        if problem is None and parity != length % 2:
            problem = f"has inversion parity {parity}, where its {length} flops give {length % 2}"
        if problem is None and order is not None:
            if index not in order:
                problem = "is missing from the order file"
            elif order[index][1] != flops:
                listed = order[index][1]
                first = next((k for k, (a, b) in enumerate(zip(listed, flops)) if a != b), min(len(listed), len(flops)))
                problem = f"differs from the order file at flop {first} ({len(flops)} traced, {len(listed)} listed)"
        detail = f"{length} flops from scan_in[{index}]"
        if order is not None and index in order:
            detail += f", {order[index][0]} domain"
        if problem:
            items.append(("FAIL", f"trace{index}", f"{detail}, {problem}"))
            expected = len(order[index][1]) if order and index in order else 0
            chains.append((index, expected, expected % 2))
        else:
            items.append(("PASS", f"trace{index}", f"{detail} to {end}, parity {parity}"))
            chains.append((index, length, parity))

    # EVERY SCAN FLOP ON A CHAIN
    scan_flops = [name for name, master in netlist.master.items() if SCAN_FLOP.match(master)]
    missed = [name for name in scan_flops if name not in on_chain]
    if not scan_flops:
        items.append(("FAIL", "coverage", "the netlist holds no scan flop"))
    elif missed:
        items.append(("FAIL", "coverage", f"{len(missed)} of {len(scan_flops)} scan flops are on no chain, first {missed[0]}"))
    else:
        items.append(("PASS", "coverage", f"all {len(scan_flops)} scan flops are on a chain"))
    if not chains:
        items.append(("FAIL", "chains", "no scan_in bit reaches a scan flop"))

    print(f"scan_shift items {len(items)}")
    for verdict, item, detail in items:
        print(f"{verdict} {item:<16} {detail}")

    # BENCH PARAMETERS
    lines = [f"chain_count = {len(chains)};"]
    for slot, (index, length, parity) in enumerate(chains):
        lines.append(f"chain_port[{slot}] = {index}; chain_length[{slot}] = {length}; chain_parity[{slot}] = {parity};")
    Path(args.include).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
