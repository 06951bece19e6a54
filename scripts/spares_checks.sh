#!/usr/bin/env bash
# Own sign-off checks of the spare-cell database

set -u
cd "$(dirname "$0")/.."
build="${1:-build}"
spares="$build/spares/shaoxing_bft.odb"
start="$build/spread/shaoxing_bft.odb"
tree="$build/cts/results/4_1_pre_repair.odb"
parasitics="$build/signoff/shaoxing_bft-spares/parasitics"
logs="$build/signoff/own_spares"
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
  grep -E "^(PASS|FAIL|MISS) |SCAN SHIFT|FOUR-STATE|^eco_report: [0-9]|^spares_report: [0-9]" "$logs/$key.log" | sed 's/^/    /'
}

# Judge each missed design target in a log on its own key. A MISS line without a key
# counts as a failure, since nothing can excuse it.
judge_targets() {
  local log=$1 line target
  while IFS= read -r line; do
    if [[ $line =~ \(key\ ([A-Za-z0-9_]+)\)$ ]]; then
      target=${BASH_REMATCH[1]}
      if grep -q "^$target[[:space:]]" signoff/pending 2>/dev/null; then
        echo "own check $target: missed, listed in signoff/pending"
      else
        echo "own check $target: MISS, not listed in signoff/pending"
        failures=$((failures + 1))
      fi
    else
      echo "own check ${log##*/}: FAIL, a MISS line without a key: $line"
      failures=$((failures + 1))
    fi
  done < <(grep "^MISS " "$log")
}

# Never excuse a failure of spares_report itself, since its missed targets have keys of their own
if grep -q "^spares_report[[:space:]]" signoff/pending 2>/dev/null; then
  echo "own check spares_report: FAIL, signoff/pending lists the whole check; list its missed targets by their keys"
  failures=$((failures + 1))
fi

# Judge the tree and the leaves beside the groups on sign-off's extraction only
if ls "$parasitics"/*.spef >/dev/null 2>&1; then
  run_check spares_clock_tree scripts/clock_tree_report "$spares" "$parasitics"
  run_check spares_report scripts/spares_report "$spares" "$start" "$build/kit_update/dont_use.txt" "$parasitics"
  judge_targets "$logs/spares_report.log"
else
  echo "own check spares_clock_tree: FAIL, no sign-off parasitics in $parasitics"
  echo "own check spares_report: FAIL, no sign-off parasitics in $parasitics"
  failures=$((failures + 2))
fi
run_check spares_scan_shift scripts/scan_shift.sh "$spares" "$logs/scan_shift"
# Count the antenna diodes on rerouted start nets with the new cells; spares_report lists them
run_check spares_eco_report scripts/eco_report "$spares" "$start" "$build/kit_update/dont_use.txt" "$tree" 0 "spare_*,ANTENNA_*"
run_check spares_floorplan scripts/check_floorplan "$spares"
run_check spares_four_state "$build/spread_source/src/scripts/four_state.sh"

echo "own checks of the spare-cell database: $failures unlisted failures"
exit $((failures > 0))
