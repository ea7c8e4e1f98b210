#!/usr/bin/env bash
# Copy a finished build's short report excerpts and pictures into runs/NAME/,
# for the run record that names them. Run from the repository root after
# make signoff; every excerpt listed must exist, else nothing is written.
# Usage: scripts/run_record.sh NAME [BUILD]
set -euo pipefail
name=${1:?run name}
build=${2:-${MOC_BUILD:-build/moc}}
out=runs/$name

# excerpt in the record <- file in the build: the stages' own reports, then
# those of the final database and its views
files=(
  stage_times.csv:stamps/times.csv
  spares_floorplan.txt:reports/floorplan/spares.rpt
  port_leaves.txt:reports/cts/port_leaves.txt
  cts_clock.txt:reports/cts/clock.txt
  gate_enables.txt:reports/cts/gate_enables.txt
  grt_timing.txt:reports/grt/timing.txt
  drt_timing.txt:reports/drt/timing.txt
  eco_timing.txt:reports/eco/timing.txt
  cut_repair.txt:reports/eco/cut_repair.txt
  cut_check.txt:reports/eco/cut_check.txt
  worst_setup_ss.txt:reports/eco/setup.rpt
  worst_hold_ff.txt:reports/eco/hold.rpt
  spares.txt:reports/final/spares.txt
  head_select_eco.txt:reports/final/head_select_eco.txt
  head_select.txt:reports/final/head_select.txt
  spares.png:reports/final/spares.png
)
files+=(
  clock.txt:reports/final/clock.txt
  clock_levels.csv:reports/final/clock_levels.csv
  hold_buffers.txt:reports/final/hold_buffers.txt
  l_util.txt:reports/final/l_util.txt
  slvt_share.txt:reports/final/slvt_share.txt
  rules.txt:reports/final/rules.txt
  ir_requirements.txt:reports/final/ir_requirements.txt
  ir_workload.txt:reports/final/ir_workload.txt
  abstract.txt:reports/views/abstract.txt
  model.txt:reports/views/model.txt
  units.png:reports/final/units.png
  routing.png:reports/final/routing.png
  clock.png:reports/final/clock.png
)
missing=0
for entry in "${files[@]}"; do
  source=$build/${entry#*:}
  if [[ ! -s $source ]]; then
    echo "run_record: missing $source"
    missing=1
  fi
done
# the global route's last congestion table
congestion=$(awk '/Final congestion report/{found=1; block=""} found{block=block $0 "\n"} /^Total/{if (found) {last=block; found=0}} END{printf "%s", last}' \
  "$build/logs/5_grt.log")
if [[ -z $congestion ]]; then
  echo "run_record: no congestion report in $build/logs/5_grt.log"
  missing=1
fi
if (( missing )); then
  exit 1
fi
mkdir -p "$out"
for entry in "${files[@]}"; do
  cp "$build/${entry#*:}" "$out/${entry%%:*}"
done
printf '%s\n' "$congestion" > "$out/congestion.txt"
echo "run_record: ${#files[@]} excerpts and the congestion table in $out"

