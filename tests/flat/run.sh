#!/bin/bash
# Flat timing of the routed top with its lanes

set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$root/build/flat
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
clock_build=$root/build/targets/clock_top
rm -rf "$build"
mkdir -p "$build"

# Take the netlists and wires that the clock script wrote from the final layouts
for file in stb_top.v stb_lane.v level.spef lane.spef; do
  if [ ! -s "$clock_build/$file" ]; then
    echo "flat: $clock_build/$file is missing, run tests/targets/clock_run.sh top first"
    echo "FLAT FAIL"
    exit 1
  fi
  cp "$clock_build/$file" "$build/$file"
done

# Refuse files that the clock script wrote from other layouts
for level in stb_top stb_lane; do
  if ! cmp -s "$clock_build/$level.def" "$root/build/$level/final.def"; then
    echo "flat: $clock_build/$level.def is not build/$level/final.def, run tests/targets/clock_run.sh top first"
    echo "FLAT FAIL"
    exit 1
  fi
done

# List the cells of a corner
corner_liberty() {
  local corner=$1
  local files=""
  for flavour in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib* 2>/dev/null | head -1)
      [ -n "$file" ] || { echo "flat: no $group $flavour $corner Liberty" >&2; return 1; }
      files="$files $file"
    done
  done
  echo "$files $platform/lib/NLDM/fakeram_256x64.lib"
}

# Time one mode at one corner
run_one() {
  local mode=$1 corner=$2 sdc=$3 log=$4
  local liberty
  liberty=$(corner_liberty "$corner") || return 1
  FLAT_LIBERTY="$liberty" FLAT_NETLISTS="$build/stb_top.v $build/stb_lane.v" FLAT_SDC=$sdc \
    FLAT_TOP_SPEF=$build/level.spef FLAT_LANE_SPEF=$build/lane.spef FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LANE_CROSSINGS=$root/constraints/stb_lane.crossings.sdc \
    sta -no_init -no_splash -threads 4 -exit "$root/tests/flat/flat_timing.tcl" >"$log" 2>&1
}

# Time both modes at the slow and the fast corner
failed=0
for mode in func shift; do
  for corner in SS FF; do
    log=$build/$mode.$corner.log
    echo "flat: timing $mode at $corner"
    run_one $mode $corner "$root/constraints/stb_top.$mode.sdc" "$log"
    status=$?
    grep '^flat:\|^FLAT' "$log" || { tail -5 "$log"; status=1; }
    [ $status -eq 0 ] || failed=1
  done
done

# Halve the core clock period in a copy, which must fail setup
echo "flat: checking that a 500 ps core clock fails"
{
  echo "source $root/constraints/stb_top.func.sdc"
  echo "create_clock -name core_clk -period 500 [get_ports core_clk]"
} >"$build/fast.sdc"
if run_one func SS "$build/fast.sdc" "$build/fast.log"; then
  echo "flat: the 500 ps copy passed, so the check sees nothing"
  failed=1
else
  grep '^flat:' "$build/fast.log" | tail -1
fi

if [ $failed -eq 0 ]; then
  echo "FLAT PASS"
  exit 0
fi
echo "FLAT FAIL"
exit 1
