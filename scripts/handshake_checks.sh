#!/usr/bin/env bash
# Own sign-off checks of the handshake database

set -u
cd "$(dirname "$0")/.."
build="${1:-build}"
handshake="$build/handshake/shaoxing_bft.odb"
start="$build/spares/shaoxing_bft.odb"
tree="$build/cts/results/4_1_pre_repair.odb"
parasitics="$build/signoff/shaoxing_bft-handshake/parasitics"
new_logic="handshake_*,settings.request_sync_filled*,settings.commit_armed*,settings.snapshot_armed*,core_reset_ring.*,ring.core_running_sync.*,ring.commit_closing*,ring.snapshot_closing*,ring.commit_retry*,ring.snapshot_retry*"
logs="$build/signoff/own_handshake"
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
  grep -E "^(PASS|FAIL|MISS) |SCAN SHIFT|FOUR-STATE|^eco_report: [0-9]" "$logs/$key.log" | sed 's/^/    /'
}

# Judge the tree on sign-off's extraction with the update's rules only
if ls "$parasitics"/*.spef >/dev/null 2>&1; then
  run_check handshake_clock_tree scripts/clock_tree_report "$handshake" "$parasitics"
else
  echo "own check handshake_clock_tree: FAIL, no sign-off parasitics in $parasitics"
  failures=$((failures + 1))
fi
run_check handshake_scan_shift scripts/scan_shift.sh "$handshake" "$logs/scan_shift"
run_check handshake_eco_report scripts/eco_report "$handshake" "$start" "$build/kit_update/dont_use.txt" "$tree" 1 "$new_logic"
run_check handshake_floorplan scripts/check_floorplan "$handshake"
run_check handshake_four_state "$build/handshake_source/src/scripts/four_state.sh"

echo "own checks of the handshake database: $failures unlisted failures"
exit $((failures > 0))
