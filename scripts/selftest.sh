#!/bin/bash
set -u
project=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-build/checks/selftest}
cases=$project/tests/cases
openroad_run="openroad -exit -no_init -no_splash -threads 4"
mkdir -p "$out"
: >"$out/selftest.log"
passed=0
failed=0

# Runs one check on one case and compares its exit code and result file with the verdict due.
expect() {
  local due=$1 label=$2 result=$3
  shift 3
  rm -f "$result"
  "$@" >>"$out/selftest.log" 2>&1
  local code=$?
  local status
  status=$(sed -n 's/^status = //p' "$result" 2>/dev/null)
  if [[ $due == pass ]]; then
    [[ $code -eq 0 && $status == pass ]]
  else
    [[ $code -ne 0 && $status == fail ]]
  fi
  if (($? == 0)); then
    printf 'PASS %-24s %s as due (exit %d)\n' "$label" "$due" "$code"
    ((passed++))
  else
    printf 'FAIL %-24s exit %d and status %s, where %s was due\n' "$label" "$code" "${status:-missing}" "$due"
    ((failed++))
  fi
}

# FOUR-STATE SIMULATION
expect pass four_state_reset "$out/four_state_reset/four_state.result" \
  "$project/scripts/four_state.sh" "$cases/four_state/reset.v" "$out/four_state_reset"
expect fail four_state_no_reset "$out/four_state_no_reset/four_state.result" \
  "$project/scripts/four_state.sh" "$cases/four_state/no_reset.v" "$out/four_state_no_reset"
expect fail four_state_missing "$out/four_state_missing/four_state.result" \
  "$project/scripts/four_state.sh" "$cases/four_state/missing.v" "$out/four_state_missing"

# SCAN SHIFT
expect pass scan_shift_good "$out/scan_shift_good/scan_shift.result" \
  "$project/scripts/scan_shift.sh" --order "$cases/scan_shift/chains.txt" "$cases/scan_shift/good.v" "$out/scan_shift_good"
expect fail scan_shift_broken "$out/scan_shift_broken/scan_shift.result" \
  "$project/scripts/scan_shift.sh" --order "$cases/scan_shift/chains.txt" "$cases/scan_shift/broken.v" "$out/scan_shift_broken"
expect fail scan_shift_missing "$out/scan_shift_missing/scan_shift.result" \
  "$project/scripts/scan_shift.sh" --order "$cases/scan_shift/missing.txt" "$cases/scan_shift/good.v" "$out/scan_shift_missing"

# EQUIV'S UNDECIDED POINTS
expect pass equiv_rest_unsat "$out/equiv_rest_unsat/equiv_rest.result" \
  "$project/scripts/equiv_rest.sh" "$cases/equiv_rest/unsat.blif" "$out/equiv_rest_unsat"
expect fail equiv_rest_sat "$out/equiv_rest_sat/equiv_rest.result" \
  "$project/scripts/equiv_rest.sh" "$cases/equiv_rest/sat.blif" "$out/equiv_rest_sat"
expect fail equiv_rest_missing "$out/equiv_rest_missing/equiv_rest.result" \
  "$project/scripts/equiv_rest.sh" "$cases/equiv_rest/missing.aig" "$out/equiv_rest_missing"

# OCC SIMULATION
expect fail occ_sim_no_window "$out/occ_sim_no_window/occ_sim.result" \
  "$project/scripts/occ_sim.sh" "$cases/occ_sim/no_window.v" "$out/occ_sim_no_window"
expect fail occ_sim_no_occ "$out/occ_sim_no_occ/occ_sim.result" \
  "$project/scripts/occ_sim.sh" "$cases/four_state/reset.v" "$out/occ_sim_no_occ"

# REPORT LINES
mkdir -p "$out/garbled"
cp "$cases/bench_result/garbled.log" "$out/garbled/four_state.log"
expect fail bench_result_garbled "$out/garbled/four_state.result" \
  python3 "$project/scripts/bench_result.py" four_state "$out/garbled"

# SLVT SHARE
expect pass slvt_share_few "$out/slvt_share_few/slvt_share.result" \
  env DESIGN="$cases/slvt_share/few.def" OUT="$out/slvt_share_few" $openroad_run "$project/scripts/slvt_share.tcl"
expect fail slvt_share_too_many "$out/slvt_share_too_many/slvt_share.result" \
  env DESIGN="$cases/slvt_share/too_many.def" OUT="$out/slvt_share_too_many" $openroad_run "$project/scripts/slvt_share.tcl"
expect fail slvt_share_missing "$out/slvt_share_missing/slvt_share.result" \
  env DESIGN="$cases/slvt_share/missing.def" OUT="$out/slvt_share_missing" $openroad_run "$project/scripts/slvt_share.tcl"

