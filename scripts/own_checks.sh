#!/usr/bin/env bash
# Own sign-off checks

set -u
cd "$(dirname "$0")/.."
build="${1:-build}"
final="$build/final/shaoxing_bft.odb"
before="$build/cts/results/4_1_pre_repair.odb"
parasitics="$build/signoff/shaoxing_bft/parasitics"
logs="$build/signoff/own"
mkdir -p "$logs"

# Run one check, keep its log and judge it against signoff/pending
failures=0
run_check() {
  local key=$1
  shift
  echo "own check $key: $*"
  if "$@" >"$logs/$key.log" 2>&1; then
    echo "own check $key: pass"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "own check $key: fail, listed in signoff/pending"
  else
    echo "own check $key: FAIL, not listed in signoff/pending"
    failures=$((failures + 1))
  fi
  grep -E "^(PASS|FAIL|MISS) |SCAN SHIFT|FOUR-STATE" "$logs/$key.log" | sed 's/^/    /'
}

run_check scan_shift scripts/scan_shift.sh "$final" "$logs/scan_shift"
run_check four_state scripts/four_state.sh

# Judge the tree on sign-off's extraction only. A placement estimate is no sign-off figure,
# so without the extraction the check fails even where signoff/pending lists it.
if ls "$parasitics"/*.spef >/dev/null 2>&1; then
  run_check clock_tree scripts/clock_tree_report "$final" "$parasitics"
else
  echo "own check clock_tree: FAIL, no sign-off parasitics in $parasitics"
  failures=$((failures + 1))
fi
run_check hold_buffer_area scripts/hold_buffer_area "$final" "$before"
run_check floorplan scripts/check_floorplan "$final"

echo "own checks: $failures unlisted failures"
exit $((failures > 0))
