#!/usr/bin/env bash
# usage: scripts/coverage.sh [--design FILE] [--info FILE] [--exclusions FILE] [--out DIR] [--min PERCENT]
# --design names the design file (design.json by default). Its folder is the tree whose rtl/ is
# judged and whose tb/ gives the cell and macro models.
# With --info (or COVERAGE_INFO) an existing lcov file is judged, and nothing is built or run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/verif/coverage
info=${COVERAGE_INFO:-}
design=design.json
exclusions=${COVERAGE_EXCLUSIONS:-}
minimum=90
threads=${COVERAGE_THREADS:-4}

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --info) info=$2; shift 2 ;;
    --exclusions) exclusions=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --min) minimum=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done
tree=$(dirname "$design")
exclusions=${exclusions:-$tree/tb/coverage_exclusions.txt}

die() {
  echo "FAIL $1"
  mkdir -p "$out"
  printf 'check = coverage\nstatus = fail\nerror = %s\n' "$1" > "$out/coverage.result"
  exit 1
}

summary() {
  python3 scripts/coverage_summary.py --info "$1" --exclusions "$exclusions" --root "$tree" --prefix rtl/ \
    --min "$minimum" --missed "$out/missed.txt" --result "$out/coverage.result"
}

command -v python3 > /dev/null || die "python3 not found"
[ -f scripts/coverage_summary.py ] || die "missing scripts/coverage_summary.py"
[ -f "$exclusions" ] || die "missing exclusion list $exclusions"

# JUDGE A GIVEN FILE
if [ -n "$info" ]; then
  mkdir -p "$out"
  summary "$info" | tee "$out/summary.txt"
  exit 0
fi

for tool in verilator verilator_coverage; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
[ -f "$design" ] || die "missing $design"
rm -rf "$out"
mkdir -p "$out/runs"

# SOURCES
# The file list and the runs come from design.json, so they match what sign-off builds.
python3 - "$out" "$design" << 'EOF' || die "$design does not give the bench's files and runs"
import json, os, sys
out, design_file = sys.argv[1], sys.argv[2]
tree = os.path.dirname(design_file)
design = json.load(open(design_file))
bench = design["bench"]
cell_dir = os.path.join(tree, "tb/cells")
cells = sorted(os.path.join(cell_dir, name) for name in os.listdir(cell_dir) if name.endswith(".sv"))
files = [os.path.join(tree, "tb/macro/fakeregfile_128x64.sv")] + cells + design["files"] + bench["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing or not bench["plusargs"]:
    print("missing: " + " ".join(missing) if missing else "no bench runs")
    sys.exit(1)
period = design["clocks"][0]["period_ns"]
with open(os.path.join(out, "files.txt"), "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(os.path.join(out, "runs.txt"), "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(f"{plusargs} +period_ns={period}\n")
with open(os.path.join(out, "top.txt"), "w") as handle:
    handle.write(bench["top"] + "\n")
EOF

# Only rtl/ is judged, so the bench and the models are built without coverage points.
printf '`verilator_config\ncoverage_off -file "%s"\n' "$(python3 -c 'import os,sys; print(os.path.normpath(os.path.join(sys.argv[1], "tb")) + "/*")' "$tree")" \
  > "$out/coverage.vlt"

# BUILD
# The bench's test tasks end up in one coroutine of about 200,000 lines, which gcc takes over
# 20 minutes to optimize. The runs are short, so the build is not optimized.
verilator --binary --timing --coverage-line --timescale 1ns/1ps -j "$threads" \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module "$(cat "$out/top.txt")" -o bench \
  "$out/coverage.vlt" $(cat "$out/files.txt") > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  die "bench build, see $out/build.log"
}

# RUNS
# Each run writes its own coverage file and must end with BENCH PASS.
failed=0
number=0
while read -r plusargs; do
  number=$((number + 1))
  log="$out/runs/$number.log"
  echo "$plusargs" > "$out/runs/$number.args"
  if ! timeout 300 "$out/obj/bench" $plusargs "+verilator+coverage+file+$out/runs/$number.dat" \
      < /dev/null > "$log" 2>&1; then
    echo "FAIL run $number ($plusargs) exited with an error, see $log"
    failed=$((failed + 1))
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL run $number ($plusargs) did not end with BENCH PASS, see $log"
    failed=$((failed + 1))
  elif grep -q -e "BENCH FAIL" -e "^%Error" -e "Assertion failed" "$log"; then
    echo "FAIL run $number ($plusargs) reported an error, see $log"
    failed=$((failed + 1))
  elif [ ! -s "$out/runs/$number.dat" ]; then
    echo "FAIL run $number ($plusargs) wrote no coverage data"
    failed=$((failed + 1))
  else
    echo "pass run $number ($plusargs)"
  fi
done < "$out/runs.txt"
[ "$failed" -eq 0 ] || die "$failed of $number bench runs failed"

# MERGE
# Points reached once count, as lcov counts them, so the annotation threshold is 1.
verilator_coverage --write "$out/merged.dat" "$out"/runs/*.dat > "$out/merge.log" 2>&1 \
  || die "merge, see $out/merge.log"
verilator_coverage --annotate-min 1 --write-info "$out/coverage.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 \
  || die "lcov output, see $out/merge.log"
verilator_coverage --annotate-min 1 --annotate "$out/annotated" "$out/merged.dat" >> "$out/merge.log" 2>&1 \
  || die "annotation, see $out/merge.log"

# SUMMARY
summary "$out/coverage.info" | tee "$out/summary.txt"
