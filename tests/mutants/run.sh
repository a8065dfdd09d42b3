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

# Build a lane and a mutant side by side in one unit: name, mutated file or none, sed change,
# defines, tracker (rtl, stub or model), pattern FIFO (rtl or observer)
pair() {
  name=$1
  file=$2
  change=$3
  defines=$4
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "mutants: $name: $file: $change"

  sed '/^  property word_latency;/,/word_latency_check:/d' rtl/stb_lane.sv > "$dir/gold_lane.sv"
  sed 's/^module stb_lane #(/module stb_lane_mutant #(/' "$dir/gold_lane.sv" > "$dir/gate_lane.sv"
  extra=""

  # Apply the change to a renamed copy of the mutated module
  if [ "$file" = rtl/stb_lane.sv ]; then
    cp "$dir/gate_lane.sv" "$dir/renamed.sv"
    sed "$change" "$dir/renamed.sv" > "$dir/gate_lane.sv"
    changed=$dir/gate_lane.sv
  elif [ "$file" != none ]; then
    module=$(basename "$file" .sv)
    sed -i "s/^  $module /  ${module}_mutant /" "$dir/gate_lane.sv"
    sed "s/^module $module /module ${module}_mutant /" "$file" > "$dir/renamed.sv"
    sed "$change" "$dir/renamed.sv" > "$dir/gate_sub.sv"
    changed=$dir/gate_sub.sv
    extra=$dir/gate_sub.sv
  fi
  if [ "$file" != none ]; then
    if cmp -s "$dir/renamed.sv" "$changed"; then
      echo "mutants: $name: the change matched nothing"
      return 1
    fi
    diff "$dir/renamed.sv" "$changed" | sed "s/^/mutants: $name:   /"
  fi

  # Pick the tracker of the unit
  case $5 in
    stub) tracker_file=tests/mutants/tracker_stub.sv ;;
    model)
      sed "$tracker_model" rtl/stb_lane_tracker.sv > "$dir/tracker_model.sv"
      tracker_file=$dir/tracker_model.sv ;;
    *) tracker_file=rtl/stb_lane_tracker.sv ;;
  esac

  # Pick the pattern FIFO of the unit
  if [ "$6" = observer ]; then
    fifo_file=tests/mutants/fifo_observer.sv
  else
    fifo_file=rtl/stb_lane_pattern_fifo.sv
  fi

  # Build the unit, clocks as free inputs, from a start of zeros
  cat > "$dir/pair.ys" <<SCRIPT
read_verilog -sv -formal $defines tests/mutants/reset_rules.sv tests/mutants/reset_trace.sv
read_slang $defines --top lane_pair $unit_sources $tracker_file $fifo_file tests/mutants/flash_rules.sv $dir/gold_lane.sv $dir/gate_lane.sv $extra tests/mutants/lane_pair.sv
proc
chformal -lower
flatten
setundef -anyseq w:*_free %ci1
setundef -undriven -zero
setundef -zero -init
clk2fflogic
setundef -undriven -zero
opt -fast
write_rtlil $dir/pair.il
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $dir/pair.map $dir/pair.aig
SCRIPT
  if ! timeout 900 yosys -q -l "$dir/pair.log" -s "$dir/pair.ys" > /dev/null 2>&1; then
    echo "mutants: $name: the unit did not build, see $dir/pair.log"
    return 1
  fi

  # Merge the equal registers under the assumptions, unless a counterexample is
  # expected, then fold the assumptions in
  merge="scorr -c; print_stats;"
  [ "$reduce" = yes ] || merge=""
  timeout 900 yosys-abc -c "read_aiger $dir/pair.aig; print_stats; $merge fold; print_stats; write_aiger $dir/reduced.aig" > "$dir/reduce.log" 2>&1
  if ! [ -s "$dir/reduced.aig" ]; then
    echo "mutants: $name: the reduction did not finish, see $dir/reduce.log"
    return 1
  fi
  grep 'i/o' "$dir/reduce.log" | sed 's/\x1b\[[0-9;]*m//g; s/  */ /g' | sed "s/^/mutants: $name:   /"
}

