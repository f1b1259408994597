#!/bin/bash
set -u
name=scan_shift
order=""
if [[ ${1:-} == --order ]]; then
  order=$2
  shift 2
fi
netlist=${1:?usage: scan_shift.sh [--order CHAIN_FILE] NETLIST_OR_ODB [OUT_DIR]}
out=${2:-build/checks/scan_shift}
source "$(dirname "$0")/netlist_bench.sh"

if [[ -n $order && ! -f $order ]]; then
  abort "missing chain order file $order"
fi

prepare

# CHAINS
python3 "$PROJECT/scripts/scan_chains.py" "$netlist" "$out/chains.svh" ${order:+--order "$order"} \
  >>"$out/$name.log" 2>&1 || abort "can't trace the chains of $netlist: $(tail -n 1 "$out/$name.log")"

simulate scan_shift_tb -I "$out" "$PROJECT/scripts/scan_shift_tb.sv"
judge --set "order=${order:-none}"
