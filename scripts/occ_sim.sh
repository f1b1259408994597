#!/bin/bash
set -u
name=occ_sim
netlist=${1:?usage: occ_sim.sh NETLIST_OR_ODB [OUT_DIR]}
out=${2:-build/checks/occ_sim}
source "$(dirname "$0")/netlist_bench.sh"

prepare

# The bench probes the output of each OCC's final OR cell by its instance name.
for occ in u_occ_a u_occ_b; do
  grep -q "\\\\$occ\\.u_clk_or " "$netlist" || abort "$netlist has no cell $occ.u_clk_or"
done

simulate occ_tb "$PROJECT/scripts/occ_tb.sv"
judge
