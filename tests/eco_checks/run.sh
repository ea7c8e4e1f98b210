#!/usr/bin/env bash
# The ECO stage's check of what it leaves (vias next to a pin's own V1 cut, trunk
# nets off M6/M7; flow/eco.tcl with MOC_CUT_CHECK) must find nothing on a repaired
# database and find something on one before the repair; run from the repository root.
# Usage: tests/eco_checks/run.sh REPAIRED.odb UNREPAIRED.odb
set -uo pipefail
good=${1:?repaired routed database}
bad=${2:?routed database before the cut repair}
work=${MOC_ECO_CHECKS:-build/eco_checks}
missed=0
check() {
  local database=$1 folder=$2
  mkdir -p "$folder"
  MOC_BUILD=$folder MOC_ECO_REPAIR=1 MOC_CUT_CHECK=1 MOC_ECO_DATABASE=$database \
    setarch "$(uname -m)" -R openroad -no_init -no_splash -threads 1 -exit flow/eco.tcl > "$folder/check.log" 2>&1 || return 2
  head -1 "$folder/reports/eco/cut_check.txt" 2>/dev/null || return 2
}
line=$(check "$good" "$work/good") || { echo "eco checks: the check did not run on $good"; exit 1; }
if [[ $line =~ ^cut\ repair:\ 0\ vias\ next\ to\ a\ pin.s\ own\ V1\ cut\ and\ 0\ trunk\ nets ]]; then
  echo "pass (nothing found on the repaired database): $line"
else
  echo "MISS (something found on the repaired database): $line"; missed=1
fi
line=$(check "$bad" "$work/bad") || { echo "eco checks: the check did not run on $bad"; exit 1; }
if [[ $line =~ ^cut\ repair:\ ([0-9]+)\ vias.*\ and\ ([0-9]+)\ trunk\ nets ]] && (( BASH_REMATCH[1] + BASH_REMATCH[2] > 0 )); then
  echo "pass (found on the database before the repair): $line"
else
  echo "MISS (nothing found on the database before the repair): $line"; missed=1
fi
exit $missed