# Search a built unit for a counterexample: name, frames, seconds
search() {
  timeout $(($3 + 60)) yosys-abc -c "read_aiger $out/$1/reduced.aig; bmc3 -F $2 -T $3" > "$out/$1/search.log" 2>&1
  if grep -q 'was asserted in frame' "$out/$1/search.log"; then
    grep 'was asserted in frame' "$out/$1/search.log" | sed "s/^/mutants: $1:   /"
    return 1
  fi
  reached=$(sed -n 's/.*No output asserted in \([0-9]*\) frames.*/\1/p' "$out/$1/search.log")
  echo "mutants: $1:   no counterexample in ${reached:-0} frames"
}

# Prove a built unit by k-induction over all its assertions, each base case
# covered by the search: name, most frames, seconds
induct() {
  timeout $(($3 + 60)) yosys-abc -c "read_aiger $out/$1/reduced.aig; orpos; ind -v -F $2 -T $3" > "$out/$1/prove.log" 2>&1
  depth=$(sed -n 's/^Completed \([0-9]*\) iterations.*/\1/p' "$out/$1/prove.log")
  tail -1 "$out/$1/prove.log" | sed "s/^/mutants: $1:   /"
  if grep -q 'Networks are equivalent' "$out/$1/prove.log" && [ "${reached:-0}" -ge "${depth:-999}" ]; then
    echo "mutants: $1:   induction of depth $depth, base case in the search"
    return 0
  fi
  return 1
}

# Prove a built unit by property-directed reachability: name, seconds
reach() {
  timeout $(($2 + 60)) yosys-abc -c "read_aiger $out/$1/reduced.aig; orpos; pdr -T $2" > "$out/$1/prove.log" 2>&1
  tail -1 "$out/$1/prove.log" | sed "s/^/mutants: $1:   /"
  grep -q '^Property proved' "$out/$1/prove.log"
}

# Prove a built unit that register merging left without registers: name
closed() {
  if ! grep 'i/o' "$out/$1/reduce.log" | tail -1 | grep -q 'lat = *0 '; then
    echo "mutants: $1:   registers are left after merging"
    return 1
  fi
  timeout 900 yosys-abc -c "read_aiger $out/$1/reduced.aig; iprove" > "$out/$1/prove.log" 2>&1
  tail -1 "$out/$1/prove.log" | sed "s/^/mutants: $1:   /"
  grep -q '^UNSATISFIABLE' "$out/$1/prove.log"
}

# Prove a built unit by induction of length one in Yosys, with its base case from
# the start of zeros: name
inductive() {
  timeout 900 yosys -q -l "$out/$1/induct.log" -p "read_rtlil $out/$1/pair.il; sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 1" > /dev/null 2>&1
  grep -E 'Induction step|FAIL|failed' "$out/$1/induct.log" | tail -1 | sed "s/^/mutants: $1:   /"
  grep -q 'Induction step proven: SUCCESS' "$out/$1/induct.log"
}

# Build one level of the helper invariants of fresh_head on the lane, or on a lane
# with a changed pattern FIFO: name, level, method (inductive or reach), sed change
# or none, more defines
fresh_level() {
  if [ "$4" = none ]; then
    pair "$1" none none "$fresh_rules -DFRESH_LEVEL=$2 -DNO_COMPARE $5" stub rtl || return 1
  else
    pair "$1" rtl/stb_lane_pattern_fifo.sv "$4" "$fresh_rules -DFRESH_LEVEL=$2 -DFRESH_ON_GATE -DNO_COMPARE $5" stub rtl || return 1
  fi
  case $3 in
    inductive) inductive "$1" ;;
    *) reach "$1" 900 ;;
  esac
}

