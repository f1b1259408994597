#!/usr/bin/env python3
"""Design file of release 1.1's copy: release 1.0's design file with every path moved into the copy.

    scripts/eco_design.py design.json TREE > TREE/design.json

Every path that the design file names (RTL, bench, data, model, specification, flow settings and
constraints) is prefixed with TREE and must exist there once the patches are applied, so that the
ECO level's bench, coverage and mutants read the patched files and none of release 1.0's.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py design.json TREE")
    source, tree = sys.argv[1], sys.argv[2].rstrip("/")
    scratch = tree + ".scratch"
    with open(source) as f:
        design = json.load(f)

    moved = []

    def move(path):
        new = f"{tree}/{path}"
        if os.path.isabs(path) or path.startswith(".."):
            sys.exit(f"eco_design: FAIL {path} lies outside the project")
        if not os.path.exists(os.path.join(scratch, path)):
            sys.exit(f"eco_design: FAIL {path} is not in the copy")
        moved.append(path)
        return new

    design["files"] = [move(p) for p in design["files"]]
    design["inc"] = [move(p) for p in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [move(p) for p in bench.get(key, [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = move(design[key])
    flow = design.get("flow", {})
    if "config" in flow:
        flow["config"] = move(flow["config"])
    if "sdc" in flow:
        flow["sdc"] = [move(p) for p in flow["sdc"]]

    # every string that looks like a path into the project must now name the copy
    def strings(node):
        if isinstance(node, dict):
            for value in node.values():
                yield from strings(value)
        elif isinstance(node, list):
            for value in node:
                yield from strings(value)
        elif isinstance(node, str):
            yield node

    for value in strings(design):
        if "/" in value and not value.startswith(tree + "/") and os.path.exists(value):
            sys.exit(f"eco_design: FAIL {value} still names release 1.0's tree")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"eco_design: {len(moved)} paths moved into {tree}", file=sys.stderr)


if __name__ == "__main__":
    main()
