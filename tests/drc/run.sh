#!/bin/bash
# Bank pin edge markers of drc runs

set -uo pipefail

cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
here=tests/drc
python=${PYTHON_EXE:-python3}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
layout=${DEF:-build/stb_top/final.def}
lane_lef=${LANE_LEF:-build/stb_lane/views/stb_lane.lef}
work=${WORK:-build/drcwork/check}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(build/signoff/stb_top)
fi

passed=0
failed=0
missed=()

lefs=()
for lef in "$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
  "$platform/lef/fakeram_256x64.lef" "$lane_lef"; do
  lefs+=(--lef "$lef")
done

rm -rf "$work"
mkdir -p "$work"
echo "drc banks: layout $layout, $(sha256sum "$layout" 2>/dev/null | cut -c1-16 || echo missing)"

record() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ]; then
    echo "drc banks: $name passed: $(tail -n 1 "$log")"
    passed=$((passed + 1))
  else
    echo "drc banks: $name FAILED: $(tail -n 1 "$log")"
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

# Place each run's markers, first counting the pins' own access wires as
# routed metal, then accepting them
for run in "${runs[@]}"; do
  label=$(basename "$run")
  echo "drc banks: reading $run"
  "$python" "$here/bank_markers.py" "$run" --def "$layout" "${lefs[@]}" >"$work/$label.strict.log" 2>&1
  record "$label strict" $? "$work/$label.strict.log"
  "$python" "$here/bank_markers.py" "$run" --def "$layout" "${lefs[@]}" --allow-flush-access >"$work/$label.log" 2>&1
  record "$label" $? "$work/$label.log"
  sed -n '/summary/,/other routed metal/p' "$work/$label.log"
done

# Join the pin sites that the runs marked
sites=$(grep -h '^site ' "$work"/*.log | sort -u | wc -l)
expected=$(grep -h 'sites$' "$work"/*.log | head -n 1 | sed 's/.*placed, //')
echo "drc banks: pin sites with markers over ${#runs[@]} runs: $sites, of ${expected:-unknown} in the abstracts"

# List the windows that the runs covered
echo "drc banks: windows of ${#runs[@]} runs"
window_options=()
if [ -n "${COVERED:-}" ]; then
  window_options+=(--covered "$COVERED")
fi
window_options+=(--write-covered "$work/covered.txt")
"$python" "$here/drc_windows.py" "${runs[@]}" --def "$layout" --rule M4.S.2 "${window_options[@]}" >"$work/windows.log" 2>&1
record windows $? "$work/windows.log"
grep -v "^  not covered" "$work/windows.log" | grep "union\|windows (\|earlier runs" || true

# Bad copies must fail, each for its own reason
echo "drc banks: checking that bad copies fail"
"$python" "$here/bad_inputs.py" "${runs[0]}" --def "$layout" "${lefs[@]}" --out "$work/bad" >"$work/bad_inputs.log" 2>&1
if [ $? -ne 0 ]; then
  echo "drc banks: cannot make the bad copies: $(tail -n 1 "$work/bad_inputs.log")"
  failed=$((failed + 1))
  missed+=("bad copies")
fi

expect_fail() {
  local name=$1 message=$2
  shift 2
  "$@" >"$work/bad/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$message" "$work/bad/$name.log"; then
    echo "drc banks: the $name copy fails as it must: $(grep -m1 -- "$message" "$work/bad/$name.log")"
    passed=$((passed + 1))
  else
    echo "drc banks: the $name copy was not caught (exit $status), see $work/bad/$name.log"
    failed=$((failed + 1))
    missed+=("bad copy $name")
  fi
}
expect_fail foreign_wire "other routed metal within" \
  "$python" "$here/bank_markers.py" "$work/bad/foreign_wire" --def "$work/bad/foreign_wire.def" "${lefs[@]}" --allow-flush-access
expect_fail moved_marker "outside one bank's abstract" \
  "$python" "$here/bank_markers.py" "$work/bad/moved_marker" --def "$layout" "${lefs[@]}" --allow-flush-access
expect_fail garbled "cannot read" \
  "$python" "$here/bank_markers.py" "$work/bad/garbled" --def "$layout" "${lefs[@]}" --allow-flush-access
expect_fail no_report "missing" \
  "$python" "$here/bank_markers.py" "$work/bad/no_report" --def "$layout" "${lefs[@]}" --allow-flush-access
expect_fail other_layout "is not the layout that the run judged" \
  "$python" "$here/bank_markers.py" "${runs[0]}" --def "$work/bad/foreign_wire.def" "${lefs[@]}" --allow-flush-access

expect_fail stray_marker "which no window layout of the run covers" \
  "$python" "$here/drc_windows.py" "$work/bad/stray_marker" --def "$layout" --rule M4.S.2

# A list of covered windows from another layout must be refused
mkdir -p "$work/bad"
printf 'layout 0000000000000000\ncovered 0 1 2\n' >"$work/bad/stale_covered.txt"
expect_fail stale_covered "not of this one" \
  "$python" "$here/drc_windows.py" "${runs[0]}" --def "$layout" --covered "$work/bad/stale_covered.txt"

if [ ${#missed[@]} -gt 0 ]; then
  echo "drc banks: missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
