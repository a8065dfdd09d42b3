#!/bin/sh
# Crossing proof of the top netlist

set -eu

top=$CROSS_TOP
netlist=$CROSS_NETLIST
laid_out=$CROSS_LAID_OUT
here=$(cd "$(dirname "$0")" && pwd -P)

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$CROSS_DIR"
work=$(cd "$CROSS_DIR" && pwd -P)
rm -rf "$work/synth" "$work/proof" "$work/function" "$work/mutant_gate" "$work/mutant_pulse" "$work/passed" "$work/routed.v"
mkdir -p "$work/synth"
echo "crossings: $top from $netlist in $work"

# Check the inputs before any work
for needed in "$netlist" "$laid_out"; do
  if [ ! -f "$needed" ]; then
    echo "crossings: missing $needed" >&2
    exit 1
  fi
done

# Tell the synthesized top from a laid-out netlist
if [ "$netlist" -ef "$laid_out" ]; then
  routed=no
else
  routed=yes
  echo "crossings: $netlist is a laid-out netlist of $laid_out"
fi

# Copy a laid-out netlist first, since the layout can rewrite it during the run
candidate=$netlist
if [ "$routed" = yes ]; then
  candidate=$work/routed.v
  cp "$netlist" "$candidate"
fi

# Synthesize again with the project's script, writing the paired reference
echo "crossings: synthesizing $top with the reference of named registers"
WORDS_FILE=$work/synth/words.v SYNTH_TOP=$top SYNTH_OUT=$work/synth SYNTH_SDC=$CROSS_SDC \
  SYNTH_BLACKBOXES=$CROSS_BLACKBOXES SYNTH_MACROS=$CROSS_MACROS SYNTH_RTL=$CROSS_RTL \
  SYNTH_THREADS=$CROSS_THREADS SYNTH_FLAVOURS=$SYNTH_FLAVOURS \
  $GATESYN "$here/words.tcl" > "$work/synth/synth.log" 2>&1 || {
  tail -20 "$work/synth/synth.log" >&2
  echo "crossings: synthesis failed" >&2
  exit 1
}
if [ ! -s "$work/synth/words.v" ]; then
  grep -E 'FLOW-057' "$work/synth/synth.log" >&2 || true
  echo "crossings: synthesis wrote no reference of named registers" >&2
  exit 1
fi

# Refuse a reference that is not the one of the netlist that the layout reads
if ! cmp -s "$work/synth/$top.v" "$laid_out"; then
  echo "crossings: this synthesis differs from $laid_out, which the layout reads; synthesize the top again first" >&2
  exit 1
fi
echo "crossings: the netlist of this synthesis is byte for byte $laid_out"

# Check that the layout read that same netlist, by the digest that its stage
# records hold, and that every register kept its name
if [ "$routed" = yes ]; then
  digest=$(sha256sum "$laid_out" | cut -d' ' -f1)
  short=$(echo "$digest" | cut -c1-12)
  recorded=$(grep -h " $laid_out\$" "$(dirname "$netlist")"/*.sha 2>/dev/null | cut -d' ' -f1 | sort -u)
  if [ -z "$recorded" ]; then
    echo "crossings: no stage record beside $netlist names $laid_out" >&2
    exit 1
  fi
  if [ "$recorded" != "$digest" ]; then
    echo "crossings: the layout read $laid_out with digest $(echo $recorded | cut -c1-12), not $short" >&2
    exit 1
  fi
  echo "crossings: the layout of $netlist read $laid_out with digest $short"
  python3 "$here/crossings.py" names "$laid_out" "$candidate"
fi

# List the slow corner cells of each flavour, and the macros
cell_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for flavour in $SYNTH_FLAVOURS; do
  for group in INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120; do
    libraries="$libraries $cell_dir/asap7sc7p5t_${group%_*}_${flavour}_SS_nldm_${group#*_}.lib.gz"
  done
  libraries="$libraries $cell_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
done
for macro in $CROSS_MACROS; do
  case $macro in
    */*) libraries="$libraries $(cd "$(dirname "$macro")" && pwd -P)/$(basename "$macro")" ;;
    *) libraries="$libraries $cell_dir/$macro.lib" ;;
  esac
done

quoted() {
  printf "'%s'" "$1"
  shift
  for item in "$@"; do
    printf ", '%s'" "$item"
  done
}

