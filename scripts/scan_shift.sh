#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."
odb="${1:-build/place/shaoxing_bft.odb}"
work="${2:-build/scan_shift}"
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
export TMPDIR="${TMPDIR:-/tmp}"

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"
[ -f "$cells/sky130_fd_sc_hd.v" ] && [ -f "$cells/primitives.v" ] || fail "kit cell models not found under \$PDK_ROOT ($cells)"
rm -rf "$work"
mkdir -p "$work"

# Write the netlist from the database
echo "writing the netlist of $odb"
cat > "$work/write_netlist.tcl" <<EOF
read_db $odb
write_verilog $work/shaoxing_bft.v
EOF
openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { cat "$work/netlist.log"; fail "openroad could not write the netlist"; }

# Trace each chain back from scan_out through Q and SCD pins and buffers
echo "tracing the chains in the netlist"
python3 - "$work/shaoxing_bft.v" "$work/chains.txt" <<'EOF' || fail "the chains could not be traced (see above)"
import re
import sys

netlist, chain_file = sys.argv[1:3]
text = re.sub(r"//[^\n]*", "", open(netlist).read())


def name(token):
    return re.sub(r"\s+", "", token).lstrip("\\")


# Join nets that assign statements make equal
alias = {}


def canonical(net):
    while net in alias:
        net = alias[net]
    return net


for left, right in re.findall(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", text):
    left, right = canonical(name(left)), canonical(name(right))
    if left != right:
        alias[left] = right

# Collect the cells and the output pin that drives each net
outputs = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
driver = {}
for master, instance, body in re.findall(r"(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", text, re.S):
    pins = {pin: canonical(name(net)) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
    for pin, net in pins.items():
        if pin in outputs and net:
            driver[net] = (master, instance.lstrip("\\"), pin, pins)

chains = []
for chain in range(8):
    start = canonical(f"scan_in[{chain}]")
    net = canonical(f"scan_out[{chain}]")
    flops = []
    seen = set()
    while net != start:
        if net in seen or net not in driver:
            sys.exit(f"chain {chain}: net {net} after {len(flops)} flops has no driver on the chain")
        seen.add(net)
        master, instance, pin, pins = driver[net]
        if re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)", master):
            net = pins.get("A", "")
        elif pin == "Q" and "SCE" in pins:
            if not pins.get("SCD"):
                sys.exit(f"chain {chain}: SCD of {instance} is unconnected, {len(flops)} flops from scan_out")
            flops.append(instance)
            net = pins["SCD"]
        else:
            sys.exit(f"chain {chain}: {instance} ({master}) drives {pin} into the chain")
    print(f"chain {chain}: {len(flops)} flops, {flops[-1]} to {flops[0]}")
    chains.append(len(flops))

with open(chain_file, "w") as handle:
    for chain, length in enumerate(chains):
        handle.write(f"{chain} {length}\n")
EOF

# Compile the netlist with the kit's functional cell models
# Flops get a 1 ns clock-to-Q. With #0 a flop behind a clock gate samples the
# new value of an ungated neighbour in the same time step and skips a shift.
echo "compiling with iverilog -g2012"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY='#1' -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$work/shaoxing_bft.v" tb/sram_model.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "Icarus could not compile the netlist"; }

# Shift the pattern through every chain
echo "simulating"
lengths=$(awk '{printf "+length%d=%d ", $1, $2}' "$work/chains.txt")
vvp -n "$work/scan_shift.vvp" $lengths | tee "$work/sim.log"
if ! grep -q "^SCAN SHIFT PASS" "$work/sim.log" || grep -q "SCAN SHIFT FAIL" "$work/sim.log"; then
  fail "see $work/sim.log"
fi
echo "scan shift passed"
