#!/bin/bash
# ==========================================================================
# own_checks.sh
# Verdict of the project's own checks of the final layout
# ==========================================================================

# A check is PASS when its pass file exists. A failed check is OPEN only
# when signoff/pending holds a row under its key and its log holds the
# line that the check prints once it has measured, so a check that stopped
# before its figure (a crash, a time-out, a missing input) is FAIL even
# with a row. The exit status is 1 on any FAIL.

set -u
build=${BUILD:-build/flow}
checks=$build/checks
views=$build/views/check
pending=${PENDING:-signoff/pending}

# key, pass file, log, line printed once the check has measured
rows=(
  "eco_route        $checks/eco_route.pass        $checks/eco_route.log               ^eco_route:.(PASS|FAIL).[0-9]+.violations"
  "sram_clock_lead  $checks/sram_clock_lead.pass  $checks/sram_clock_lead.log         ^sram.clock.lead:.(PASS|FAIL)"
  "cell_checks      $checks/cell_checks.pass      $checks/cell_checks.log             ^cell.checks:.(PASS|FAIL)"
  "floorplan_final  $checks/floorplan_final.pass  $checks/floorplan_final.log         ^floorplan.check:.(PASS|FAIL)"
  "xcheck           $checks/xcheck.pass           build/checks/xcheck.log             ^XCHECK.(PASS|FAIL)"
  "powerdown        $checks/powerdown.pass        build/checks/powerdown.log          ^POWERDOWN.(PASS|FAIL)"
  "scan_shift       $checks/scan_shift.pass       build/checks/scan.log               ^SCAN.(PASS|FAIL)"
  "power_ir         $checks/power_ir.pass         $checks/power_ir.log                ^run.time.+[0-9]+.s$"
  "view_check       $views/ss.pass                $views/ss/block.log                 ^view_check:.SS.block.side.(PASS|FAIL)"
  "view_check       $views/ss.pass                $views/ss/abstract.log              ^view_check:.SS.timing.(PASS|FAIL)"
  "view_check       $views/tt.pass                $views/tt/block.log                 ^view_check:.TT.block.side.(PASS|FAIL)"
  "view_check       $views/tt.pass                $views/tt/abstract.log              ^view_check:.TT.timing.(PASS|FAIL)"
  "view_check       $views/ff.pass                $views/ff/block.log                 ^view_check:.FF.block.side.(PASS|FAIL)"
  "view_check       $views/ff.pass                $views/ff/abstract.log              ^view_check:.FF.timing.(PASS|FAIL)"
)

if [[ ! -r $pending ]]; then
  echo "own checks: cannot read $pending"
  echo "OWN CHECKS FAIL"
  exit 1
fi

# Worst outcome of each key
declare -A outcome
declare -A reason
keys=()
rank() {
  case $1 in
    PASS) echo 0 ;;
    OPEN) echo 1 ;;
    *) echo 2 ;;
  esac
}

for row in "${rows[@]}"; do
  read -r key pass log line <<< "$row"
  if [[ -z ${outcome[$key]+set} ]]; then
    keys+=("$key")
    outcome[$key]=PASS
    reason[$key]=""
  fi
  if [[ -e $pass ]]; then
    continue
  fi
  if ! grep -Eq "^$key[[:space:]]" "$pending"; then
    result=FAIL
    note="failed with no row in $pending"
  elif [[ ! -r $log ]]; then
    result=FAIL
    note="no log $log"
  elif ! grep -Eq "$line" "$log"; then
    result=FAIL
    note="stopped before its figure ($log)"
  else
    result=OPEN
    note="listed in $pending"
  fi
  if (( $(rank $result) > $(rank ${outcome[$key]}) )); then
    outcome[$key]=$result
    reason[$key]=$note
  fi
done

# Report
verdict=PASS
for key in "${keys[@]}"; do
  printf "own check  %-16s %-5s %s\n" "$key" "${outcome[$key]}" "${reason[$key]}"
  if (( $(rank ${outcome[$key]}) > $(rank $verdict) )); then
    verdict=${outcome[$key]}
  fi
done
echo "OWN CHECKS $verdict"
[[ $verdict != FAIL ]]
