#!/usr/bin/env python3
import argparse
import os
import re
import sys


RESULT = {"check": "coverage", "status": "fail"}
RESULT_PATH = None


def write_result():
    if RESULT_PATH:
        with open(RESULT_PATH, "w") as handle:
            for key, value in RESULT.items():
                handle.write(f"{key} = {value}\n")


def fail(text):
    print(f"FAIL {text}")
    RESULT["status"] = "fail"
    RESULT["error"] = text
    write_result()
    sys.exit(1)


def read_exclusions(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not all(fields):
                fail(f"{path}:{number}: want 'file | text on the line | reason'")
            entries.append({"file": fields[0], "text": fields[1], "reason": fields[2], "hits": 0, "line": number})
    return entries


# DA and BRDA records per source file
def read_info(path, root):
    records = {}
    current = None
    pattern_da = re.compile(r"^DA:(\d+),(-?\d+)(,.*)?$")
    pattern_brda = re.compile(r"^BRDA:(\d+),([^,]+),([^,]+),(-|\d+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("TN:"):
                continue
            if line.startswith("SF:"):
                name = line[3:]
                name = os.path.relpath(os.path.abspath(name), root)
                current = records.setdefault(os.path.normpath(name), {"lines": {}, "branches": {}})
                continue
            if line == "end_of_record":
                current = None
                continue
            if current is None:
                fail(f"{path}:{number}: record outside a source file: {line}")
            match = pattern_da.match(line)
            if match:
                lineno, count = int(match.group(1)), int(match.group(2))
                current["lines"][lineno] = max(current["lines"].get(lineno, 0), count)
                continue
            match = pattern_brda.match(line)
            if match:
                lineno = int(match.group(1))
                key = (lineno, match.group(2), match.group(3))
                count = 0 if match.group(4) == "-" else int(match.group(4))
                current["branches"][key] = max(current["branches"].get(key, 0), count)
                continue
            match = re.match(r"^(LF|LH|BRF|BRH):(\d+)$", line)
            if match:
                current.setdefault("totals", {})[match.group(1)] = int(match.group(2))
                continue
            if re.match(r"^(FNF|FNH|FN|FNDA):", line):
                continue
            fail(f"{path}:{number}: line not understood: {line}")

    # totals that the file states must agree with its own records
    for name, record in records.items():
        counted = {
            "LF": len(record["lines"]),
            "LH": sum(1 for c in record["lines"].values() if c > 0),
            "BRF": len(record["branches"]),
            "BRH": sum(1 for c in record["branches"].values() if c > 0),
        }
        for key, value in record.get("totals", {}).items():
            if value != counted[key]:
                fail(f"{path}: {name} states {key}:{value}, its records give {counted[key]}")
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--min", type=float, default=90.0)
    parser.add_argument("--missed", help="write the lines and branches not reached here")
    parser.add_argument("--result", help="write check, status and figures here")
    args = parser.parse_args()

    global RESULT_PATH
    RESULT_PATH = args.result

    root = os.path.abspath(args.root)
    if not os.path.isfile(args.info):
        fail(f"no coverage data {args.info}")
    if not os.path.isfile(args.exclusions):
        fail(f"no exclusion list {args.exclusions}")
    records = read_info(args.info, root)
    exclusions = read_exclusions(args.exclusions)
    files = sorted(name for name in records if name.startswith(args.prefix))
    if not files:
        fail(f"no {args.prefix} file in {args.info}")

    # EXCLUSIONS
    excluded = {}
    for entry in exclusions:
        if entry["file"] not in records:
            fail(f"exclusion on line {entry['line']} names {entry['file']}, which has no coverage data")
        source = os.path.join(root, entry["file"])
        if not os.path.isfile(source):
            fail(f"exclusion on line {entry['line']} names {entry['file']}, which does not exist")
        with open(source) as handle:
            text = handle.read().split("\n")

        # 'first ... last' spans from a line holding the first text to the next one holding the last
        first, _, last = entry["text"].partition(" ... ")
        spans = []
        for index, line in enumerate(text):
            if first in line:
                end = index
                if last:
                    end = next((j for j in range(index, len(text)) if last in text[j]), None)
                    if end is None:
                        fail(f"exclusion on line {entry['line']}: no '{last}' after '{first}' in {entry['file']}")
                spans.append((index + 1, end + 1))
        for lineno in records[entry["file"]]["lines"]:
            if any(start <= lineno <= end for start, end in spans):
                excluded.setdefault(entry["file"], set()).add(lineno)
                entry["hits"] += 1
        if entry["hits"] == 0:
            fail(f"exclusion on line {entry['line']} ('{entry['text']}' in {entry['file']}) matches no counted line")

    # FIGURES
    rows = []
    missed = []
    totals = [0, 0, 0, 0]
    for name in files:
        skip = excluded.get(name, set())
        lines = {n: c for n, c in records[name]["lines"].items() if n not in skip}
        branches = {k: c for k, c in records[name]["branches"].items() if k[0] not in skip}
        lf, lh = len(lines), sum(1 for c in lines.values() if c > 0)
        brf, brh = len(branches), sum(1 for c in branches.values() if c > 0)
        rows.append((name, lh, lf, brh, brf))
        for index, value in enumerate((lh, lf, brh, brf)):
            totals[index] += value
        missed += [f"{name}:{n} line" for n, c in sorted(lines.items()) if c == 0]
        missed += [f"{name}:{k[0]} branch {k[1]}.{k[2]}" for k, c in sorted(branches.items()) if c == 0]

    def percent(hit, found):
        return 100.0 * hit / found if found else 100.0

    print(f"{'file':34} {'lines':>13} {'%':>6} {'branches':>13} {'%':>6}")
    for name, lh, lf, brh, brf in rows:
        print(f"{name:34} {lh:>6}/{lf:<6} {percent(lh, lf):6.1f} {brh:>6}/{brf:<6} {percent(brh, brf):6.1f}")
    lh, lf, brh, brf = totals
    print(f"{'total':34} {lh:>6}/{lf:<6} {percent(lh, lf):6.1f} {brh:>6}/{brf:<6} {percent(brh, brf):6.1f}")
    for entry in exclusions:
        print(f"excluded {entry['file']}: {entry['hits']} line(s) with '{entry['text']}'")
    if args.missed:
        with open(args.missed, "w") as handle:
            handle.write("\n".join(missed) + ("\n" if missed else ""))

    if lf == 0 or brf == 0:
        fail("no line or no branch counted under " + args.prefix)
    line_pct = percent(lh, lf)
    branch_pct = percent(brh, brf)
    RESULT.update({"lines": f"{lh}/{lf}", "line_pct": f"{line_pct:.1f}",
                   "branches": f"{brh}/{brf}", "branch_pct": f"{branch_pct:.1f}"})
    if line_pct < args.min or branch_pct < args.min:
        fail(f"line coverage {line_pct:.1f}% and branch coverage {branch_pct:.1f}%, {args.min:.0f}% wanted for both")
    RESULT["status"] = "pass"
    write_result()
    print(f"PASS line coverage {line_pct:.1f}%, branch coverage {branch_pct:.1f}%")


if __name__ == "__main__":
    main()