# Prove one level and fail it on its bad FIFO: level, name, method, sed change, more defines
fresh_check() {
  fresh_level "$2" "$1" "$3" none "${5:-}"
  result=$?
  verdict CHECK "$2" $result
  fresh_ok=$((fresh_ok + result))
  reduce=no
  refute_unit "$2_bad" fresh_level "$2_bad" "$1" reach "$4" "${5:-}" || status=1
  reduce=yes
}

# Copy the tracker with a second step logic beside the first: file, sed change of the
# tracker, sed change of the copy
double() {
  sed "$2" rtl/stb_lane_tracker.sv > "$1.base"
  sed -n '/^  logic \[TICKS-1:0\]\[12:0\] head_now;/,/^  \/\/ Register the loop and the pick/p' "$1.base" |
    sed '$d' | sed "s/$step_names/\1_copy/g" | sed "$3" > "$1.copy"
  sed -e 's/^module stb_lane_tracker #(/module stb_lane_tracker_double #(/' \
    -e "/^  \/\/ Register the loop and the pick/r $1.copy" "$1.base" > "$1"
}

# Prove a one-step property of the tracker without its registers: name, check module, tracker files
step() {
  name=$1
  top=$2
  shift 2
  dir=$out/$name
  mkdir -p "$dir"
  if ! timeout 900 yosys -q -l "$dir/step.log" -p "read_slang --top $top rtl/stb_pkg.sv $* tests/mutants/$top.sv; proc; flatten; chformal -lower; setundef -anyseq w:*_other %ci1; setundef -undriven -zero; opt -fast; techmap; opt -fast; dffunmap; aigmap; opt_clean; write_aiger -zinit $dir/step.aig" > /dev/null 2>&1; then
    echo "mutants: $name: the step did not build, see $dir/step.log"
    return 1
  fi
  timeout 1200 yosys-abc -c "read_aiger $dir/step.aig; orpos; comb; cone -O 0; print_stats; iprove" > "$dir/prove.log" 2>&1
  tail -1 "$dir/prove.log" | sed "s/^/mutants: $name:   /"
  grep -q '^UNSATISFIABLE' "$dir/prove.log"
}

# Show that a unit check fails on a caught mutant with a counterexample: name, command...
refute_unit() {
  name=$1
  shift
  if "$@" > "$out/$name.txt" 2>&1; then
    cat "$out/$name.txt"
    echo "mutants: $name was proved, so the check is blind"
    return 1
  fi
  cat "$out/$name.txt"
  if ! grep -q 'was asserted in frame\| SATISFIABLE\|model found' "$out/$name.txt"; then
    echo "mutants: $name failed without a counterexample"
    return 1
  fi
  echo "mutants: $name fails as expected"
}

# Build a unit and search it, for a mutant that must fail: name, pair arguments..., frames, seconds
pair_search() {
  pair "$1" "$2" "$3" "$4" "$5" "$6" && search "$1" "$7" "$8"
}

# Run both lanes through the reset sequence of reset_trace.sv and look for a step in
# which they differ: name, mutated file or none, sed change, words of flash A, first
# word of flash B (0 or 1). Returns 0 on a difference, 1 without one, 2 if no unit.
trace() {
  reduce=no
  pair "$1" "$2" "$3" "$rules -DRESET_OVERLAP=160 -DTRACE_WORDS=$4 -DTRACE_SECOND=$5" stub rtl
  built=$?
  reduce=yes
  [ $built -eq 0 ] || return 2
  search "$1" 720 900 && return 1
  return 0
}

# Show that the sequence leaves two copies of the lane alike in every frame: name, trace arguments
trace_same() {
  name=$1
  shift
  trace "$name" none none "$@" > "$out/$name.txt" 2>&1
  result=$?
  cat "$out/$name.txt"
  if [ $result -eq 1 ] && [ "${reached:-0}" -ge 720 ]; then
    echo "mutants: $name shows no difference, as expected"
    return 0
  fi
  echo "mutants: $name differs or did not finish, so the sequence is not sound"
  return 1
}

