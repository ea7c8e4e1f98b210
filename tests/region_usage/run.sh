#!/usr/bin/env bash
# scripts/region_usage.py must give its table on a build's own files and fail on broken ones;
# run from the repository root.
# Usage: tests/region_usage/run.sh GRT.odb ROUTE.guide GRT.log
set -uo pipefail
database=${1:?global-route database}
guides=${2:?route.guide}
log=${3:?grt stage log}
work=${MOC_REGION_USAGE:-build/region_usage}
mkdir -p "$work"
py=(openroad -python -no_init -no_splash)
missed=0

"${py[@]}" scripts/region_usage.py "$database" "$guides" --log "$log" --out "$work/good.txt" > "$work/good.log" 2>&1
code=$?
if [[ $code -eq 0 ]] && grep -q "^crossing  *M7 " "$work/good.txt" && grep -q "^Total " "$work/good.txt"; then
  echo "good: table written ($(grep -cE "^ring_channel_[0-9]+ +M[0-9] " "$work/good.txt") ring channel rows)"
else
  echo "good: NO TABLE (exit $code), see $work/good.log"
  missed=1
fi

# broken input, expected message
expect_fail() {
  local name=$1 expected=$2
  shift 2
  "${py[@]}" scripts/region_usage.py "$@" --out "$work/$name.txt" > "$work/$name.log" 2>&1
  local code=$?
  if [[ $code -ne 0 ]] && grep -q "^region_usage: FAIL: .*$expected" "$work/$name.log"; then
    echo "$name: fails ($(grep "^region_usage: FAIL" "$work/$name.log"))"
  else
    echo "$name: NOT CAUGHT (exit $code), see $work/$name.log"
    missed=1
  fi
}

# cut inside a box line, as a write stopped part way
head -c "$(( $(stat -c %s "$guides") / 2 ))" "$guides" > "$work/truncated.guide"
expect_fail truncated_guide "unparsed guide line" "$database" "$work/truncated.guide" --log "$log"
# cut at a line end: the last net has no closing bracket
last=$(head -n 1000 "$guides" | grep -n '^)$' | tail -1 | cut -d: -f1)
head -n $(( last - 1 )) "$guides" > "$work/unclosed.guide"
expect_fail unclosed_guide "ends inside the guides of net" "$database" "$work/unclosed.guide" --log "$log"
sed '5s/ M[0-9]$/ M99/' "$guides" | head -n 200 > "$work/layer.guide"
expect_fail unknown_layer "bad guide box" "$database" "$work/layer.guide" --log "$log"
expect_fail missing_guide "does not exist" "$database" "$work/none.guide" --log "$log"
expect_fail missing_database "does not exist" "$work/none.odb" "$guides" --log "$log"
grep -v "Final congestion report" "$log" > "$work/no_report.log"
expect_fail no_report "no 'Final congestion report'" "$database" "$guides" --log "$work/no_report.log"

# a region narrower than a track pitch
cat > "$work/zero_tracks.py" <<'EOF'
import sys
sys.path.insert(0, "scripts")
import region_usage
block = region_usage.read_block(sys.argv[1])
layer = region_usage.layers_of(block)["M7"]
x = layer.tracks[10] + 1
try:
    region_usage.count_tracks(region_usage.Region("narrow", x, 0, x + 10, 1000), layer, [])
except region_usage.Unreadable as error:
    print(f"region_usage: FAIL: {error}")
else:
    print("counted")
EOF
"${py[@]}" "$work/zero_tracks.py" "$database" > "$work/zero_tracks.log" 2>&1
if grep -q "^region_usage: FAIL: region narrow has no M7 track" "$work/zero_tracks.log"; then
  echo "zero_tracks: fails ($(grep "^region_usage: FAIL" "$work/zero_tracks.log"))"
else
  echo "zero_tracks: NOT CAUGHT, see $work/zero_tracks.log"
  missed=1
fi
exit $missed
