#!/bin/sh
# Equivalence proofs of surviving mutants

set -u
cd "$(dirname "$0")/../.."
out=${PROOF_OUT:-build/h_proof}
mkdir -p "$out"

lane_sources="rtl/stb_pkg.sv tb/models/icg_asap7.sv rtl/stb_reset_sync.sv rtl/stb_sync.sv"
lane_sources="$lane_sources rtl/stb_clock_gate.sv rtl/stb_lane_input.sv rtl/stb_lane_popcount.sv"
lane_sources="$lane_sources rtl/stb_lane_tracker.sv rtl/stb_lane_expander.sv rtl/stb_lane_profile.sv"
lane_sources="$lane_sources rtl/stb_lane_pattern_fifo.sv"

for tool in yosys yosys-abc; do
  if ! command -v $tool > /dev/null; then
    echo "mutants: $tool is missing"
    echo "MUTANTS FAIL"
    exit 1
  fi
done

# Prove one lane mutant: name, mutated file, sed change, assumption defines
prove() {
  name=$1
  file=$2
  change=$3
  defines=$4
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "mutants: $name: $file: $change"

  # Copy the lane without its concurrent assertion, which read_slang cannot take
  sed '/^  property word_latency;/,/word_latency_check:/d' rtl/stb_lane.sv > "$dir/gold_lane.sv"
  sed 's/^module stb_lane #(/module stb_lane_mutant #(/' "$dir/gold_lane.sv" > "$dir/gate_lane.sv"
  extra=""

  # Apply the change to a renamed copy of the mutated module
  if [ "$file" = rtl/stb_lane.sv ]; then
    cp "$dir/gate_lane.sv" "$dir/renamed.sv"
    sed "$change" "$dir/renamed.sv" > "$dir/gate_lane.sv"
    changed=$dir/gate_lane.sv
  else
    module=$(basename "$file" .sv)
    sed -i "s/^  $module /  ${module}_mutant /" "$dir/gate_lane.sv"
    sed "s/^module $module /module ${module}_mutant /" "$file" > "$dir/renamed.sv"
    sed "$change" "$dir/renamed.sv" > "$dir/gate_sub.sv"
    changed=$dir/gate_sub.sv
    extra=$dir/gate_sub.sv
  fi
  if cmp -s "$dir/renamed.sv" "$changed"; then
    echo "mutants: $name: the change matched nothing"
    echo "MUTANT $name FAIL"
    return 1
  fi
  diff "$dir/renamed.sv" "$changed" | sed "s/^/mutants: $name:   /"

  # Wrap both lanes in the same environment
  sed 's/^module lane_env/module lane_gold/' tests/mutants/lane_env.sv > "$dir/gold_env.sv"
  sed -e 's/^module lane_env/module lane_gate/' -e 's/^  stb_lane dut/  stb_lane_mutant dut/' \
    tests/mutants/lane_env.sv > "$dir/gate_env.sv"

  # Build the miter, clocks as free inputs, from a start of zeros
  cat > "$dir/miter.ys" <<SCRIPT
read_verilog -sv -formal $defines tests/mutants/reset_rules.sv
read_slang $defines --top lane_gold --top lane_gate $lane_sources tests/mutants/flash_rules.sv $dir/gold_lane.sv $dir/gate_lane.sv $extra $dir/gold_env.sv $dir/gate_env.sv
proc
chformal -lower
chformal -assert -remove
setundef -undriven -zero
opt_clean
miter -equiv -flatten -make_assert lane_gold lane_gate lane_miter
hierarchy -top lane_miter
setundef -zero -init
clk2fflogic
setundef -undriven -zero
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $dir/miter.aig
SCRIPT
  if ! timeout 600 yosys -q -l "$dir/miter.log" -s "$dir/miter.ys" > /dev/null 2>&1; then
    echo "mutants: $name: the miter did not build, see $dir/miter.log"
    echo "MUTANT $name FAIL"
    return 1
  fi

  # Look for a short counterexample first
  timeout 300 yosys-abc -c "read_aiger $dir/miter.aig; fold; bmc3 -F 48 -T 120" > "$dir/search.log" 2>&1
  if grep -q 'was asserted in frame' "$dir/search.log"; then
    grep 'was asserted in frame' "$dir/search.log" | sed "s/^/mutants: $name:   /"
    echo "MUTANT $name FAIL"
    return 1
  fi

  # Merge the equal registers under the assumptions, then fold the assumptions in
  timeout 900 yosys-abc -c "read_aiger $dir/miter.aig; print_stats; scorr -c; print_stats; fold; print_stats; write_aiger $dir/reduced.aig" > "$dir/reduce.log" 2>&1
  if ! [ -s "$dir/reduced.aig" ]; then
    echo "mutants: $name: the reduction did not finish, see $dir/reduce.log"
    echo "MUTANT $name FAIL"
    return 1
  fi
  grep 'i/o' "$dir/reduce.log" | sed 's/\x1b\[[0-9;]*m//g; s/  */ /g' | sed "s/^/mutants: $name:   /"

  # Prove what remains: a plain SAT call without registers, else PDR
  if grep 'i/o' "$dir/reduce.log" | tail -1 | grep -q 'lat = *0 '; then
    timeout 900 yosys-abc -c "read_aiger $dir/reduced.aig; iprove" > "$dir/prove.log" 2>&1
    verdict=$(grep -c '^UNSATISFIABLE' "$dir/prove.log")
  else
    timeout 900 yosys-abc -c "read_aiger $dir/reduced.aig; pdr -T 600" > "$dir/prove.log" 2>&1
    verdict=$(grep -c '^Property proved' "$dir/prove.log")
  fi
  tail -1 "$dir/prove.log" | sed "s/^/mutants: $name:   /"
  if [ "$verdict" -eq 1 ]; then
    echo "MUTANT $name PASS"
    return 0
  fi
  echo "MUTANT $name FAIL"
  return 1
}