# Prove that the pattern FIFO reads no pattern outside write_valid, against a FIFO
# mutant if a sed change is given: name, change
fifo_unit() {
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  gate=""
  cp tests/mutants/fifo_pair.sv "$dir/fifo_pair.sv"
  if [ -n "$2" ]; then
    sed "s/^module stb_lane_pattern_fifo /module stb_lane_pattern_fifo_mutant /" rtl/stb_lane_pattern_fifo.sv |
      sed "$2" > "$dir/gate_fifo.sv"
    sed -i 's/^  stb_lane_pattern_fifo gate (/  stb_lane_pattern_fifo_mutant gate (/' "$dir/fifo_pair.sv"
    gate=$dir/gate_fifo.sv
  fi
  if ! timeout 900 yosys -q -l "$dir/fifo.log" -p "read_slang --top fifo_pair rtl/stb_pkg.sv tb/models/icg_asap7.sv rtl/stb_sync.sv rtl/stb_clock_gate.sv rtl/stb_lane_pattern_fifo.sv $gate $dir/fifo_pair.sv; proc; chformal -lower; flatten; setundef -undriven -zero; setundef -zero -init; clk2fflogic; opt -fast; techmap; opt -fast; dffunmap; aigmap; opt_clean; write_aiger -zinit $dir/fifo.aig" > /dev/null 2>&1; then
    echo "mutants: $1: the unit did not build, see $dir/fifo.log"
    return 1
  fi
  timeout 1200 yosys-abc -c "read_aiger $dir/fifo.aig; scorr -c; fold; print_stats; bmc3 -F 40 -T 300; dprove" > "$dir/prove.log" 2>&1
  grep 'i/o\|was asserted in frame\|^Networks are\|^Property\|^UNSATISFIABLE' "$dir/prove.log" | sed 's/\x1b\[[0-9;]*m//g; s/  */ /g' | sed "s/^/mutants: $1:   /"
  ! grep -q 'was asserted in frame' "$dir/prove.log" && grep -q '^Networks are equivalent\|^Property proved\|^UNSATISFIABLE' "$dir/prove.log"
}

# Prove that lane 3 of the plane buffer presents the same word whenever it is valid,
# with the capture register changed by a sed change: name, change
capture_unit() {
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  sed -e 's/^module stb_plane_buffer (/module stb_plane_buffer_mutant (/' rtl/stb_plane_buffer.sv |
    sed "$2" > "$dir/plane_buffer.sv"
  if cmp -s rtl/stb_plane_buffer.sv "$dir/plane_buffer.sv"; then
    echo "mutants: $1: the change matched nothing"
    return 1
  fi
  diff rtl/stb_plane_buffer.sv "$dir/plane_buffer.sv" | sed "s/^/mutants: $1:   /"
  timeout 900 yosys -q -l "$dir/capture.log" -p "read_slang --top capture_check tests/mutants/bank_free.sv rtl/stb_bank.sv $dir/plane_buffer.sv tests/mutants/capture_check.sv; proc; flatten; chformal -lower; setundef -undriven -anyseq; opt -fast; sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 4" > /dev/null 2>&1
  grep -E 'Induction step proven|failed|SUCCESS|FAIL' "$dir/capture.log" | tail -2 | sed "s/^/mutants: $1:   /"
  grep -q 'Induction step proven: SUCCESS' "$dir/capture.log"
}

