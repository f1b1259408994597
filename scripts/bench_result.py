#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("out")
    parser.add_argument("--error", help="the run stopped before its bench could judge")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    args = parser.parse_args()

    name = args.name
    out = Path(args.out)
    log = out / f"{name}.log"
    items = []
    figures = {}
    problems = []

    # LOG
    if args.error:
        problems.append(args.error)
    elif not log.is_file():
        problems.append(f"missing log {log}")
    else:
        declared = None
        done = False
        for line in log.read_text(errors="replace").splitlines():
            if match := re.match(r"^(PASS|FAIL)\s+(\S+)\s+(.*)$", line):
                items.append(match.groups())
            elif re.match(r"^(PASS|FAIL)\b", line):
                problems.append(f"can't read item line '{line}'")
            elif match := re.match(rf"^{name} items (\d+)$", line):
                declared = (declared or 0) + int(match.group(1))
            elif match := re.match(rf"^{name} figure (\w+) (\S+)$", line):
                figures[match.group(1)] = match.group(2)
            elif line == f"{name} done":
                done = True
            elif line.startswith(f"{name} "):
                problems.append(f"can't read line '{line}'")
        if declared is None:
            problems.append("the bench never said how many items it judges")
        elif declared == 0:
            problems.append("the bench judged nothing")
        elif declared != len(items):
            problems.append(f"the bench judged {len(items)} of {declared} items")
        if not done:
            problems.append("the run ended before the bench finished")

    # VERDICT
    for verdict, item, detail in items:
        print(f"{verdict} {item:<16} {detail}")
    for problem in problems:
        print(f"FAIL {'run':<16} {problem}")
    passed = sum(1 for verdict, _, _ in items if verdict == "PASS")
    failed = len(items) - passed + len(problems)
    print(f"{name}: {passed} passed, {failed} failed")

    result = {"check": name, "status": "pass" if failed == 0 else "fail", "passed": passed, "failed": failed}
    for setting in args.set:
        key, _, value = setting.partition("=")
        result[key] = value
    result.update(figures)
    if problems:
        result["error"] = problems[0]
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f"{name}.result", "w") as file:
        for key, value in result.items():
            file.write(f"{key} = {value}\n")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
