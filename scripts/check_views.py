#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF", "TT"]

# One input and one output probed in each mode
PROBES = {
    "func": ("in_valid", "out0_valid"),
    "shift": ("scan_in[0]", "scan_out[0]"),
    "capture": ("test_capture", "bus_out_valid"),
}

# A view's figure may differ from the flat block's by the load model of its output tables, which
# take the driver's own table for the load beyond the wire.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

HERE = os.path.dirname(os.path.abspath(__file__))
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4"]
STA = ["sta", "-exit", "-no_init", "-no_splash", "-threads", "4"]

results = []


def item(passed, name, detail):
    line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
    print(line, flush=True)
    results.append((passed, line))


def run(command, environment, log):
    """Run one tool session; its PASS, FAIL, FIGURE, CLOCK and PATH lines, and whether it ended well."""
    env = dict(os.environ, **environment)
    with open(log, "w") as out:
        try:
            done = subprocess.run(command + [os.path.join(HERE, "check_views.tcl")], env=env,
                                  stdout=out, stderr=subprocess.STDOUT, timeout=1800)
            ended = done.returncode == 0
        except (OSError, subprocess.TimeoutExpired) as error:
            out.write(f"\n{error}\n")
            ended = False
    lines = []
    finished = False
    with open(log) as text:
        for line in text:
            if re.match(r"^(PASS|FAIL|FIGURE|CLOCK|PATH) ", line):
                lines.append(line.rstrip("\n"))
            elif line.strip() == "DONE":
                finished = True
    return ended and finished, lines


# FILES AND SECTIONS
def check_files(views, lef, liberties, modes, corners):
    sections = {
        "gotland_lb.v": rb"module gotland_lb\b",
        "gotland_lb.gds": None,
    }
    for corner in corners:
        sections[f"gotland_lb_{corner}.spef"] = rb'\*DESIGN "gotland_lb"'
    for mode in modes:
        sections[f"gotland_lb_{mode}.sdc"] = rb"create_clock "
    paths = {os.path.join(views, name): pattern for name, pattern in sections.items()}
    paths[lef] = rb"MACRO gotland_lb\b[\s\S]*\bSIZE\b[\s\S]*\bPIN\b[\s\S]*\bOBS\b"
    for path in liberties.values():
        paths[path] = rb"cell *\( *\"?gotland_lb\"? *\)"
    for path, pattern in paths.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            item(False, "file", f"{path} missing or empty")
            continue
        if pattern is None:
            item(True, "file", path)
            continue
        with open(path, "rb") as file:
            head = file.read(4 << 20)
            if pattern.startswith(rb"create_clock") or pattern.startswith(rb"MACRO"):
                head += file.read()
        item(re.search(pattern, head) is not None, "file", f"{path} has {pattern.decode()}")


# LAYOUT IN KLAYOUT
def check_gds(path, lef_size):
    try:
        import klayout.db as db
    except ImportError as error:
        item(False, "gds", f"no klayout module: {error}")
        return
    if not os.path.isfile(path):
        item(False, "gds", f"{path} missing")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    item(tops == ["gotland_lb"], "gds top cell", f"{tops}")
    if tops:
        box = layout.top_cells()[0].dbbox()
        size = (round(box.width(), 3), round(box.height(), 3))
        item(lef_size is not None and size == lef_size, "gds size",
             f"{size[0]} x {size[1]} um, LEF {lef_size}")


# ABSTRACT IN OPENROAD
def check_lef(lef, design, out):
    ended, lines = run(OPENROAD, {"PART": "lef", "LEF": lef, "DESIGN": design}, os.path.join(out, "lef.log"))
    size = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            size[name] = round(float(value), 3)
        elif not line.startswith(("CLOCK", "PATH")):
            results.append((line.startswith("PASS"), line))
            print(line, flush=True)
    item(ended, "lef session", f"log {out}/lef.log")
    if "lef_width_um" in size and "lef_height_um" in size:
        return (size["lef_width_um"], size["lef_height_um"])
    return None


# LIBERTY IN OPENSTA
def figures(lines):
    found = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            found[name] = float(value)
    return found