# Build the register port beside a changed copy, with the top's reset control and the
# reset and clock rules of port_rules.sv, from a start of zeros: name, sed change
port_unit() {
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  sed 's/^module stb_register_port (/module stb_register_port_mutant (/' rtl/stb_register_port.sv > "$dir/renamed.sv"
  sed "$2" "$dir/renamed.sv" > "$dir/port_mutant.sv"
  if cmp -s "$dir/renamed.sv" "$dir/port_mutant.sv"; then
    echo "mutants: $1: the change matched nothing"
    return 1
  fi
  diff "$dir/renamed.sv" "$dir/port_mutant.sv" | sed "s/^/mutants: $1:   /"
  cat > "$dir/port.ys" <<SCRIPT
read_verilog -sv -formal tests/mutants/port_rules.sv
read_slang --top port_pair rtl/stb_sync.sv rtl/stb_reset_sync.sv rtl/stb_reset_control.sv rtl/stb_register_port.sv $dir/port_mutant.sv tests/mutants/port_pair.sv
proc
chformal -lower
flatten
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
write_aiger -zinit $dir/pair.aig
SCRIPT
  if ! timeout 600 yosys -q -l "$dir/port.log" -s "$dir/port.ys" > /dev/null 2>&1; then
    echo "mutants: $1: the unit did not build, see $dir/port.log"
    return 1
  fi
  merge="scorr -c; print_stats;"
  [ "$reduce" = yes ] || merge=""
  timeout 900 yosys-abc -c "read_aiger $dir/pair.aig; print_stats; $merge fold; print_stats; write_aiger $dir/reduced.aig" > "$dir/reduce.log" 2>&1
  if ! [ -s "$dir/reduced.aig" ]; then
    echo "mutants: $1: the reduction did not finish, see $dir/reduce.log"
    return 1
  fi
  grep 'i/o' "$dir/reduce.log" | sed 's/\x1b\[[0-9;]*m//g; s/  */ /g' | sed "s/^/mutants: $1:   /"
}

# Top 103: the port's read data cleared with the core out of reset. The read data
# reaches reg_rdata only with a new acknowledge, after the access that writes it.
port_checks() {
  port_unit top103 's/^      if (!core_reset_n \&\& ctl_reset_notice)$/      if (core_reset_n \&\& ctl_reset_notice)/' &&
    search top103 160 60 && reach top103 600
  verdict MUTANT top103 $?
  reduce=no
  refute_unit port_read port_search port_read \
    's/^      read_data <= access_write ? 32'"'"'d0 : access_read_data;$/      read_data <= 32'"'"'d0;/' || status=1
  reduce=yes
}

# Build the port unit and search it, for a change that must fail: name, sed change
port_search() {
  port_unit "$1" "$2" && search "$1" 160 300
}

# Report one verdict: MUTANT or CHECK, name, result
verdict() {
  if [ "$3" -eq 0 ]; then
    echo "$1 $2 PASS"
  else
    echo "$1 $2 FAIL"
    status=1
  fi
}

unit_sources="rtl/stb_pkg.sv tb/models/icg_asap7.sv rtl/stb_reset_sync.sv rtl/stb_sync.sv"
unit_sources="$unit_sources rtl/stb_clock_gate.sv rtl/stb_lane_input.sv rtl/stb_lane_popcount.sv"
unit_sources="$unit_sources rtl/stb_lane_expander.sv rtl/stb_lane_profile.sv"

# Tracker model: the next pick, headroom and thermometers are free values
tracker_model='s/head_q\[t\] <= head_d\[t\];/head_q[t] <= head_free[t];/
s/therm_q\[t\] <= therm_d\[t\];/therm_q[t] <= therm_free[t];/
s/plane_q\[t\]\[p\] <= plane_now\[t\]\[p\];/plane_q[t][p] <= plane_free[t][p];/
/^  logic \[TICKS-1:0\]\[3:0\] plane_q;$/a\
  logic [TICKS-1:0][12:0] head_free;\
  logic [TICKS-1:0][15:0] therm_free;\
  logic [TICKS-1:0][3:0]  plane_free;'

# Signals of one tracker step
step_names='\b\(head_now\|therm_now\|fit_near\|fit_far\|fits_near\|fits_far\|pick\|found\|plane_now\|therm_wide\|ceiling_wide\|first_therm\|head_next\|therm_next\|head_d\|therm_d\)\b'

# Top 21: a count of 8 on plane 1 always flagged, in the tracker and in a copy of its step
count_flag='s/count_hot_q\[p\]/count_hot_seen[p]/g
/^  logic \[3:0\]\[8:0\] *count_hot_q;$/a\
  logic [3:0][8:0]                        count_hot_seen;\
