#!/usr/bin/env bash
# Hand-off views

set -u
cd "$(dirname "$0")/.."
usage="usage: scripts/handoff_views.sh DB_FOLDER SIGNOFF_FOLDER OUT_FOLDER [VIEWS_FOLDER]"
database="${1:?$usage}"
signoff="${2:?$usage}"
out="${3:?$usage}"
views="${4:-$(dirname "$database")/views}"
threads="${THREADS:-3}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export TMPDIR="${TMPDIR:-/tmp}"
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"
sram="$views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
odb="$database/shaoxing_bft.odb"
gds="$database/shaoxing_bft.gds"
parasitics="$signoff/parasitics"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"
logs="$out/logs"

fail() {
  echo "HANDOFF FAIL $*"
  exit 1
}

# Run one OpenROAD script with its log
run_openroad() {
  local log=$1
  local script=$2
  shift 2
  env "$@" openroad -threads "$threads" -no_init -no_splash -exit "$script" >"$log" 2>&1 \
    || { tail -20 "$log"; fail "$script ended with an error, see $log"; }
}

# Check the inputs
echo "handoff: database $odb, parasitics $parasitics, SRAM view $sram"
inputs=("$odb" "$gds" "$sram")
for corner in $corners; do
  inputs+=("$parasitics/$corner.spef" "$kit/sky130_fd_sc_hd__$corner.lib")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
for corner in $corners; do
  [ "$parasitics/$corner.spef" -nt "$odb" ] || fail "$parasitics/$corner.spef is older than $odb, so extract it again"
done
command -v openroad >/dev/null || fail "openroad not found"
command -v sta >/dev/null || fail "sta not found"

# Clear the earlier views
mkdir -p "$out"
rm -f "$out"/shaoxing_bft* "$out/NOTES"
rm -rf "$logs"
mkdir -p "$logs"
out=$(realpath "$out")
logs="$out/logs"
odb=$(realpath "$odb")
sram=$(realpath "$sram")
parasitics=$(realpath "$parasitics")

# Copy the layout and the extraction
echo "handoff: copying the GDS and the SPEF of each corner"
cp "$gds" "$out/shaoxing_bft.gds"
for corner in $corners; do
  cp "$parasitics/$corner.spef" "$out/shaoxing_bft_$corner.spef"
done

# Write the abstract and the netlists
echo "handoff: writing the abstract LEF and the netlists"
run_openroad "$logs/layout.log" flow/handoff_layout.tcl HANDOFF_ODB="$odb" HANDOFF_OUT="$out"
ports=$(sed -n 's/^handoff: \([0-9]*\) signal ports$/\1/p' "$logs/layout.log")
[ -n "$ports" ] || fail "no port count in $logs/layout.log"

# Write the constraints of each mode
for mode in $modes; do
  echo "handoff: writing the $mode constraints"
  run_openroad "$logs/sdc_$mode.log" flow/handoff_sdc.tcl HANDOFF_MODE="$mode" HANDOFF_ODB="$odb" \
    HANDOFF_SRAM_LIB="$sram" HANDOFF_PARASITICS="$parasitics" HANDOFF_SDC="$out/shaoxing_bft_$mode.sdc"

  # Drop the input drivers from the model's constraints. write_timing_model
  # would otherwise add the clock port's driving cell to every arc.
  grep -v '^set_driving_cell' "$out/shaoxing_bft_$mode.sdc" >"$logs/model_$mode.sdc"
done

# Write a timing model for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    echo "handoff: writing the $mode timing model at $corner"
    run_openroad "$logs/model_${mode}_$corner.log" flow/handoff_model.tcl HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" \
      HANDOFF_ODB="$odb" HANDOFF_SRAM_LIB="$sram" HANDOFF_SPEF="$parasitics/$corner.spef" \
      HANDOFF_SDC="$logs/model_$mode.sdc" HANDOFF_LIBERTY="$out/shaoxing_bft_${mode}_$corner.lib"
  done
done

# Check that every view is present and not empty
echo "handoff: checking the views"
views_expected=(shaoxing_bft.gds shaoxing_bft.lef shaoxing_bft.v shaoxing_bft.pg.v)
for mode in $modes; do
  views_expected+=("shaoxing_bft_$mode.sdc")
  for corner in $corners; do
    views_expected+=("shaoxing_bft_${mode}_$corner.lib")
  done
done
for corner in $corners; do
  views_expected+=("shaoxing_bft_$corner.spef")
done
for view in "${views_expected[@]}"; do
  [ -s "$out/$view" ] || fail "view $view is missing or empty"
  echo "handoff: $view, $(du -h "$out/$view" | cut -f1)"
done

# Check the copies
cmp -s "$gds" "$out/shaoxing_bft.gds" || fail "the GDS copy differs from $gds"
for corner in $corners; do
  cmp -s "$parasitics/$corner.spef" "$out/shaoxing_bft_$corner.spef" || fail "the $corner SPEF copy differs"
done

