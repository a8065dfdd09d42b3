#!/bin/bash
# Scan shift test of one level

set -uo pipefail

level=${1:-}
case $level in
  lane) top=stb_lane ;;
  top) top=stb_top ;;
  *)
    echo "usage: [SCAN_STAGE=place|cts|final] tests/scan/run.sh lane|top" >&2
    exit 2
    ;;
esac

cd "$(dirname "$0")/../.."
root=$PWD
here=$root/tests/scan
stage=${SCAN_STAGE:-place}
build=$root/build/scan/${level}_$stage
seed=${SCAN_SEED:-1}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=$platform/verilog/stdcell
lane_netlist=${LANE_NETLIST:-$root/build/stb_lane/$stage.v}
lane_lef=${LANE_LEF:-$root/build/stb_lane/views/stb_lane.lef}
top_netlist=${TOP_NETLIST:-$root/build/stb_top/$stage.v}
top_def=${TOP_DEF:-$root/build/stb_top/$stage.def}

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

rm -rf "$build"
mkdir -p "$build/netlist" "$build/models"

# Snapshot the netlists, since the layout may be rebuilt meanwhile
echo "scan: reading the $level netlist of the $stage stage"
[ -s "$lane_netlist" ] || fail "no lane netlist $lane_netlist"
cp "$lane_netlist" "$build/netlist/stb_lane.v"
netlists=("$build/netlist/stb_lane.v")
if [ "$level" = top ] && [ -s "$top_netlist" ]; then
  cp "$top_netlist" "$build/netlist/stb_top.v"
  netlists=("$build/netlist/stb_top.v" "${netlists[@]}")
elif [ "$level" = top ]; then

  # Write the top netlist from its layout, since placement writes none
  [ -s "$top_def" ] || fail "no top layout $top_def"
  [ -s "$lane_lef" ] || fail "no lane abstract $lane_lef"
  cp "$top_def" "$build/netlist/stb_top.def"
  PLATFORM_DIR=$platform SCAN_EXTRA_LEFS=$lane_lef SCAN_DEF=$build/netlist/stb_top.def \
    SCAN_VERILOG=$build/netlist/stb_top.v \
    openroad -no_init -no_splash -threads 4 -exit "$here/def_to_verilog.tcl" >"$build/netlist/def.log" 2>&1 \
    || fail "cannot write the top netlist, see $build/netlist/def.log"
  netlists=("$build/netlist/stb_top.v" "${netlists[@]}")
fi

# Copy the kit's cell models for every Vt, with a 10 ps delay on each flop's
# output. Clock gates and buffers have no delay here, so the delay keeps a
# flop behind them from taking its neighbor's new value in the same shift.
# The kit's files repeat the same primitives, which go once into a file of
# their own.
echo "scan: preparing cell models in $build/models"
for file in AO INVBUF OA SIMPLE SEQ; do
  source_file=$(ls "$cells"/asap7sc7p5t_${file}_RVT_*.v 2>/dev/null | head -1)
  [ -n "$source_file" ] || fail "no $file cell models in $cells"
  awk -v primitives="$build/models/primitives.v" '
    BEGIN {
      while ((getline line < primitives) > 0)
        if (line ~ /^primitive/) { split(line, words, /[ (]+/); seen[words[2]] = 1 }
      close(primitives)
    }
    /^primitive/ { inside = 1; split($0, words, /[ (]+/); name = words[2]; block = "" }
    inside {
      block = block $0 "\n"
      if (/^endprimitive/) {
        if (!(name in seen)) printf "%s", block >> primitives
        seen[name] = 1
        inside = 0
      }
      next
    }
    /^module ICGx1_ASAP7_75t_R / { skip = 1 }
    !skip { print }
    skip && /^endmodule/ { skip = 0 }
  ' "$source_file" | sed -E 's/^(\s*buf) \((QN?),/\1 #(0.01) (\2,/' >"$build/models/${file}_R.v"
  for flavour in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$build/models/${file}_R.v" >"$build/models/${file}_${flavour}.v"
  done
done
cp "$cells/empty.v" "$build/models/empty_R.v" || fail "no physical cell stubs in $cells"
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$cells/empty.v" >"$build/models/empty_${flavour}.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$root/tb/models/icg_asap7.sv" >"$build/models/icg_${flavour}.sv"
done

# Shift through the chains of one netlist (name, chain list, netlists)
shift_run() {
  local name=$1
  local chains=$2
  shift 2
  local dir=$build/$name
  mkdir -p "$dir"
  cp "$chains" "$dir/chains.svh"
  {
    echo "+incdir+$dir"
    echo "$build/models/primitives.v"
    ls "$build"/models/*_*.v "$build"/models/*.sv
    echo "$root/tb/models/icg_asap7.sv"
    echo "$root/tb/models/fakeram_256x64.sv"
    printf '%s\n' "$@"
    echo "$here/scan_shifter.sv"
    echo "$here/scan_${level}_tb.sv"
  } >"$dir/files.f"
  echo "scan: shifting through $name, log in $dir/sim.log"
  "$root/tools/sim_netlist.sh" "$dir/files.f" "scan_${level}_tb" "$seed" >"$dir/sim.log" 2>&1
  local status=$?
  grep '^scan:' "$dir/sim.log"
  if [ $status -ne 0 ]; then
    tail -5 "$dir/sim.log" | grep -v '^scan:'
    return 1
  fi
  grep -q '^scan: [0-9]* passed, 0 failed$' "$dir/sim.log"
}

# Trace and shift the netlist as it was written
echo "scan: tracing the chains of $top"
python3 "$here/scan_chains.py" trace --top "$top" --svh "$build/chains.svh" "${netlists[@]}" \
  | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}
shift_run intact "$build/chains.svh" "${netlists[@]}"
shift_status=$?

# Move one SI pin to another chain's flop in a copy, which both checks must refuse
echo "scan: breaking a chain in a copy of the $top netlist"
mkdir -p "$build/broken"
python3 "$here/scan_chains.py" break --top "$top" --output "$build/broken/$top.v" "${netlists[0]}" \
  || fail "cannot break a chain in the copy"
broken_netlists=("$build/broken/$top.v" "${netlists[@]:1}")
python3 "$here/scan_chains.py" trace --top "$top" --svh "$build/broken/chains.svh" "${broken_netlists[@]}" \
  | tee "$build/broken/trace.log"
broken_trace_status=${PIPESTATUS[0]}
shift_run broken "$build/chains.svh" "${broken_netlists[@]}"
broken_shift_status=$?

# Sum up
failed=0
[ $trace_status -eq 0 ] || { echo "scan: the trace of $top found faults"; failed=1; }
[ $shift_status -eq 0 ] || { echo "scan: the shift through $top failed"; failed=1; }
if [ $broken_trace_status -eq 0 ] || ! grep -q '^trace: chain 0 FAULT' "$build/broken/trace.log"; then
  echo "scan: the trace missed the broken chain"
  failed=1
fi
if [ $broken_shift_status -eq 0 ] || ! grep -q '^scan: chain 0 FAIL' "$build/broken/sim.log"; then
  echo "scan: the shift missed the broken chain"
  failed=1
fi
if [ $failed -eq 0 ]; then
  echo "scan: $top intact passes, broken copy fails in trace and shift"
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL"
exit 1
