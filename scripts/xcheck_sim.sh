#!/usr/bin/env bash
# ==========================================================================
# xcheck_sim.sh
# Four-state reset check of a slice netlist
# ==========================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/checks/xcheck
log=$repo/build/checks/xcheck.log
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
compile_limit=900
run_limit=600

verdict=""

fail() {
  verdict="FAIL ($*)"
  echo "xcheck: $verdict"
  echo "xcheck: $verdict" >> "$log"
  exit 1
}

# A crash of the script itself is a failed check
trap 'status=$?; [[ -n $verdict ]] || echo "xcheck: FAIL (script stopped with status $status)" | tee -a "$log"' EXIT

mkdir -p "$work"
: > "$log"

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
[[ $# -eq 1 ]] || fail "usage: scripts/xcheck_sim.sh NETLIST"
netlist=$(realpath -e "$1" 2> /dev/null) || fail "no netlist at $1"
[[ -s $netlist ]] || fail "empty netlist $netlist"
grep -q '^module opp_slice\b' "$netlist" || fail "no module opp_slice in $netlist"

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

testbench=$repo/tb/opp_slice_xcheck.sv
[[ -s $testbench ]] || fail "no testbench $testbench"
sram_models=("$repo"/sram/*.v)
[[ -s ${sram_models[0]} ]] || fail "no SRAM models in sram/"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# The kit has Verilog models of the RVT cells only. The L and SL cells have
# the same functions, so renamed copies of the RVT modules stand in for them.
cells=$work/asap7_cells.v
rvt_models=("$stdcell"/asap7sc7p5t_*_RVT_*.v)
[[ ${#rvt_models[@]} -eq 5 && -s ${rvt_models[0]} && -s $stdcell/empty.v ]] ||
  fail "cell models missing in $stdcell"
{
  cat "${rvt_models[@]}" "$stdcell/empty.v"
  for threshold in L SL; do
    awk '/^module [A-Za-z0-9_]+_ASAP7_75t_R/ { copy = 1 } copy { print } /^endmodule/ { copy = 0 }' \
      "${rvt_models[@]}" "$stdcell/empty.v" |
      sed -E "s/_ASAP7_75t_R([ (;])/_ASAP7_75t_${threshold}\1/"
  done
} > "$cells"

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------
start=$SECONDS
echo "netlist $netlist" >> "$log"

if ! timeout "$compile_limit" iverilog -g2012 -o "$work/xcheck.vvp" -s opp_slice_xcheck \
     "$testbench" "$netlist" "$cells" "${sram_models[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20 >> "$log"
  fail "compilation failed, see $work/compile.log"
fi

set +e
timeout "$run_limit" vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
set -e
cat "$work/run.log" >> "$log"
echo "run time $((SECONDS - start)) s" >> "$log"

[[ $status -ne 124 ]] || fail "simulation timed out after $run_limit s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
[[ $(grep -c '^XCHECK ' "$work/run.log") -eq 1 ]] || fail "no verdict in the simulation output"
result=$(grep '^XCHECK ' "$work/run.log")

case $result in
  "XCHECK PASS")
    verdict=PASS
    echo "xcheck: PASS"
    echo "xcheck: PASS" >> "$log"
    ;;
  "XCHECK FAIL "*)
    fail "${result#XCHECK FAIL }"
    ;;
  *)
    fail "unparsed verdict: $result"
    ;;
esac