\
  assign count_hot_seen = count_hot_q | 36'"'"'h20000;'
count_flag_copy='s/count_hot_q\[p\]/count_hot_seen[p]/g
1i\
  logic [3:0][8:0] count_hot_seen;\
\
  assign count_hot_seen = count_hot_q | 36'"'"'h20000;\

'

# Step reading other headroom and thermometer registers
other_registers='s/\bhead_q\[t\]/head_other[t]/g
s/\btherm_q\[t\]/therm_other[t]/g
1i\
  logic [TICKS-1:0][12:0] head_other;\
  logic [TICKS-1:0][15:0] therm_other;\

'

# Lane 20, a bit of the picked thermometer inverted, in the copy
therm_pick='s/^        therm_d_copy\[t\] |= plane_now_copy\[t\]\[p\] ? therm_next_copy\[t\]\[p\] : 16'"'"'d0;/        therm_d_copy[t] = (therm_d_copy[t] | (plane_now_copy[t][p] ? therm_next_copy[t][p] : 16'"'"'d0)) ^ 16'"'"'h0040;/'

# Lane 1, a thermometer bit of the next headroom stuck at 1, in the tracker
therm_stuck='s/^            therm_next\[t\]\[p\] |= count_hot_q\[p\]\[c\] ? therm_wide\[t\]\[c +: 16\] : 16'"'"'d0;/            therm_next[t][p] |= (count_hot_q[p][c] ? therm_wide[t][c +: 16] : 16'"'"'d0) | 16'"'"'h0080;/'

# Lane 1, a thermometer bit of the next headroom stuck at 1
therm_bit='s/therm_next_copy\[t\]\[p\] |= count_hot_q\[p\]\[c\] ? therm_wide_copy\[t\]\[c +: 16\] : 16'"'"'d0;/therm_next_copy[t][p] |= (count_hot_q[p][c] ? therm_wide_copy[t][c +: 16] : 16'"'"'d0) | 16'"'"'h0080;/'

# Pattern FIFO with the read pointer cleared by its own reset and a notice of the
# core reset, as before the write side decided the clear
old_clear='s/^    if (!following_n \&\& write_gray_tx == 5'"'"'d0) begin$/    if (!tx_rst_n \&\& !core_notice_n) begin/
/^  logic       following_n;$/a\
  logic       core_notice_n;\
\
  stb_sync u_core_notice_sync (\
    .clk(tx_clk),\
    .d(core_rst_n),\
    .q(core_notice_n)\
  );'

status=0
reduce=yes

# Lane reset rules, flash protocol and functional mode, from the specification
rules="-DTX_RESET_LENGTH -DCORE_RESET_LENGTH -DCLOCK_RATE=2 -DFLASH_PROTOCOL -DFUNCTIONAL_MODE -DLATE_CHECK"

# Core side of the lane with the tracker model and the pattern FIFO's write port as outputs
core="-DFLASH_PROTOCOL -DFUNCTIONAL_MODE -DCORE_CLOCK_ONLY -DPIPE_HELPERS"

# Lane rules for lane 90, with 16 of the 160 edges of a reset overlap
fresh_rules="-DTX_RESET_LENGTH -DCORE_RESET_LENGTH -DCLOCK_RATE=2 -DFLASH_PROTOCOL -DFUNCTIONAL_MODE -DRESET_OVERLAP=16"

# Lane 90, sending kept through a tx reset, and two bad FIFOs for its checks
sending_kept='s/^    if (!tx_rst_n)$/    if (!1'"'"'b1)/'
sending_set='s/^      sending <= enough;$/      sending <= 1'"'"'b1;/'
no_drain='s/^      pop = present;$/      pop = 1'"'"'b0;/'

