#!/usr/bin/env bash
# Each check must pass on a good database and fail on one broken for it; run from the repository root.
# Usage: tests/faults/run.sh PLACED.odb [ROUTED.odb]
# Without a routed database the small routed case of routed_case.tcl is built and used.
set -uo pipefail

placed=${1:?placed database}
routed=${2:-}
work=${MOC_FAULTS:-build/faults}
mkdir -p "$work"
py=(openroad -python -no_init -no_splash)
missed=0

# the unbroken databases first: a check that fails them shows nothing by failing a broken one
expect_pass() {
  local name=$1 checker=$2 source=$3 rule=$4
  "${py[@]}" "$checker" "$source" > "$work/$name.check.log" 2>&1
  if grep -qE "^$rule:? PASS" "$work/$name.check.log"; then
    echo "good $name: $rule passes"
  else
    echo "good $name: $rule does NOT pass, see $work/$name.check.log"
    missed=1
  fi
}

# fault, database to break, checker, line that must say FAIL
run_fault() {
  local fault=$1 source=$2 checker=$3 expected=$4
  local broken=$work/$fault.odb
  if ! "${py[@]}" tests/faults/break.py "$fault" "$source" "$broken" > "$work/$fault.break.log" 2>&1; then
    echo "fault $fault: NOT MADE ($(tail -1 "$work/$fault.break.log"))"
    missed=1
    return
  fi
  "${py[@]}" "$checker" "$broken" > "$work/$fault.check.log" 2>&1
  local code=$?
  if [[ $code -ne 0 ]] && grep -q "^$expected: FAIL" "$work/$fault.check.log"; then
    echo "fault $fault: caught ($(grep "^$expected: FAIL" "$work/$fault.check.log" | head -1))"
  else
    echo "fault $fault: MISSED (exit $code), see $work/$fault.check.log"
    missed=1
  fi
}

if [[ -z $routed ]]; then
  MOC_FAULTS=$work MOC_CLOCK_LAYERS=M6-M7 openroad -no_init -no_splash -threads 4 -exit tests/faults/routed_case.tcl \
    > "$work/routed_case.log" 2>&1 || { echo "routed case: NOT BUILT, see $work/routed_case.log"; exit 1; }
  routed=$work/routed_case_M6-M7.odb
fi

expect_pass placed_padding scripts/check_rules.py "$placed" "rule padding"
expect_pass placed_reserved scripts/check_rules.py "$placed" "rule reserved_m7"
expect_pass routed_trunk scripts/check_rules.py "$routed" "rule clock_trunk"
expect_pass placed_floorplan scripts/check_floorplan.py "$placed" "FLOORPLAN"
expect_pass placed_spares scripts/check_spares.py "$placed" "SPARES"
expect_pass placed_head_select scripts/check_head_select.py "$placed" "HEAD SELECT"

run_fault padding "$placed" scripts/check_rules.py "rule padding"
run_fault reserved "$placed" scripts/check_rules.py "rule reserved_m7"
run_fault trunk "$routed" scripts/check_rules.py "rule clock_trunk"
run_fault macro "$placed" scripts/check_floorplan.py "check macros"
run_fault pin "$placed" scripts/check_floorplan.py "check pin_sides"
run_fault notch "$placed" scripts/check_floorplan.py "check notch_empty"
run_fault chain "$placed" scripts/check_floorplan.py "check scan_chains"
run_fault spare_group "$placed" scripts/check_spares.py "check spare_groups"
run_fault spare_cell "$placed" scripts/check_spares.py "check spare_cells"
run_fault spare_unfixed "$placed" scripts/check_spares.py "check spare_placement"
run_fault spare_tie "$placed" scripts/check_spares.py "check spare_placement"
run_fault select_level "$placed" scripts/check_head_select.py "check select_levels"
run_fault select_merge "$placed" scripts/check_head_select.py "check select_levels"
run_fault select_away "$placed" scripts/check_head_select.py "check select_place"

if [[ $missed -ne 0 ]]; then
  echo "FAULTS MISSED"
  exit 1
fi
echo "FAULTS CAUGHT"
