#!/bin/bash
# EQUIV'S UNDECIDED POINTS
# Usage: scripts/equiv_rest.sh <miter> <out folder> [<points file>]
#
# Sign-off's equiv check proves each register's next state with ABC under a fixed budget
# (&fraig -x -C 50000, &sat -C 50000) and writes the miter of the points that it could not decide
# to abc.rest.aig, and their names to points.txt. This own check runs ABC's iprove on that miter
# and passes only when it answers UNSATISFIABLE, that is, when no input makes any of those points
# differ. A counterexample, an undecided answer, a crash, a time-out (30 min), a missing tool or a
# missing or empty miter fail. It does not repeat or replace the sign-off check: it stands in only
# for the points that the check leaves undecided, as its pending row says.
set -u
miter=${1:?miter}
out=${2:?out folder}
points=${3:-}
mkdir -p "$out"
result=$out/equiv_rest.result
log=$out/iprove.log

verdict() {
  printf 'status = %s\n' "$1" >"$result"
  printf '%s equiv_rest       %s\n' "$(tr a-z A-Z <<<"${1}")" "$2"
  [[ $1 == pass ]]
  exit $?
}

command -v yosys-abc >/dev/null || verdict fail "yosys-abc is not installed"
[[ -s $miter ]] || verdict fail "no miter at $miter"
if [[ -n $points ]]; then
  [[ -f $points ]] || verdict fail "no points file at $points"
  grep -h '' "$points" | sed 's/^/points: /'
fi
timeout 1800 yosys-abc -c "read $miter; strash; print_stats; iprove -v" >"$log" 2>&1
code=$?
((code == 124)) && verdict fail "iprove timed out after 30 min"
((code != 0)) && verdict fail "yosys-abc ended with exit code $code (see $log)"
grep -q 'Error' "$log" && verdict fail "ABC reported an error: $(grep -m1 Error "$log")"
stats=$(grep -m1 'i/o' "$log" | sed 's/\x1b\[[0-9;]*m//g' | tr -s ' ')
if grep -q '^UNSATISFIABLE' "$log"; then
  verdict pass "iprove: UNSATISFIABLE, no input makes an undecided point differ ($stats)"
elif grep -q '^SATISFIABLE' "$log"; then
  verdict fail "iprove: SATISFIABLE, a counterexample makes an undecided point differ"
else
  verdict fail "iprove gave no verdict (see $log)"
fi