# CLOCK TREE
python3 "$cases/clock_tree/make_case.py" "$out/clock_tree_even"
python3 "$cases/clock_tree/make_case.py" "$out/clock_tree_detour" --detour 30
for name in even detour; do
  due=$([[ $name == even ]] && echo pass || echo fail)
  expect "$due" clock_tree_$name "$out/clock_tree_$name/clock_tree_func.result" \
    env MODE=func DESIGN="$out/clock_tree_$name/clock_tree_case.def" SDC="$out/clock_tree_$name/clock_tree_case.sdc" \
    OUT="$out/clock_tree_$name" $openroad_run "$project/scripts/clock_tree.tcl"
done
expect fail clock_tree_missing "$out/clock_tree_missing/clock_tree_func.result" \
  env MODE=func DESIGN="$out/clock_tree_even/clock_tree_case.def" SDC="$cases/clock_tree/missing.sdc" \
  OUT="$out/clock_tree_missing" $openroad_run "$project/scripts/clock_tree.tcl"
# The even case at the fast corner passes, and a corner that the kit does not have fails
expect pass clock_tree_fast "$out/clock_tree_fast/clock_tree_func_FF.result" \
  env MODE=func CORNER=FF DESIGN="$out/clock_tree_even/clock_tree_case.def" SDC="$out/clock_tree_even/clock_tree_case.sdc" \
  OUT="$out/clock_tree_fast" $openroad_run "$project/scripts/clock_tree.tcl"
expect fail clock_tree_corner "$out/clock_tree_corner/clock_tree_func_XX.result" \
  env MODE=func CORNER=XX DESIGN="$out/clock_tree_even/clock_tree_case.def" SDC="$out/clock_tree_even/clock_tree_case.sdc" \
  OUT="$out/clock_tree_corner" $openroad_run "$project/scripts/clock_tree.tcl"

# GRAY POINTER SPREAD
python3 "$cases/gray_spread/make_case.py" "$out/gray_spread_even"
python3 "$cases/gray_spread/make_case.py" "$out/gray_spread_detour" --detour 60
for name in even detour; do
  due=$([[ $name == even ]] && echo pass || echo fail)
  expect "$due" gray_spread_$name "$out/gray_spread_$name/gray_spread.result" \
    env POINTERS=1 DESIGN="$out/gray_spread_$name/gray_spread_case.def" SDC="$out/gray_spread_$name/gray_spread_case.sdc" \
    OUT="$out/gray_spread_$name" $openroad_run "$project/scripts/gray_spread.tcl"
done
expect fail gray_spread_pointers "$out/gray_spread_pointers/gray_spread.result" \
  env DESIGN="$out/gray_spread_even/gray_spread_case.def" SDC="$out/gray_spread_even/gray_spread_case.sdc" \
  OUT="$out/gray_spread_pointers" $openroad_run "$project/scripts/gray_spread.tcl"

# SCAN ENABLE TIMING
# scan_en and test_mode timed as inputs pass; held by case analysis, or changing 300 ps ahead of
# the scan_clk edge, they fail.
python3 "$cases/scan_enable/make_case.py" "$out/scan_enable_timed"
python3 "$cases/scan_enable/make_case.py" "$out/scan_enable_held" --held
python3 "$cases/scan_enable/make_case.py" "$out/scan_enable_early" --earliest -300
for name in timed held early; do
  due=$([[ $name == timed ]] && echo pass || echo fail)
  expect "$due" scan_enable_$name "$out/scan_enable_$name/scan_enable_timing_SS.result" \
    env DESIGN="$out/scan_enable_$name/scan_enable_case.def" SDC="$out/scan_enable_$name/scan_enable_case.sdc" \
    OUT="$out/scan_enable_$name" $openroad_run "$project/scripts/scan_enable_timing.tcl"
done

# SCAN MUX PROOF
# The kit's scan flops pass; a flop whose D reaches the state with SE at 1, an expression that
# does not parse and a missing file fail.
seq_libs=()
for vt in LVT RVT SLVT; do
  for corner in SS TT FF; do
    seq_libs+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib")
  done
done
expect pass scan_mux_kit "$out/scan_mux_kit/scan_mux_proof.result" \
  python3 "$project/scripts/scan_mux_proof.py" --out "$out/scan_mux_kit" "${seq_libs[@]}"
expect fail scan_mux_d_through "$out/scan_mux_d_through/scan_mux_proof.result" \
  python3 "$project/scripts/scan_mux_proof.py" --out "$out/scan_mux_d_through" "$cases/scan_mux/d_through.lib"
expect fail scan_mux_garbled "$out/scan_mux_garbled/scan_mux_proof.result" \
  python3 "$project/scripts/scan_mux_proof.py" --out "$out/scan_mux_garbled" "$cases/scan_mux/garbled.lib"
expect fail scan_mux_missing "$out/scan_mux_missing/scan_mux_proof.result" \
  python3 "$project/scripts/scan_mux_proof.py" --out "$out/scan_mux_missing" "$cases/scan_mux/missing.lib"

echo "selftest: $passed passed, $failed failed"
printf 'check = selftest\nstatus = %s\npassed = %d\nfailed = %d\n' \
  "$([[ $failed -eq 0 ]] && echo pass || echo fail)" "$passed" "$failed" >"$out/selftest.result"
((failed == 0))
