#!/bin/bash
# Core reset against the next flash's write pointer, and the intake's write
# pointer clear against the first transfer after it, on the routed top

set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$root/build/reset_window
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
bound=800

fail() {
  echo "window: $*"
  echo "WINDOW FAIL"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
for file in build/stb_top/final.def build/stb_top/final.spef build/stb_lane/views/stb_lane.lef; do
  [ -s "$file" ] || fail "$file is missing"
done

# Time one corner with the given constraints
measure() {
  local corner=$1
  local sdc=$2
  local log=$3
  PLATFORM_DIR=$platform WINDOW_CORNER=$corner WINDOW_RESET_BOUND=$bound \
    WINDOW_LANE_LIB=$root/build/stb_lane/views/stb_lane_$corner.lib \
    WINDOW_LANE_LEF=$root/build/stb_lane/views/stb_lane.lef \
    WINDOW_DEF=$root/build/stb_top/final.def WINDOW_SPEF=$root/build/stb_top/final.spef \
    WINDOW_SDC=$sdc openroad -no_init -no_splash -threads 4 -exit "$root/tests/resets/window.tcl" >"$log" 2>&1
  grep '^window:' "$log" | sed 's/^window: /window:   /'
  grep -q "^WINDOW $corner " "$log" || { tail -5 "$log"; fail "no figures at $corner"; }
}

# Return the lead that the layout needs at one corner
layout_lead() {
  awk '/^WINDOW / {print $3}' "$1"
}

# Return the smallest intake clear margin at one corner, or nothing
clear_margin() {
  awk '/^CLEAR / && NF == 5 {m = $3; if ($4 < m) m = $4; if ($5 < m) m = $5; print m}' "$1"
}

# Measure both corners, and fail where a positive lead can lose the next flash
failed=0
for corner in SS FF; do
  echo "window: $corner"
  measure $corner "$root/constraints/stb_top.func.sdc" "$build/$corner.log"
  lead=$(layout_lead "$build/$corner.log")
  if awk -v lead="$lead" 'BEGIN { exit !(lead > 0) }'; then
    echo "window: at $corner a core reset up to $lead ps ahead of the next flash's first transfer can lose it"
    failed=1
  fi
  margin=$(clear_margin "$build/$corner.log")
  [ -n "$margin" ] || fail "no intake clear margins at $corner"
  if ! awk -v margin="$margin" 'BEGIN { exit !(margin > 0) }'; then
    echo "window: at $corner the read side of the intake can miss a write pointer clear (margin $margin ps)"
    failed=1
  fi
done

# Delay the reset by 400 ps in a copy of the constraints, which must fail
echo "window: checking that a reset input 400 ps late is caught"
{
  echo "source $root/constraints/stb_top.func.sdc"
  echo "set_input_delay -clock core_clk 400 [get_ports core_rst_n]"
} >"$build/late.sdc"
measure FF "$build/late.sdc" "$build/late.log"
late=$(layout_lead "$build/late.log")
if ! awk -v lead="$late" 'BEGIN { exit !(lead > 0) }'; then
  echo "window: the late reset was not caught"
  failed=1
fi

# Run rast_clk at 1.0 GHz in another copy, which leaves the pointer's 0 too
# short for the core side and must fail the intake clear
echo "window: checking that a rast_clk of 1.0 GHz is caught"
{
  echo "source $root/constraints/stb_top.func.sdc"
  echo "create_clock -name rast_clk -period 1000 [get_ports rast_clk]"
} >"$build/fast.sdc"
measure FF "$build/fast.sdc" "$build/fast.log"
fast=$(clear_margin "$build/fast.log")
if [ -z "$fast" ] || ! awk -v margin="$fast" 'BEGIN { exit !(margin <= 0) }'; then
  echo "window: the short write pointer clear was not caught"
  failed=1
fi

[ $failed -eq 0 ] || fail "see $build"
echo "WINDOW PASS"
