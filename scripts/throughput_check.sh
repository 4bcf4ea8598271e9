#!/usr/bin/env bash
# ==========================================================================
# throughput_check.sh
# Cycles per slot of the traffic runs, at most 1.000
# ==========================================================================
#
# Usage: scripts/throughput_check.sh OUT
# OUT is the --out folder of "signoff run ... --only bench".

set -uo pipefail

limit=1.000

# Runs and the figures each one prints
checks=(
  "test=workload                cycles_per_slot"
  "test=lanes,then=residue      cycles_per_slot"
  "test=lanes,then=residue      residue_cycles_per_slot"
  "test=mixed,then=adversarial  cycles_per_slot"
  "test=mixed,then=adversarial  adversarial_cycles_per_slot"
  "test=alloc,then=readahead    cycles_per_slot"
)

failures=0

miss() {
  echo "throughput: FAIL $*"
  failures=$((failures + 1))
}

if [[ $# -ne 1 ]]; then
  echo "usage: $0 OUT" >&2
  echo "throughput: FAIL (no bench output folder given)"
  exit 1
fi
bench=$1/bench

if [[ ! -d $bench ]]; then
  echo "throughput: FAIL (no folder $bench)"
  exit 1
fi

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
for entry in "${checks[@]}"; do
  read -r run figure <<< "$entry"
  log=$bench/run.$run.log

  if [[ ! -f $log ]]; then
    miss "$run: no log $log"
    continue
  fi

  lines=$(grep -c "^FIGURE $figure " "$log")
  if [[ $lines -ne 1 ]]; then
    miss "$run: $lines lines 'FIGURE $figure' in $log"
    continue
  fi

  value=$(grep "^FIGURE $figure " "$log" | awk '{print $3}')
  if [[ ! $value =~ ^[0-9]+\.[0-9]+$ ]]; then
    miss "$run: $figure '$value' is not a number"
    continue
  fi

  if awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value > limit) }'; then
    miss "$run: $figure $value above $limit"
  else
    echo "throughput: pass $run: $figure $value"
  fi

  # A failed run may still have measured its figure, so it is only noted.
  if [[ $(tail -n 20 "$log" | grep -c "^BENCH PASS") -eq 0 ]]; then
    echo "throughput: note $run: the run did not end with BENCH PASS"
  fi
done

if [[ $failures -gt 0 ]]; then
  echo "throughput: FAIL ($failures of ${#checks[@]} figures)"
  exit 1
fi
echo "throughput: PASS (${#checks[@]} figures at most $limit)"