# Check the abstract's layers
lef_layers=$(awk '
  $1 == "PIN" { pin = $2; use = "SIGNAL" }
  $1 == "USE" && pin != "" { use = $2 }
  $1 == "END" && $2 == pin { pin = "" }
  $1 == "OBS" { obstruction = 1 }
  $1 == "LAYER" && pin != "" { print (use == "POWER" || use == "GROUND" ? "supply" : "signal"), $2 }
  $1 == "LAYER" && obstruction { print "obstruction", $2 }
  $1 == "END" && obstruction && NF == 1 { obstruction = 0 }
' "$out/shaoxing_bft.lef" | sort -u)
echo "handoff: abstract layers:" $(echo "$lef_layers" | tr ' ' ':')
echo "$lef_layers" | grep -q '^signal met[5-9]\|^signal li\|^signal [^m]' && fail "a signal pin of the abstract lies outside met1 to met4"
echo "$lef_layers" | grep -q '^supply met5$' || fail "the abstract has no supply pins on met5"
echo "$lef_layers" | grep -q '^obstruction met5$' && fail "the abstract obstructs met5"
for layer in met1 met2 met3 met4; do
  echo "$lef_layers" | grep -q "^obstruction $layer\$" || fail "the abstract does not obstruct $layer"
done
lef_pins=$(grep -c '^  PIN ' "$out/shaoxing_bft.lef")
[ "$lef_pins" -eq $((ports + 2)) ] || fail "the abstract has $lef_pins pins, expected $ports signal ports and VDD, VSS"

# Check the netlists
grep -q '^module shaoxing_bft' "$out/shaoxing_bft.v" || fail "no module shaoxing_bft in shaoxing_bft.v"
grep -q '^module shaoxing_bft' "$out/shaoxing_bft.pg.v" || fail "no module shaoxing_bft in shaoxing_bft.pg.v"
grep -q '\.VPWR(' "$out/shaoxing_bft.pg.v" || fail "shaoxing_bft.pg.v has no supply connections"
grep -q '\.VPWR(' "$out/shaoxing_bft.v" && fail "shaoxing_bft.v has supply connections"

# Check that each SDC stands alone
for mode in $modes; do
  sdc="$out/shaoxing_bft_$mode.sdc"
  grep -Eq '^[[:space:]]*(source|include|read_sdc)[[:space:]]' "$sdc" && fail "$sdc reads another file"
  grep -Eq '/opt/|PDK_ROOT|::env|at_mean_arrival|mean_clock_arrival' "$sdc" && fail "$sdc refers to an installed tool"
  for clock in clk ring_clk; do
    grep -q "^create_clock -name $clock " "$sdc" || fail "$sdc has no clock $clock"
  done
done

# Read each model back in sta and time a few arcs
for mode in $modes; do
  for corner in $corners; do
    library="shaoxing_bft_${mode}_$corner"
    HANDOFF_LIBERTY="$out/$library.lib" HANDOFF_WORK="$logs" \
      sta -no_splash -exit flow/handoff_check.tcl >"$logs/check_$library.log" 2>&1 \
      || { tail -20 "$logs/check_$library.log"; fail "sta could not read $library.lib"; }
    arcs=$(grep "^handoff_check: $library " "$logs/check_$library.log") || fail "no arcs reported for $library"
    echo "$arcs"
    set -- $arcs
    [ "$4" -eq "$ports" ] || fail "$library has $4 signal ports, the database $ports"
    grep -q ' nan' <<<"$arcs" && fail "$library lacks one of the checked arcs"
  done
done

# Check that the fast models are faster than the slow ones
for mode in $modes; do
  slow=$(grep -h "^handoff_check: shaoxing_bft_${mode}_ss_100C_1v60 " "$logs"/check_*.log | awk '{print $6}')
  fast=$(grep -h "^handoff_check: shaoxing_bft_${mode}_ff_n40C_1v95 " "$logs"/check_*.log | awk '{print $6}')
  awk -v slow="$slow" -v fast="$fast" 'BEGIN { exit !(fast < slow) }' \
    || fail "$mode: clk to trig_data[5] is $fast ns at ff and $slow ns at ss"
  echo "handoff: $mode clk to trig_data[5] at 10 fF, $slow ns at ss and $fast ns at ff"
done

# Write the notes
{
  echo "Shaoxing-BFT hand-off views"
  echo
  echo "Database: $odb"
  echo "Parasitics: $parasitics (sign-off extraction)"
  echo
  echo "The SRAM macro (sky130_sram_1kbyte_1rw1r_32x256_8) has a typical Liberty only"
  echo "(TT, 1.8 V, 25 C). Every timing model times the SRAMs with that view at every"
  echo "corner, under the SDC's 10% SRAM derate."
  echo
  echo "The timing models give every arc from the clk and ring_clk pins, so they"
  echo "include the block's own clock tree. They carry no port budgets. Each SDC"
  echo "counts its port budgets from the register named in its -reference_pin"
  echo "options, which is the one nearest the mean clock arrival at every corner."
  echo "write_timing_model gives VDD and VSS as plain input pins without timing."
  echo
  echo "Mean clock arrival at the registers (ns):"
  grep -h '^handoff: arrival func ' "$logs/sdc_func.log" | awk '{printf "  %-9s %-13s %s\n", $4, $5, $6}'
  echo
  echo "Arcs of the models at 10 fF (ns):"
  grep -h '^handoff_check: ' "$logs"/check_*.log | cut -d' ' -f2-
} >"$out/NOTES"

echo "handoff: ${#views_expected[@]} views in $out"
