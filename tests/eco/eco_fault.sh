#!/bin/bash
# Lane ECO fault test: each case runs the lane's ECO on a copy of the routed
# database with constraints that no repair can meet, and the ECO must stop

set -u
build=${1:-build/stb_lane}
work=$build/eco_fault
rm -rf "$work"

for input in "$build/route.odb" "$build/route.spef"; do
  if [ ! -f "$input" ]; then
    echo "eco_fault: missing $input, run the lane's route stage first"
    echo "ECO FAULT FAIL"
    exit 1
  fi
done
for name in PNR PLATFORM_DIR LANE_NETLIST LANE_FUNC_SDC; do
  if [ -z "${!name:-}" ]; then
    echo "eco_fault: $name is not set, run this through make check-eco-fault"
    echo "ECO FAULT FAIL"
    exit 1
  fi
done

passed=0
failed=0

# run_case NAME SDC_LINE STOP_MESSAGE RESULT_LINE
run_case() {
  local name=$1 line=$2 stop=$3 result=$4
  local dir=$work/$name
  mkdir -p "$dir/reports"
  cp "$build/route.odb" "$build/route.spef" "$dir/"
  cp "$LANE_FUNC_SDC" "$(dirname "$LANE_FUNC_SDC")/stb_lane.crossings.sdc" "$dir/"
  echo "$line" >> "$dir/stb_lane.func.sdc"
  echo "eco_fault: $name: running the ECO with: $line"
  LANE_BUILD=$dir LANE_FUNC_SDC=$dir/stb_lane.func.sdc LANE_THREADS=4 LANE_CORNER=SS \
    PLATFORM_DIR=$PLATFORM_DIR LANE_NETLIST=$LANE_NETLIST \
    "$PNR" -exit -no_init flow/stb_lane/eco.tcl > "$dir/eco.log" 2>&1
  local status=$?
  grep "^$result" "$dir/eco.log"
  if [ "$status" -ne 0 ] && grep -q "$stop" "$dir/eco.log"; then
    echo "eco_fault: $name: the ECO stopped, as it must"
    passed=$((passed + 1))
  else
    echo "eco_fault: $name: the ECO was not stopped (exit $status), see $dir/eco.log"
    failed=$((failed + 1))
  fi
}

# Ask 950 ps of the 1 ns tx_clk period outside the lane on one pattern output
run_case late_output \
  'set_output_delay -clock tx_clk -max 950 [get_ports {pat_data[0]}]' \
  'eco: the final layout misses setup or hold' 'eco: final worst setup'

# Load one net of the scan enable's tree with 120 fF of wire, which slows its
# edge to about 500 ps at SS against the cells' 320 ps. Case analysis holds
# the enable at 0 in function mode, so only a check that lets it free sees it.
run_case slow_scan_enable \
  'set_load 120 [get_nets scan_en_tree_2_6_net]' \
  'eco: the final layout breaks' 'eco: final layout,'

echo "eco_fault: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "ECO FAULT PASS"
else
  echo "ECO FAULT FAIL"
  exit 1
fi
