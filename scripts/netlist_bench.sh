PROJECT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
KIT_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
input=$netlist
rm -f "$out/$name.result"

# Every stop before the bench has judged is a failure with its reason.
abort() {
  python3 "$PROJECT/scripts/bench_result.py" "$name" "$out" --error "$*" --set "input=$input"
  exit 1
}

# NETLIST AND CELL MODELS
# A database is written out as a netlist first.
prepare() {
  local tool
  for tool in python3 iverilog vvp; do
    command -v "$tool" >/dev/null || abort "$tool is not installed"
  done
  [[ -f $netlist ]] || abort "missing input $netlist"
  mkdir -p "$out" || abort "can't make $out"
  : >"$out/$name.log"
  if [[ $netlist == *.odb ]]; then
    command -v openroad >/dev/null || abort "openroad is not installed"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/design.v" >"$out/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads 4 "$out/write_netlist.tcl" >>"$out/$name.log" 2>&1 ||
      abort "openroad could not write a netlist from $netlist, see $out/$name.log"
    netlist=$out/design.v
  fi
  python3 "$PROJECT/scripts/sim_cells.py" "$netlist" "$out/netlist.v" "$out/cells.v" >>"$out/$name.log" 2>&1 ||
    abort "can't give $netlist its cell models: $(tail -n 1 "$out/$name.log")"
}

# COMPILE AND RUN
simulate() {
  local top=$1
  shift
  iverilog -g2012 -o "$out/$name.vvp" -s "$top" "$@" "$out/cells.v" "$out/netlist.v" \
    "$PROJECT/tb/macro/fakeregfile_128x64.sv" "$KIT_MODELS"/asap7sc7p5t_*.v >>"$out/$name.log" 2>&1 ||
    abort "iverilog stopped, see $out/$name.log"
  timeout "$SIM_TIMEOUT" vvp -n "$out/$name.vvp" >>"$out/$name.log" 2>&1
  local code=$?
  ((code == 0)) || abort "vvp stopped with code $code, see $out/$name.log"
}

# VERDICT
judge() {
  python3 "$PROJECT/scripts/bench_result.py" "$name" "$out" --set "input=$input" "$@"
}