def check_liberty(mode, corner, liberty, views, out):
    name = f"{mode} {corner}"
    source, sink = PROBES[mode]
    design_log = os.path.join(out, f"design_{mode}_{corner}.log")
    design_dir = os.path.join(out, f"design_{mode}_{corner}")
    ended, lines = run(STA, {"PART": "design", "MODE": mode, "CORNER": corner, "OUT": design_dir,
                             "NETLIST": os.path.join(views, "gotland_lb.v"),
                             "SPEF": os.path.join(views, f"gotland_lb_{corner}.spef"),
                             "INPUT": source, "OUTPUT": sink}, design_log)
    clocks = [line.split()[1:3] for line in lines if line.startswith("CLOCK ")]
    paths = {}
    for line in lines:
        if line.startswith("PATH "):
            paths.setdefault(line.split()[1], line.split())
    block = figures(lines)
    found = [(ended and len(clocks) > 0 and len(block) == 4 and len(paths) == 2, f"{name} design session",
              f"clocks {[clock for clock, _ in clocks]}, log {design_log}")]
    if not found[0][0]:
        return found, {}

    model_log = os.path.join(out, f"model_{mode}_{corner}.log")
    model_dir = os.path.join(out, f"model_{mode}_{corner}")
    os.makedirs(model_dir, exist_ok=True)
    ended, lines = run(STA, {"PART": "model", "LIBERTY": liberty, "OUT": model_dir,
                             "CLOCKS": " ".join(clock for clock, _ in clocks),
                             "PERIODS": " ".join(" ".join(clock) for clock in clocks),
                             "INPUT": source, "OUTPUT": sink,
                             "INPUT_CLOCK": paths.get("setup", ["", "", "", ""])[3],
                             "OUTPUT_CLOCK": paths.get("clock_to_output", ["", "", "", ""])[3]}, model_log)
    for line in lines:
        if line.startswith(("PASS", "FAIL")):
            verdict, rest = line.split(" ", 1)
            found.append((verdict == "PASS", f"{name} {rest.split(':')[0]}", rest.split(": ", 1)[-1]))
    view = figures(lines)
    found.append((ended, f"{name} model session", f"log {model_log}"))

    # The view carries sign-off's OCV, and the figure without derates shows its share.
    table = {}
    for key, port in (("setup", source), ("clock_to_output", sink)):
        if key not in view:
            found.append((False, f"{name} {key}", f"the view gives no figure for {port}"))
            continue
        estimate = paths.get(key, ["0"])[-1] == "1"
        mark = " (estimate)" if estimate else ""
        table[key] = (port, block[key], block[key + "_nominal"], view[key], estimate)
        difference = view[key] - block[key]
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block[key]))
        found.append((abs(difference) <= limit, f"{name} {key} {port}",
                      f"view {view[key]:.1f} ps, block {block[key]:.1f} ps, difference "
                      f"{difference:+.1f} (limit {limit:.1f}){mark}"))
    return found, table


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back: GDS in KLayout, LEF in OpenROAD, Liberty in OpenSTA.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--design", required=True, help="the routed database the views come from")
    parser.add_argument("--out", help="logs; default VIEWS/check")
    parser.add_argument("--lef", help="in place of VIEWS/gotland_lb.lef")
    parser.add_argument("--liberty", help="in place of every VIEWS/gotland_lb_MODE_CORNER.lib")
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--only", default="files gds lef liberty")
    parser.add_argument("--jobs", type=int, default=1)
    options = parser.parse_args()

    out = options.out or os.path.join(options.views, "check")
    os.makedirs(out, exist_ok=True)
    modes = options.modes.split()
    corners = options.corners.split()
    parts = options.only.split()
    lef = options.lef or os.path.join(options.views, "gotland_lb.lef")
    liberties = {(mode, corner): options.liberty or os.path.join(options.views, f"gotland_lb_{mode}_{corner}.lib")
                 for mode in modes for corner in corners}

    if "files" in parts:
        check_files(options.views, lef, liberties, modes, corners)
    size = None
    if "lef" in parts or "gds" in parts:
        size = check_lef(lef, options.design, out)
    if "gds" in parts:
        check_gds(os.path.join(options.views, "gotland_lb.gds"), size)

    tables = {}
    if "liberty" in parts:
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            jobs = {pool.submit(check_liberty, mode, corner, path, options.views, out): (mode, corner)
                    for (mode, corner), path in liberties.items()}
            for job in concurrent.futures.as_completed(jobs):
                try:
                    found, table = job.result()
                except Exception as error:
                    found, table = [(False, f"{' '.join(jobs[job])} session", repr(error))], {}
                for passed, name, detail in found:
                    item(passed, name, detail)
                tables[jobs[job]] = table

    summary = []
    if tables:
        summary.append("mode     corner  figure           port            sign-off  no derate   view (ps)")
        for (mode, corner), table in sorted(tables.items(), key=lambda pair: (MODES.index(pair[0][0]), pair[0][1])):
            for key, (port, block, nominal, view, estimate) in table.items():
                mark = "  estimate" if estimate else ""
                summary.append(f"{mode:8} {corner:7} {key:16} {port:15} {block:8.1f} {nominal:10.1f} {view:9.1f}{mark}")
        print("\n" + "\n".join(summary))

    failed = sum(1 for passed, _ in results if not passed)
    passed = len(results) - failed
    if not results:
        print("FAIL nothing was checked")
        failed = 1
    print(f"views: {passed} passed, {failed} failed")
    with open(os.path.join(out, "check_views.log"), "w") as log:
        log.write("\n".join([line for _, line in results] + summary) + f"\nviews: {passed} passed, {failed} failed\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
