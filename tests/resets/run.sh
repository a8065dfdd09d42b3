#!/bin/sh
# Reset sweeps across the clock crossings

set -u
cd "$(dirname "$0")/../.."
sim=${SIM_RUN:-tools/sim_run.sh}
out=${RESETS_OUT:-build/tb/resets}
mkdir -p "$out"

# Refuse to pass without a simulator
if [ ! -x "$sim" ]; then
  echo "resets: simulator hook $sim is missing"
  echo "RESETS FAIL"
  exit 1
fi

# Run the sweeps from two drawn start states
for start in 3 8; do
  echo "resets: sweeps from start state $start"
  SIM_START=random:$start "$sim" tests/resets/resets.f stb_resets_tb "$start" > "$out/start$start.log" 2>&1
  status=$?
  grep -E '^resets: [0-9.]+ ns: [a-z]' "$out/start$start.log" | grep -v ' ns: rast_clk reset ' | cut -d' ' -f4- | sed 's/^/resets:   /'
  grep -E 'ERROR|^RESETS' "$out/start$start.log" | head -20
  if [ $status -ne 0 ] || ! grep -q '^RESETS PASS' "$out/start$start.log"; then
    echo "resets: failed, see $out/start$start.log"
    exit 1
  fi
done

# Show that a wrong expectation is caught
echo "resets: repeating with the opposite outcome expected of every rast_clk reset, which must fail"
SIM_START=random:3 "$sim" tests/resets/resets.f stb_resets_tb 3 +wrong > "$out/wrong.log" 2>&1
grep -E '^RESETS' "$out/wrong.log"
if ! grep -q '^RESETS FAIL' "$out/wrong.log" || ! grep -q 'ERROR' "$out/wrong.log"; then
  echo "resets: the wrong expectation was not caught, see $out/wrong.log"
  exit 1
fi
echo "resets: passed"
