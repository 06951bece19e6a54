#!/usr/bin/env bash
# Kit update trial: prove the replacements equal the banned cells
#
# Usage: scripts/kit_trial/check_replacement.sh OUT_FOLDER DONT_USE.txt
# Builds a placed database with one of every banned cell, each between ports,
# runs replace_banned.tcl on it and proves with Yosys, from the Liberty
# functions, that the netlist after replacement equals the one before.

set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/kit_trial/check_replacement.sh OUT_FOLDER DONT_USE.txt" >&2
  exit 2
fi
out=$1
dont_use=$2
here=$(cd "$(dirname "$0")" && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
mkdir -p "$out"

# One instance of every banned cell, its inputs and output on ports
python3 - "$dont_use" "$out/before.v" <<'EOF'
import sys
cells = [line.strip() for line in open(sys.argv[1]) if line.strip()]
pins = {"mux4": (["A0", "A1", "A2", "A3", "S0", "S1"], "X"), "xor3": (["A", "B", "C"], "X"),
        "xnor3": (["A", "B", "C"], "X"), "dlygate4sd": (["A"], "X"), "dlymetal6s": (["A"], "X")}
ports, body = [], []
for number, cell in enumerate(cells):
    kind = next(key for key in pins if cell.split("__")[1].startswith(key))
    inputs, output = pins[kind]
    connections = [f".{pin}(i{number}_{pin})" for pin in inputs] + [f".{output}(o{number})"]
    ports += [f"input i{number}_{pin}" for pin in inputs] + [f"output o{number}"]
    body.append(f"  {cell} u{number} ({', '.join(connections)});")
with open(sys.argv[2], "w") as target:
    target.write("module banned_cells (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n")
print(f"check_replacement: {len(cells)} banned cells in {sys.argv[2]}")
EOF

# Place them and write the database
cat > "$out/before.tcl" <<EOF
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $liberty
read_verilog $out/before.v
link_design banned_cells
initialize_floorplan -die_area {0 0 200 200} -core_area {10 10 190 190} -site unithd
source $platform/make_tracks.tcl
place_pins -hor_layers met3 -ver_layers met2
set x 20000
foreach inst [[ord::get_db_block] getInsts] {
  \$inst setLocation \$x 21760
  \$inst setPlacementStatus PLACED
  incr x 12000
}
write_db $out/before.odb
EOF
openroad -no_init -no_splash -threads 4 -exit "$out/before.tcl" > "$out/before.log" 2>&1 || {
  tail -20 "$out/before.log"
  echo "check_replacement: FAIL, cannot build the test database"
  exit 1
}

"$here/replace_banned.tcl" "$out/before.odb" "$out/after" "$dont_use" | tee "$out/replace.log"

cat > "$out/after.tcl" <<EOF
read_db $out/after/shaoxing_bft.odb
write_verilog $out/after.v
EOF
openroad -no_init -no_splash -threads 4 -exit "$out/after.tcl" > "$out/after.log" 2>&1

# Equivalence from the Liberty functions
yosys -q -l "$out/equiv.log" -p "
  read_liberty -ignore_miss_func $liberty
  read_verilog $out/before.v
  rename banned_cells before
  read_verilog $out/after.v
  rename banned_cells after
  miter -equiv -flatten -make_assert before after miter
  hierarchy -top miter
  sat -verify -prove-asserts -show-ports miter
" > /dev/null || {
  grep -i -m5 'fail\|error' "$out/equiv.log"
  echo "check_replacement: FAIL, the netlists differ"
  exit 1
}
before=$(grep -c 'sky130_fd_sc_hd__' "$out/before.v")
after=$(grep -c 'sky130_fd_sc_hd__' "$out/after.v")
echo "check_replacement: PASS, $before banned cells and their $after replacements are equivalent"
