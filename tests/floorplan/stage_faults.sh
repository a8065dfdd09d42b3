#!/bin/bash
# Top stage fault test

set -u
build=${1:-build/stb_top}
work=$build/faults
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

for input in "$build/floorplan.odb" "$build/place.odb"; do
  if [ ! -f "$input" ]; then
    echo "stage_faults: missing $input, run the top's place stage first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Take the stage's environment from make
for name in PNR PLATFORM_DIR SYNTH_NETLIST LANE_LEF LANE_LIB; do
  if [ -z "${!name:-}" ]; then
    echo "stage_faults: $name is not set, run this through make check-stage-faults"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
export PLATFORM_DIR SYNTH_NETLIST LANE_LEF LANE_LIB
export NUM_CORES=4
export TOP_FLOW=flow/stb_top

# Record one case (name, expected message, log, exit status)
expect_failure() {
  local name=$1 message=$2 log=$3 status=$4
  if [ "$status" -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "stage_faults: $name stopped the stage: $(grep -m1 -- "$message" "$log")"
    passed=$((passed + 1))
  else
    echo "stage_faults: $name was not caught (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Run placement on constraints with one seeded fault
run_constraint_case() {
  local name=$1 message=$2 edit=$3
  local dir=$work/$name
  mkdir -p "$dir"
  cp "$build/floorplan.odb" "$dir/"
  cp constraints/stb_top.func.sdc constraints/stb_top.crossings.sdc "$dir/"
  sed -i -E "$edit" "$dir/stb_top.func.sdc"
  echo "stage_faults: placing with $name"
  RESULTS_DIR=$dir SDC_FILE=$dir/stb_top.func.sdc "$PNR" -exit flow/stb_top/place.tcl > "$dir/place.log" 2>&1
  expect_failure "$name" "$message" "$dir/place.log" $?
}

# Run the clock tree stage on constraints with one seeded fault
run_clock_case() {
  local name=$1 message=$2 edit=$3
  local dir=$work/$name
  mkdir -p "$dir"
  cp "$build/place.odb" "$dir/"
  cp constraints/stb_top.func.sdc constraints/stb_top.crossings.sdc "$dir/"
  sed -i -E "$edit" "$dir/stb_top.func.sdc"
  echo "stage_faults: building clock trees with $name"
  RESULTS_DIR=$dir SDC_FILE=$dir/stb_top.func.sdc "$PNR" -exit flow/stb_top/cts.tcl > "$dir/cts.log" 2>&1
  expect_failure "$name" "$message" "$dir/cts.log" $?
}

# Seed a fault into the placed database and run the stage's checks
run_layout_case() {
  local name=$1 message=$2
  local dir=$work/$name
  mkdir -p "$dir"
  echo "stage_faults: checking with $name"
  RESULTS_DIR=$dir SDC_FILE=constraints/stb_top.func.sdc FAULT=$name FAULT_DATABASE=$build/place.odb \
    "$PNR" -exit tests/floorplan/stage_fault.tcl > "$dir/check.log" 2>&1
  expect_failure "$name" "$message" "$dir/check.log" $?
}

run_constraint_case unmatched_constraint "match nothing" '$a set_false_path -to [get_pins u_no_such_cell/D]'
run_constraint_case unconstrained_endpoint "untimed" 's/\{reg_ack reg_rdata\*\}/{reg_rdata*}/'
run_clock_case late_source "a padded branch reaches" '$a set_clock_latency -source 60 [get_clocks core_clk]'
run_layout_case macro_overlap "checks: macros .* overlap"
run_layout_case macro_outside "outside the die"
run_layout_case cell_overlap "ERROR DPL-0033"
run_layout_case open_supply "not connected"

echo "stage_faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
