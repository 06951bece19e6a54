#!/usr/bin/env bash
# Own sign-off checks of the all-beam veto database

set -u
cd "$(dirname "$0")/.."
build="${1:-build}"
veto="$build/veto/shaoxing_bft.odb"
start="$build/spares/shaoxing_bft.odb"
changes="$build/veto/results/veto_changes.tsv"
tree="$build/cts/results/4_1_pre_repair.odb"
parasitics="$build/signoff/shaoxing_bft-veto/parasitics"
logs="$build/signoff/own_veto"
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
  grep -E "^(PASS|FAIL|MISS) |SCAN SHIFT|FOUR-STATE|^chain [0-9]+: length|^hold buffers:|^veto_report: [0-9]|^veto_timing: [0-9]|^mask_diff: masks|^spares_report: [0-9]" \
    "$logs/$key.log" | sed 's/^/    /'
}

# Judge each missed design target in a log on its own key, with veto_ put in front. The
# rows of release 1.2 state that level's figures, and removing the used groups can widen
# a miss, so this level's misses need rows of their own. A MISS line without a key counts
# as a failure, since nothing can excuse it.
judge_targets() {
  local log=$1 line target
  while IFS= read -r line; do
    if [[ $line =~ \(key\ ([A-Za-z0-9_]+)\)$ ]]; then
      target=veto_${BASH_REMATCH[1]}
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

run_check veto_report scripts/veto_report "$veto" "$start" "$changes"
run_check veto_mask_diff scripts/mask_diff "$build/spares/shaoxing_bft.gds" "$build/veto/shaoxing_bft.gds"

# The new registers are the spare flops that the change list connects
new_registers=4
flops=""
if [ -f "$changes" ]; then
  flops=$(awk -F '\t' 'NR > 1 && $1 ~ /^spare_g[0-9][0-9][0-9]_sdfrtp$/ { print $1 }' "$changes" | sort -u | paste -sd, -)
fi
count=$(echo "$flops" | awk -F , '{ print ($0 == "" ? 0 : NF) }')
echo "own check veto_clock_tree: $count spare flops in $changes: ${flops:-none}"
if [ "$count" != "$new_registers" ]; then
  echo "own check veto_clock_tree: FAIL, the change list connects $count spare flops, not the $new_registers new registers"
  failures=$((failures + 1))
fi

# Never excuse a failure of spares_report itself, since its missed targets have keys of their own
if grep -q "^veto_spares_report[[:space:]]" signoff/pending 2>/dev/null; then
  echo "own check veto_spares_report: FAIL, signoff/pending lists the whole check; list its missed targets by their keys"
  failures=$((failures + 1))
fi

# Judge the tree, the new sinks and the groups left on sign-off's extraction only
if ls "$parasitics"/*.spef >/dev/null 2>&1; then
  if [ "$count" -gt 0 ]; then
    run_check veto_clock_tree scripts/clock_tree_report --sinks "$flops" "$veto" "$parasitics"
  else
    run_check veto_clock_tree scripts/clock_tree_report "$veto" "$parasitics"
  fi
  run_check veto_timing scripts/veto_timing "$veto" "$changes" "$parasitics"
  run_check veto_spares_report scripts/spares_report --used "$changes" "$veto" "$start" "$build/kit_update/dont_use.txt" "$parasitics"
  judge_targets "$logs/veto_spares_report.log"
else
  echo "own check veto_clock_tree: FAIL, no sign-off parasitics in $parasitics"
  echo "own check veto_timing: FAIL, no sign-off parasitics in $parasitics"
  echo "own check veto_spares_report: FAIL, no sign-off parasitics in $parasitics"
  failures=$((failures + 3))
fi
run_check veto_scan_shift scripts/scan_shift.sh "$veto" "$logs/scan_shift"
run_check veto_hold_buffer_area scripts/hold_buffer_area "$veto" "$tree"
run_check veto_floorplan scripts/check_floorplan "$veto"
run_check veto_four_state "$build/veto_source/src/scripts/four_state.sh"

echo "own checks of the all-beam veto database: $failures unlisted failures"
exit $((failures > 0))
