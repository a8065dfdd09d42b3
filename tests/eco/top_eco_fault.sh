#!/bin/bash
# Top ECO fault test: each case runs the top's ECO on a copy of the routed
# database with constraints that no repair can meet, and the ECO must stop

set -u
build=${1:-build/stb_top}
work=$build/eco_fault
rm -rf "$work"

for input in "$build/route.odb" "$build/route.spef"; do
  if [ ! -f "$input" ]; then
    echo "top_eco_fault: missing $input, run the top's route stage first"
    echo "TOP ECO FAULT FAIL"
    exit 1
  fi
done
for name in PNR PLATFORM_DIR SYNTH_NETLIST SHIFT_SDC_FILE LANE_LEF LANE_LIB; do
  if [ -z "${!name:-}" ]; then
    echo "top_eco_fault: $name is not set, run this through make check-top-eco-fault"
    echo "TOP ECO FAULT FAIL"
    exit 1
  fi
done
export PLATFORM_DIR SYNTH_NETLIST SHIFT_SDC_FILE LANE_LEF LANE_LIB
export NUM_CORES=4

passed=0
failed=0

# run_case NAME SDC_LINE STOP_MESSAGE
run_case() {
  local name=$1 line=$2 stop=$3
  local dir=$work/$name
  mkdir -p "$dir/reports"
  cp "$build/route.odb" "$build/route.spef" "$dir/"
  cp constraints/stb_top.func.sdc constraints/stb_top.crossings.sdc "$dir/"
  echo "$line" >> "$dir/stb_top.func.sdc"
  echo "top_eco_fault: $name: running the ECO with: $line"
  RESULTS_DIR=$dir SDC_FILE=$dir/stb_top.func.sdc "$PNR" -exit flow/stb_top/eco.tcl > "$dir/eco.log" 2>&1
  local status=$?
  grep '^eco: final layout,' "$dir/eco.log"
  if [ "$status" -ne 0 ] && grep -q "$stop" "$dir/eco.log"; then
    echo "top_eco_fault: $name: the ECO stopped, as it must"
    passed=$((passed + 1))
  else
    echo "top_eco_fault: $name: the ECO was not stopped (exit $status), see $dir/eco.log"
    failed=$((failed + 1))
  fi
}

# Ask 990 ps of the 1 ns core_clk period outside the top on one output
run_case late_output \
  'set_output_delay {*}$reference(core_clk) -max 990 [get_ports flash_last]' \
  'eco: the final layout misses setup or hold'

# Load the nets of the scan enable's tree with 2 pF of wire each, more than any
# buffer may drive. The pattern takes whatever names the tree builder gave them.
run_case heavy_scan_enable \
  'set_load 2000 [get_nets scan_en_tree_*_net]' \
  'eco: the final layout breaks'

echo "top_eco_fault: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "TOP ECO FAULT PASS"
else
  echo "TOP ECO FAULT FAIL"
  exit 1
fi
