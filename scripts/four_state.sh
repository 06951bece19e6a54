#!/usr/bin/env bash
# Four-state start-up check in Icarus Verilog

set -u
cd "$(dirname "$0")/.."

cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
  echo "FOUR-STATE FAIL kit cell models not found under \$PDK_ROOT ($cells)"
  exit 1
fi

# Keep the build out of the repository
work="$(mktemp -d "${TMPDIR:-/tmp}/four_state.XXXXXX")"
echo "building in $work"

# Compile the RTL, the SRAM model and the kit's own model of the clock gate
echo "compiling with iverilog -g2012"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY='#0' -s four_state_tb -o "$work/four_state.vvp" \
    tb/four_state_tb.sv rtl/*.sv tb/sram_model.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FOUR-STATE FAIL Icarus could not compile the RTL (see the messages above)"
  exit 1
fi
grep -i "sorry\|warning" "$work/compile.log" | sort | uniq -c

# Simulate and require the pass line
echo "simulating"
vvp -n "$work/four_state.vvp" | tee "$work/sim.log"
if ! grep -q "^FOUR-STATE PASS" "$work/sim.log" || grep -q "FOUR-STATE FAIL\|FOUR-STATE ERROR" "$work/sim.log"; then
  echo "FOUR-STATE FAIL see $work/sim.log"
  exit 1
fi
rm -rf "$work"
echo "four-state check passed"