# Prove one candidate in its own folder: folder, candidate netlist
prove() {
  folder=$work/$1
  mkdir -p "$folder/in"
  python3 "$here/crossings.py" inputs "$work/synth/words.v" "$2" "$folder/in" "$top"

  # Pair every register by name, and judge clocks, clears and synchronizer
  # inputs with the control rule, against the reference of the source
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/words.v']
  - ['in/netlist.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libraries)]
mode: strict
coarse_cells: words
golden_x: free
clock: [$(quoted $CROSS_CLOCKS)]
control_rule: on
controls: plain
constants: {scan_en: 0}
ignored_cells: ['FILLER*', 'TAPCELL*', 'DECAP*']
budget_wall_s: $CROSS_BUDGET_S
threads: $CROSS_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

  echo "crossings: running the checker on $1, at most $CROSS_BUDGET_S s"
  status=0
  (cd "$folder" && $EQCHECK --config job.yaml > checker.out 2>&1) || status=$?
  grep 'Verdict' "$folder/checker.out" || tail -5 "$folder/checker.out"
  reason=$(python3 -c "import json, sys; r = json.load(open(sys.argv[1])); print(r['reasons'][0]['code'] if r['reasons'] else '-', r['mode']['control_rule'], r['mode']['strictness'])" "$folder/report.json" 2>/dev/null || echo "unread")
  why=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['why'])" "$folder/report.json" 2>/dev/null || echo "unread")
  echo "crossings: $1 exit $status, reason control_rule strictness: $reason"
  python3 -c "import json, sys; c = json.load(open(sys.argv[1]))['counted']; print('crossings: %s paired %d registers, compared %d outputs and %d box pins' % (sys.argv[2], c['stores'][0], c['outputs_compared'], c['box_pins_compared']))" "$folder/report.json" "$1" 2>/dev/null || true
}

# Prove the netlist, which has to pass with the control rule on
prove proof "$candidate"
case $status:$reason in
  "0:- True strict")
    echo "crossings: $top equivalent, register by register, with the control rule on"
    proved=yes
    base=$candidate
    ;;
  *)
    echo "crossings: $top not proved (exit $status)" >&2
    echo "crossings: the checker stopped at: $why" >&2
    proved=no
    [ "$routed" = yes ] || exit 1
    ;;
esac

# Prove a copy of a laid-out netlist with its scan inputs tied to 0, which
# tells a failure of the scan wiring from one of the function
if [ "$routed" = yes ]; then
  python3 "$here/crossings.py" function "$candidate" "$work/function.v"
  prove function "$work/function.v"
  case $status:$reason in
    "0:- True strict") echo "crossings: $top with the scan inputs tied to 0 equivalent, register by register, with the control rule on" ;;
    *)
      echo "crossings: $top with the scan inputs tied to 0 not proved (exit $status, $reason): $why" >&2
      exit 1
      ;;
  esac
  if [ "$proved" = no ]; then
    base=$work/function.v
    echo "crossings: the bad copies are made from the copy with the scan inputs tied to 0"
  fi
fi

# Change one gate before the first request stage, which has to be found
python3 "$here/crossings.py" mutant gate "$base" "$work/gate.v"
prove mutant_gate "$work/gate.v"
if [ "$status" -ne 1 ]; then
  echo "crossings: the changed gate was not found unequal (exit $status)" >&2
  exit 1
fi
echo "crossings: the changed gate is found unequal, as it must be"

# Add a pulse of the same value before the first request stage, which only
# the control rule can find
python3 "$here/crossings.py" mutant pulse "$base" "$work/pulse.v"
prove mutant_pulse "$work/pulse.v"
case $status:$reason:$why in
  "2:control-hazard True strict:u_register_port.u_request_sync.stage1"*) echo "crossings: the added pulse is refused by the control rule, as it must be" ;;
  *)
    echo "crossings: the added pulse was not refused by the control rule at the first request stage (exit $status, $reason): $why" >&2
    exit 1
    ;;
esac
rm -f "$work/gate.v" "$work/pulse.v" "$work/function.v" "$work/routed.v"

# Fail a laid-out netlist that only passed with its scan inputs tied
if [ "$proved" = no ]; then
  echo "crossings: $netlist is not proved with the control rule on" >&2
  exit 1
fi
touch "$work/passed"