# Bad FIFOs for the helper levels of fresh_head: a read pointer copy in binary, a
# flash that goes on after a drop, a read side that never sees the clear notice, a
# read pointer cleared under the notice before the write pointer copy is zero, and
# no first-of-flash flag in the entries
binary_read='s/^      read_gray <= read_next ^ (read_next >> 1);$/      read_gray <= read_next;/'
no_hold='s/^  assign dropped = write_valid \& (full | ~tx_notice_n | (dropping \& ~write_first));$/  assign dropped = write_valid \& (full | ~tx_notice_n);/'
no_notice='s/^    \.d(clear_notice_n),$/    .d(1'"'"'b1),/'
early_clear='s/^    if (!following_n \&\& write_gray_tx == 5'"'"'d0) begin$/    if (!following_n \&\& write_gray_tx != 5'"'"'d0) begin/'
no_first='s/^      word <= {write_first, write_pattern};$/      word <= {1'"'"'b0, write_pattern};/'

# Lane 90: prove fresh_head one helper level at a time, each level with the levels
# below it assumed and failed on a FIFO that breaks it, then the lane against the
# mutant where fresh_head holds, and fail a FIFO that sets sending too soon
lane90_checks() {
  fresh_ok=0
  fresh_check 1 fresh_gray inductive "$binary_read"
  fresh_check 2 fresh_quiet reach "$no_hold"
  fresh_check 3 fresh_notice reach "$no_notice"
  fresh_check 4 fresh_order inductive "$early_clear"
  fresh_check 5 fresh_backlog inductive "$no_drain"
  fresh_check 6 fresh_head inductive "$no_first" -DFRESH_HEAD

  pair lane90 rtl/stb_lane_pattern_fifo.sv "$sending_kept" "$fresh_rules -DFRESH_ASSUMED -DFRESH_LINK" stub rtl &&
    closed lane90
  verdict MUTANT lane90 $(($? + fresh_ok))
  reduce=no
  refute_unit fresh_link pair_search fresh_link rtl/stb_lane_pattern_fifo.sv "$sending_set" \
    "$fresh_rules -DFRESH_ASSUMED -DFRESH_LINK" stub rtl 120 600 || status=1
  reduce=yes
}

target=${1:-all}
case $target in
  all) ;;
  port)
    port_checks
    if [ $status -eq 0 ]; then
      echo "MUTANTS PASS"
    else
      echo "MUTANTS FAIL"
    fi
    exit $status ;;
  lane90)
    lane90_checks
    if [ $status -eq 0 ]; then
      echo "MUTANTS PASS"
    else
      echo "MUTANTS FAIL"
    fi
    exit $status ;;
  *)
    echo "mutants: unknown target $target"
    echo "MUTANTS FAIL"
    exit 1 ;;
esac

# Lane 95 and 108: flash gate held open
prove lane95 rtl/stb_lane.sv \
  's/\.enable((pb_valid \& pb_first) | ~core_reset_n)/.enable(1'"'"'b1)/' -DHELD_SETTINGS || status=1
prove lane108 rtl/stb_lane.sv \
  's/\.enable((pb_valid \& pb_first) | ~core_reset_n)/.enable((pb_valid \& pb_first) | 1'"'"'b1)/' \
  -DHELD_SETTINGS || status=1

# Lane 91, the FIFO writes when no word is valid
refute lane91 rtl/stb_lane_pattern_fifo.sv \
  's/^  assign written = write_valid \& ~dropped;/  assign written = ~write_valid \& ~dropped;/' \
  -DHELD_SETTINGS || status=1

# Pattern FIFO: no pattern read outside write_valid, and lane 91 caught
fifo_unit fifo_write ""
fifo_ok=$?
verdict CHECK fifo_write $fifo_ok
refute_unit fifo_lane91 fifo_unit fifo_lane91 \
  's/^  assign written = write_valid \& ~dropped;/  assign written = ~write_valid \& ~dropped;/' || status=1

