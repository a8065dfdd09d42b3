#!/bin/bash
# Lane ECO fault test

set -u
build=${1:-build/stb_lane}
work=$build/eco_fault
rm -rf "$work"
mkdir -p "$work/reports"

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

# Ask 950 ps of the 1 ns tx_clk period outside the lane on one pattern output,
# which no repair can meet
cp "$build/route.odb" "$build/route.spef" "$work/"
cp "$LANE_FUNC_SDC" "$(dirname "$LANE_FUNC_SDC")/stb_lane.crossings.sdc" "$work/"
echo 'set_output_delay -clock tx_clk -max 950 [get_ports {pat_data[0]}]' >> "$work/stb_lane.func.sdc"

echo "eco_fault: running the ECO with an output that cannot meet setup"
LANE_BUILD=$work LANE_FUNC_SDC=$work/stb_lane.func.sdc LANE_THREADS=4 LANE_CORNER=SS \
  PLATFORM_DIR=$PLATFORM_DIR LANE_NETLIST=$LANE_NETLIST \
  "$PNR" -exit -no_init flow/stb_lane/eco.tcl > "$work/eco.log" 2>&1
status=$?
grep '^eco: final worst setup' "$work/eco.log"
if [ "$status" -ne 0 ] && grep -q 'eco: the final layout misses setup or hold' "$work/eco.log"; then
  echo "eco_fault: the ECO stopped on the miss, as it must"
  echo "ECO FAULT PASS"
else
  echo "eco_fault: the ECO was not stopped (exit $status), see $work/eco.log"
  echo "ECO FAULT FAIL"
  exit 1
fi
