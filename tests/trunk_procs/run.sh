#!/usr/bin/env bash
# The trunk procedures of flow/trunk.tcl against the stages' copies before
# the move, round 4's groups, and each trunk round session with its route
# left out against the logs of a build's detailed route; run from the repository root.
# Usage: tests/trunk_procs/run.sh BUILD  (a build folder with 5_grt.odb, 6_trunk_1..3.odb, reports/drt/trunk_1..4.log)
set -uo pipefail
build=${1:?a build folder of the detailed route stage}
work=${MOC_TRUNK_PROCS:-build/trunk_procs}
openroad=(setarch "$(uname -m)" -R openroad -no_init -no_splash -threads 4 -exit)
failed=0
verdict() {
  if [[ $1 == 0 ]]; then echo "pass: $2"; else echo "FAIL: $2"; failed=1; fi
}
rm -rf "$work" && mkdir -p "$work"

tclsh tests/trunk_procs/groups.tcl > "$work/groups.log" 2>&1
verdict $? "round 4's groups and the stage's pass sequence ($work/groups.log: $(tail -1 "$work/groups.log"))"

for db in 6_trunk_1 6_trunk_3; do
  MOC_TRUNK_DB=$build/$db.odb "${openroad[@]}" tests/trunk_procs/compare.tcl > "$work/compare_$db.log" 2>&1
  verdict $? "old and new procedures on $db.odb ($work/compare_$db.log: $(grep 'TRUNK PROCS' "$work/compare_$db.log"))"
done

# each pass on the build's own input of that round; its lines before the
# route must be the build's, the count after the route aside
dry() {
  local folder=$1 pass=$2 input=$3
  mkdir -p "$folder"
  MOC_BUILD=$folder MOC_DRY_SCRIPT=flow/drt.tcl MOC_TRUNK_PASS=$pass MOC_TRUNK_IN=$input \
    "${openroad[@]}" tests/trunk_procs/dry_run.tcl > "$folder/trunk_$pass.log" 2>&1
}
lines() {
  grep '^drt: ' "$1" | grep -Ev '^drt: [0-9]+ trunk nets off M6/M7 after round [0-9_]+$|^drt: [0-9]+ groups in round 4'
}
inputs=("$build/5_grt.odb" "$build/6_trunk_1.odb" "$build/6_trunk_2.odb" "$build/6_trunk_3.odb")
for round in 1 2 3 4; do
  dry "$work/rounds" $round "${inputs[round - 1]}"
  status=$?
  if [[ $status == 0 ]] && diff <(lines "$build/reports/drt/trunk_$round.log") <(lines "$work/rounds/trunk_$round.log") > "$work/rounds/diff_$round.txt" \
    && [[ -n $(lines "$work/rounds/trunk_$round.log") ]]; then status=0; else status=1; fi
  verdict $status "round $round's session as the build's: $(lines "$work/rounds/trunk_$round.log" | tail -1 | cut -c1-120)"
done
grep -qx 'clock_trunk_3_19_output' "$work/rounds/reports/drt/trunk_groups.txt" && [[ $(wc -l < "$work/rounds/reports/drt/trunk_groups.txt") == 1 ]]
verdict $? "round 4 of the build in one pass: $(tr '\n' ';' < "$work/rounds/reports/drt/trunk_groups.txt")"

# round 4 on the database after round 1 (11 nets off M6/M7), whose
# clock_trunk_3_19_output and clock_trunk_3_20_output lie side by side
dry "$work/groups" 4 "$build/6_trunk_1.odb" && dry "$work/groups" 4_2 "$work/groups/6_trunk_4.odb"
verdict $? "round 4 in two passes ran ($work/groups)"
file=$work/groups/reports/drt/trunk_groups.txt
first=$(sed -n 1p "$file" | tr ' ' '\n' | sort | tr '\n' ' ')
second=$(sed -n 2p "$file" | tr ' ' '\n' | sort | tr '\n' ' ')
[[ $(wc -l < "$file") == 2 && $second == 'clock_trunk_3_19_output ' && $first == *clock_trunk_3_20_output* ]]
verdict $? "clock_trunk_3_19_output apart from clock_trunk_3_20_output: $(tr '\n' ';' < "$file")"
unrouted() {
  grep '^dry run: clock nets without wires:' "$1" | sed 's/^[^:]*: [^:]*: *//' | tr ' ' '\n' | grep . | sort | tr '\n' ' '
}
[[ $(unrouted "$work/groups/trunk_4.log") == "$first" && $(unrouted "$work/groups/trunk_4_2.log") == $(echo $first $second | tr ' ' '\n' | sort | tr '\n' ' ') ]]
verdict $? "each pass took up the wires of its own group alone"

# the cut repair's trunk round session, on B3's rerouted nets of its ECO
mkdir -p "$work/cut"
MOC_BUILD=$work/cut MOC_DRY_SCRIPT=flow/cut_repair.tcl MOC_CUT_REPAIR=$build/6_trunk_1.odb \
  MOC_CUT_REPAIR_TRUNK="clock_trunk_3_6_output clock_tile_81_output clock_tile_82_output clock_tile_146_output clock_tile_199_output" \
  MOC_CUT_REPAIR_OUT=$work/cut/6_cut_repaired.odb MOC_CUT_REPAIR_DRC=$work/cut/drc.rpt \
  "${openroad[@]}" tests/trunk_procs/dry_run.tcl > "$work/cut/cut_repair_trunk.log" 2>&1
[[ $? == 0 && -s $work/cut/6_cut_repaired.odb ]] && grep -q '^dry run: obstructions .* M2 [0-9]' "$work/cut/cut_repair_trunk.log"
verdict $? "the cut repair's trunk round session ran to its database: $(grep -o 'M5 [0-9]*' "$work/cut/cut_repair_trunk.log")"

echo "$([[ $failed == 0 ]] && echo 'TRUNK PROCS TESTS PASS' || echo 'TRUNK PROCS TESTS FAIL')"
exit $failed
