#!/bin/bash
# Lane stitch fault test

set -u
build=${1:-build/stb_lane}
work=$build/stitch_faults
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$build/cts.odb" ]; then
  echo "stitch_faults: missing $build/cts.odb, run the lane's clock tree stage first"
  echo "0 passed, 1 failed"
  exit 1
fi
for name in PNR PLATFORM_DIR LANE_NETLIST LANE_FUNC_SDC; do
  if [ -z "${!name:-}" ]; then
    echo "stitch_faults: $name is not set, run this through make check-stitch-faults"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
export PLATFORM_DIR LANE_NETLIST LANE_FUNC_SDC
export LANE_BUILD=$work LANE_THREADS=4 LANE_CORNER=SS

# Run the stitch on the clock tree database with one seeded fault
run_case() {
  local name=$1 message=$2 expect=$3
  local log=$work/$name.log
  echo "stitch_faults: stitching with $name"
  FAULT=$name FAULT_DATABASE=$build/cts.odb "$PNR" -exit -no_init tests/scan/stitch_fault.tcl > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q -- "$message" "$log"; then
    echo "stitch_faults: $name passed as it must"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "stitch_faults: $name stopped the stitch: $(grep -m1 -- "$message" "$log")"
    passed=$((passed + 1))
  else
    echo "stitch_faults: $name ended with exit $status, not as expected, see $log"
    failed=$((failed + 1))
  fi
}

run_case none "stitch_fault: the stitch passed" pass
run_case port_load "also drives" fail
run_case dont_touch "drives scan_out\[0\] but is marked don't-touch" fail
run_case repaired "left without loads but marked don't-touch" fail

echo "stitch_faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
