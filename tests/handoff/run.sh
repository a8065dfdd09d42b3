#!/bin/bash
# Handoff view check

set -uo pipefail
cd "$(dirname "$0")/../.."
handoff=${1:-build/handoff}
work=$handoff/check
check="python3 tests/handoff/check_views.py"

fail() {
  echo "handoff-check: $*"
  echo "HANDOFF CHECK FAIL"
  exit 1
}

# Check the views as built
echo "handoff-check: checking the views in $handoff"
$check "$handoff" --level stb_lane --level stb_top
status=$?

# Take one pin out of a copy of the top's abstract, which must fail
rm -rf "$work"
mkdir -p "$work/stb_top"
for file in "$handoff"/stb_top/*; do
  [ -f "$file" ] && ln -s "$(realpath "$file")" "$work/stb_top/$(basename "$file")"
done
rm -f "$work/stb_top/stb_top.lef"
[ -s "$handoff/stb_top/stb_top.lef" ] || fail "no top abstract to damage"
awk '/^  PIN flash_go$/ {skip = 1} !skip {print} skip && /^  END flash_go$/ {skip = 0}' \
  "$handoff/stb_top/stb_top.lef" > "$work/stb_top/stb_top.lef"
removed=$(( $(grep -c '^  PIN ' "$handoff/stb_top/stb_top.lef") - $(grep -c '^  PIN ' "$work/stb_top/stb_top.lef") ))
[ "$removed" -eq 1 ] || fail "the damaged copy lost $removed pins, not one"
echo "handoff-check: checking a copy of the top without the pin flash_go, which must fail"
$check "$work" --level stb_top > "$work/damaged.log" 2>&1
damaged=$?
grep '^FAIL\|^HANDOFF' "$work/damaged.log"
if [ $damaged -eq 0 ] || ! grep -q '^FAIL stb_top lef pins:.*no pin: flash_go' "$work/damaged.log"; then
  fail "the copy without flash_go was not caught"
fi
echo "handoff-check: the missing pin was caught, as it must be"

[ $status -eq 0 ] || fail "the views as built fail"
echo "HANDOFF CHECK PASS"