# Tracker: group 0 reads no headroom, in the lane's and the mutant's step logic
double "$out/tracker_other.sv" "" "$other_registers"
step tracker_first tracker_first "$out/tracker_other.sv"
first_ok=$?
verdict CHECK tracker_first $first_ok

# Top 93: lane 2's pipeline gate held open
pair top93 rtl/stb_lane.sv \
  's/\.enable(even_valid | odd_valid | load_valid | pick_valid | ~core_reset_n)/.enable(even_valid | odd_valid | load_valid | pick_valid | 1'"'"'b1)/' \
  "$core -DTRACKER_LINK" model observer && search top93 24 600 && induct top93 30 1200
result=$?
verdict MUTANT top93 $((result + fifo_ok + first_ok))

# Top 91: lane 3's capture register loaded in every cycle
capture_unit capture_top91 's/^      if (read_done != 2'"'"'b00)$/      if (read_done != 2'"'"'b00 || lane == 3)/'
capture_ok=$?
pair top91 none none "$core -DTRACKER_LINK -DWORD_WHEN_VALID" model observer &&
  search top91 24 600 && induct top91 30 1200
result=$?
verdict MUTANT top91 $((result + capture_ok + fifo_ok + first_ok))
refute_unit capture_top15 capture_unit capture_top15 \
  's/? read_data\[1\] : read_data\[0\];/? read_data[1] : (read_data[0] | (lane == 3 ? 64'"'"'h100000 : 64'"'"'h0));/' || status=1

# Top 21: a count of 8 on plane 1 always flagged in lane 1's tracker
double "$out/tracker_count.sv" "" "$count_flag_copy"
step tracker_step tracker_step "$out/tracker_count.sv"
result=$?
double "$out/tracker_count_other.sv" "$count_flag" "$other_registers"
step tracker_first_count tracker_first "$out/tracker_count_other.sv"
result=$((result + $?))
step tracker_bound tracker_bound rtl/stb_lane_tracker.sv
result=$((result + $?))
pair top21 none none "$core -DFLASH_LENGTH -DTHERM_HELPERS -DTHERM_LINK" model observer &&
  search top21 24 600 && induct top21 30 1200
verdict MUTANT top21 $((result + $? + fifo_ok + first_ok))

# Caught mutants of the same units: lane 20 and 1 in the tracker steps, lane 2 in the core side
double "$out/tracker_pick.sv" "" "$other_registers
$therm_pick"
refute_unit tracker_lane20 step tracker_lane20 tracker_first "$out/tracker_pick.sv" || status=1
double "$out/tracker_bit.sv" "" "$therm_bit"
refute_unit tracker_lane1 step tracker_lane1 tracker_step "$out/tracker_bit.sv" || status=1
sed "$therm_stuck" rtl/stb_lane_tracker.sv > "$out/tracker_stuck.sv"
refute_unit bound_lane1 step bound_lane1 tracker_bound "$out/tracker_stuck.sv" || status=1
reduce=no
refute_unit core_lane2 pair_search core_lane2 rtl/stb_lane_expander.sv \
  's/^    pick_bits <= load_bits;/    pick_bits <= load_bits ^ 32'"'"'h20000000;/' \
  "$core -DTRACKER_LINK" model observer 24 600 || status=1
reduce=yes

# Old read pointer clear against the lane: a tx reset that starts as the core reset
# ends leaves an old first word at the head of the lane with the old clear
trace fix_trace rtl/stb_lane_pattern_fifo.sv "$old_clear" 15 1
verdict CHECK fix_trace $?
trace_same fix_same 15 1 || status=1

# Lane 98: the read pointer cleared under the notice while the write pointer is not
# zero, which the same sequence shows
trace lane98_trace rtl/stb_lane_pattern_fifo.sv \
  's/^    if (!following_n \&\& write_gray_tx == 5'"'"'d0) begin$/    if (!following_n \&\& write_gray_tx != 5'"'"'d0) begin/' 15 1
verdict CHECK lane98_trace $?

lane90_checks
port_checks

if [ $status -eq 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL"
fi
exit $status
