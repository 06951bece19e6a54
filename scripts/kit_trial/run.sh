#!/usr/bin/env bash
# Kit update trial on a routed database: banned cells replaced, kit rules, timing
#
# Usage: scripts/kit_trial/run.sh INPUT.odb OUT_FOLDER
# Times three versions of the design at ss, tt and ff in both modes, one
# corner a session, four sessions at a time:
#   base     INPUT.odb with the kit's extraction rules (sign-off's method)
#   rules    INPUT.odb with the kit update's rules
#   update   the banned cells replaced, with the kit update's rules; the nets
#            of replaced logic cells estimated with the update's layer RC
# Ends with OUT_FOLDER/summary.txt.

set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/kit_trial/run.sh INPUT.odb OUT_FOLDER" >&2
  exit 2
fi
input=$(realpath "$1")
out=$2
here=$(cd "$(dirname "$0")" && pwd)
kit_rules=${PDK_ROOT:-/opt/pdk}/sky130A/libs.tech/openlane
jobs=4
if [[ ! -f $input ]]; then
  echo "kit_trial: no database $input" >&2
  exit 1
fi
mkdir -p "$out"/spef "$out"/logs
out=$(realpath "$out")
echo "kit_trial: $input into $out"

python3 "$here/../kit_update.py" --out "$out/kit_update"
"$here/check_replacement.sh" "$out/check" "$out/kit_update/dont_use.txt"
"$here/replace_banned.tcl" "$input" "$out/update" "$out/kit_update/dont_use.txt" | tee "$out/logs/replace.log"

# Extractions: rule file for each corner, then every database and rule set
declare -A rules_of=([ss_100C_1v60]=max [tt_025C_1v80]=nom [ff_n40C_1v95]=min)
list=$out/logs/extract.list
: > "$list"
for corner in "${!rules_of[@]}"; do
  model=${rules_of[$corner]}
  echo "$input $kit_rules/rules.openrcx.sky130A.$model.calibre $out/spef/base_$corner.spef" >> "$list"
  echo "$input $out/kit_update/rules.openrcx.sky130A.$model.kit_update $out/spef/rules_$corner.spef" >> "$list"
  echo "$out/update/shaoxing_bft.odb $out/kit_update/rules.openrcx.sky130A.$model.kit_update $out/spef/update_${corner}_routed.spef" >> "$list"
done
echo "kit_trial: $(wc -l < "$list") extractions, $jobs at a time"
xargs -P "$jobs" -L 1 sh -c '"$0" "$@" > "$3.log" 2>&1 || { echo "kit_trial: extraction failed, see $3.log"; exit 255; }' \
  "$here/extract.tcl" < "$list"

# Estimated parasitics for the nets of replaced logic cells
"$here/estimate.tcl" "$out/update/shaoxing_bft.odb" "$out/kit_update/layer_rc.tcl" "$out/spef/update_estimated.spef" \
  > "$out/logs/estimate.log" 2>&1 || { tail -5 "$out/logs/estimate.log"; exit 1; }
for corner in "${!rules_of[@]}"; do
  python3 "$here/merge_spef.py" "$out/spef/update_${corner}_routed.spef" "$out/spef/update_estimated.spef" \
    "$out/update/changed_nets.txt" "$out/spef/update_$corner.spef"
done

# The rules' effect on net capacitance, by layer, at every corner
"$here/net_layers.tcl" "$input" "$out/spef/layers.tsv" > "$out/logs/net_layers.log" 2>&1
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  echo "kit_trial: capacitance, ${rules_of[$corner]} rules"
  python3 "$here/compare_caps.py" "$out/spef/layers.tsv" "$out/spef/base_$corner.spef" "$out/spef/rules_$corner.spef" \
    | tee "$out/logs/caps_${rules_of[$corner]}.log"
done

# Timing: every version, corner and mode in a session of its own, with the
# worst paths through the replaced cells (old names and new)
awk -F'\t' 'NR > 1 { if ($2 ~ /^dly/) print "delay", $1; else print "logic", $1 "\nlogic", $1 "_kit*" }' \
  "$out/update/banned.tsv" > "$out/update/replaced_cells.txt"
list=$out/logs/timing.list
: > "$list"
for version in base rules update; do
  odb=$input
  [[ $version == update ]] && odb=$out/update/shaoxing_bft.odb
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    for mode in func shift; do
      echo "$odb $out/spef/${version}_$corner.spef $corner $mode $out/timing/$version/$mode/$corner $out/update/replaced_cells.txt" >> "$list"
    done
  done
done
echo "kit_trial: $(wc -l < "$list") timing sessions, $jobs at a time"
xargs -P "$jobs" -L 1 sh -c 'mkdir -p "$5" && "$0" "$@" > "$5/time_corner.log" 2>&1 || { echo "kit_trial: timing failed, see $5/time_corner.log"; exit 255; }' \
  "$here/time_corner.tcl" < "$list"

python3 "$here/summarize.py" "$out" | tee "$out/summary.txt"