# Show that a caught mutant fails with a counterexample: name, mutated file, sed change, defines
refute() {
  if prove "$@" > "$out/$1.txt" 2>&1; then
    cat "$out/$1.txt"
    echo "mutants: $1 was proved equivalent, so the proof is blind"
    return 1
  fi
  cat "$out/$1.txt"
  if ! grep -q 'was asserted in frame' "$out/$1.txt"; then
    echo "mutants: $1 failed without a counterexample"
    return 1
  fi
  echo "mutants: $1 fails as expected"
}

status=0

# Lane reset rules, flash protocol and functional mode, from the specification
rules="-DTX_RESET_LENGTH -DCORE_RESET_LENGTH -DRESET_OVERLAP=40 -DCLOCK_RATE=2 -DFLASH_PROTOCOL -DFUNCTIONAL_MODE"

if [ "${1:-}" = open ]; then
  # Lane 90: sending not cleared by a tx_clk reset
  prove lane90 rtl/stb_lane_pattern_fifo.sv \
    's/^    if (!tx_rst_n)$/    if (!1'"'"'b1)/' "$rules" || status=1

  # Top 98, a head word that is not first-of-flash sent once four words are in
  refute top98 rtl/stb_lane_pattern_fifo.sv \
    's/^        send = sending;/        send = enough;/' "$rules" || status=1
else
  # Lane 96 and 104: flash gate held open
  prove lane96 rtl/stb_lane.sv \
    's/\.enable((pb_valid \& pb_first) | ~core_reset_n)/.enable(1'"'"'b1)/' -DHELD_SETTINGS || status=1
  prove lane104 rtl/stb_lane.sv \
    's/\.enable((pb_valid \& pb_first) | ~core_reset_n)/.enable((pb_valid \& pb_first) | 1'"'"'b1)/' \
    -DHELD_SETTINGS || status=1

  # Lane 92, the FIFO writes when no word is valid
  refute lane92 rtl/stb_lane_pattern_fifo.sv \
    's/^  assign written = write_valid \& ~dropped;/  assign written = ~write_valid \& ~dropped;/' \
    -DHELD_SETTINGS || status=1
fi

if [ $status -eq 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL"
fi
exit $status
