#!/bin/bash
set -u
name=four_state
netlist=${1:?usage: four_state.sh NETLIST_OR_ODB [OUT_DIR]}
out=${2:-build/checks/four_state}
source "$(dirname "$0")/netlist_bench.sh"

prepare

# Icarus runs on the netlist, because it can't read the packed array parameters in lb_hash.
simulate four_state_tb "$PROJECT/scripts/four_state_tb.sv"
judge
