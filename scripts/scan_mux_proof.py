#!/usr/bin/env python3
"""Proof for the one false path inside a clock: shift mode's hold exception to the D inputs.

constraints/shift.sdc drops hold checks from registers to the D pins of every SDFH* cell,
because in shift mode scan_en holds each of them on its SI input. That is sound only if, with
SE at 1, a cell's next state does not depend on D. This script reads the cells' flip-flop
group in every Liberty file given and checks it by enumeration of D, SI and SE:

- with SE = 1, next_state is the same for D = 0 and D = 1, for each SI;
- with SE = 0, next_state does depend on D (so that the cell read is a scan flop at all).

Usage: scan_mux_proof.py --out DIR [--cells GLOB] LIB [LIB ...]   (files may be gzipped)
Writes DIR/scan_mux_proof.result and .log. A file that can't be read, a cell without an ff
group or next_state, an expression that doesn't parse, or no matching cell at all is a failure.
"""
import argparse
import fnmatch
import gzip
import itertools
import os
import re
import sys

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([()!*+^&|]))")


def parse(text):
    """Liberty boolean expression to a Python expression over its pin names."""
    out = []
    names = set()
    pos = 0
    text = text.strip()
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match or match.end() == pos:
            raise ValueError(f"cannot parse at '{text[pos:]}'")
        name, op = match.groups()
        if name:
            if out and (out[-1] not in ("(", " not ", " and ", " or ", " != ")):
                out.append(" and ")  # juxtaposition is AND in Liberty
            out.append(name)
            names.add(name)
        elif op == "(":
            if out and out[-1] not in ("(", " not ", " and ", " or ", " != "):
                out.append(" and ")
            out.append("(")
        else:
            if op == "!" and out and out[-1] not in ("(", " not ", " and ", " or ", " != "):
                out.append(" and ")
            out.append({")": ")", "!": " not ", "*": " and ", "&": " and ", "+": " or ",
                        "|": " or ", "^": " != "}[op])
        pos = match.end()
    expression = "".join(out)
    compile(expression, "<next_state>", "eval")
    return expression, names


def cells(text):
    """(name, body) of every cell group, by brace matching."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index]


def judge(name, body):
    ff = re.search(r"\bff\s*\(([^)]*)\)\s*\{([^}]*)\}", body)
    if not ff:
        return False, "no ff group"
    state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(2))
    if not state:
        return False, "ff group without next_state"
    try:
        expression, names = parse(state.group(1))
    except (ValueError, SyntaxError) as error:
        return False, f"next_state not understood: {error}"
    missing = {"D", "SE", "SI"} - names
    if missing:
        return False, f"next_state '{state.group(1)}' lacks {', '.join(sorted(missing))}"
    others = sorted(names - {"D", "SE", "SI"})
    depends_shift = False
    depends_func = False
    for values in itertools.product((False, True), repeat=1 + len(others)):
        env = dict(zip(["SI"] + others, values))
        for se in (False, True):
            states = [eval(expression, {}, dict(env, SE=se, D=d)) for d in (False, True)]
            if states[0] != states[1]:
                if se:
                    depends_shift = True
                else:
                    depends_func = True
    if depends_shift:
        return False, f"next_state '{state.group(1)}' depends on D with SE = 1"
    if not depends_func:
        return False, f"next_state '{state.group(1)}' ignores D with SE = 0 too"
    return True, f"next_state '{state.group(1)}': D has no effect with SE = 1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default="SDFH*")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    log = open(os.path.join(args.out, "scan_mux_proof.log"), "w")
    passed = failed = 0

    def say(line):
        print(line)
        log.write(line + "\n")

    for path in args.libs:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            say(f"FAIL {os.path.basename(path)}: cannot be read ({error})")
            failed += 1
            continue
        found = 0
        for name, body in cells(text):
            if not fnmatch.fnmatch(name, args.cells):
                continue
            found += 1
            ok, why = judge(name, body)
            say(f"{'PASS' if ok else 'FAIL'} {name:24s} {os.path.basename(path)}: {why}")
            passed += ok
            failed += not ok
        if not found:
            say(f"FAIL {os.path.basename(path)}: no cell matches {args.cells}")
            failed += 1
    status = "pass" if failed == 0 and passed > 0 else "fail"
    say(f"scan_mux_proof: {passed} passed, {failed} failed")
    with open(os.path.join(args.out, "scan_mux_proof.result"), "w") as result:
        result.write(f"check = scan_mux_proof\nstatus = {status}\npassed = {passed}\nfailed = {failed}\n")
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
