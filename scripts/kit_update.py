#!/usr/bin/env python3
# Kit update: banned cells and raised wire capacitance
#
# Writes into the --out folder only:
#   dont_use.txt      the banned cells, one a line, expanded from the kit's Liberty
#   dont_use.mk       the same as one make variable, KIT_UPDATE_DONT_USE
#   layer_rc.tcl      the platform's setRC.tcl with met1 to met5 capacitance scaled
#   rules.openrcx.sky130A.{min,nom,max}.kit_update
#                     the kit's OpenRCX rules with met1 to met5 capacitance scaled
#
# The rule files number routing layers from 1: li1 is Metal 1, met1 Metal 2 and
# met5 Metal 6. The numbers are taken from the platform's technology LEF. Each
# "Metal N" section describes a wire of layer N in its context:
#   RESOVER         rows "distance distance 0 resistance": resistance only, kept.
#   OVER, UNDER,    rows "distance coupling fringe resistance": coupling to the
#   OVERUNDER       neighbours on layer N and fringe and area capacitance to the
#                   layers below and above. Columns 2 and 3 are scaled.
#   DIAGUNDER       rows "distance coupling diagonal resistance": coupling to
#                   wires of a higher layer beside the wire. Columns 2 and 3
#                   are scaled.
# Every capacitance of a Metal N section is scaled by layer N's factor, also
# where the other plate is a wire of another layer, because the extractor
# computes a wire's capacitance from its own layer's section. A wire of layer N
# thereby gains its layer's increase in total capacitance. A crossing between
# two layers is still computed from each wire's own section, so a met2 net
# crossed by met3 wires of other nets sees 10% on that part.

import argparse
import fnmatch
import os
import re
import sys

BANNED = [
    "sky130_fd_sc_hd__dlygate4sd*",
    "sky130_fd_sc_hd__dlymetal6s*",
    "sky130_fd_sc_hd__xor3_*",
    "sky130_fd_sc_hd__xnor3_*",
    "sky130_fd_sc_hd__mux4_*",
]
FACTORS = {"met1": 1.15, "met2": 1.15, "met3": 1.10, "met4": 1.10, "met5": 1.10}
CORNERS = ["min", "nom", "max"]


def fail(message):
    sys.exit(f"kit_update: {message}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def banned_cells(liberty_path, patterns):
    cells = re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', read(liberty_path))
    if not cells:
        fail(f"no cell in {liberty_path}")
    banned = []
    for pattern in patterns:
        matched = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            fail(f"pattern {pattern} matches no cell of {liberty_path}")
        print(f"kit_update: {pattern}: {' '.join(name.split('__')[-1] for name in matched)}")
        banned += [name for name in matched if name not in banned]
    return banned


def routing_levels(tech_lef_path):
    layers = {}
    name = None
    for line in read(tech_lef_path).splitlines():
        opened = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if opened:
            name = opened.group(1)
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers[name] = len(layers) + 1
            name = None
        elif re.match(r"\s*END\s+", line):
            name = None
    for layer in FACTORS:
        if layer not in layers:
            fail(f"no routing layer {layer} in {tech_lef_path}")
    return layers


def scaled_layer_rc(text, path):
    lines = []
    found = set()
    for line in text.splitlines():
        command = re.match(r"(\s*set_layer_rc\s.*-layer\s+)(\S+)(.*)$", line)
        if command and command.group(2) in FACTORS:
            layer = command.group(2)
            factor = FACTORS[layer]
            value = re.search(r"-capacitance\s+(\S+)", line)
            if not value:
                fail(f"{path}: {layer} has no capacitance")
            scaled = f"{float(value.group(1)) * factor:.6g}"
            line = line[:value.start(1)] + scaled + line[value.end(1):]
            line += f"  ;# {value.group(1)} x {factor}"
            found.add(layer)
        lines.append(line)
    missing = [layer for layer in FACTORS if layer not in found]
    if missing:
        fail(f"{path} sets no capacitance for {' '.join(missing)}")
    if not any(re.match(r"\s*set_wire_rc\s", line) for line in lines):
        fail(f"{path} has no set_wire_rc, so the scaled layers would reach no estimate")
    return lines


def scaled_rules(text, path, factor_by_level):
    lines = []
    level = None
    table = None
    scaled = {}
    for number, line in enumerate(text.splitlines(), 1):
        header = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            level = int(header.group(1))
            table = header.group(2)
        elif line.startswith("END DensityModel"):
            level = None
        row = line.split()
        if len(row) == 4 and re.match(r"[0-9.]", line) and level is not None:
            if table == "RESOVER" or level not in factor_by_level:
                lines.append(line)
                continue
            factor = factor_by_level[level]
            try:
                values = [float(value) for value in row]
            except ValueError:
                fail(f"{path}:{number}: not a row of numbers: {line}")
            row[1] = f"{values[1] * factor:.6g}"
            row[2] = f"{values[2] * factor:.6g}"
            line = " ".join(row)
            scaled[level] = scaled.get(level, 0) + 1
        lines.append(line)
    missing = [level for level in factor_by_level if not scaled.get(level)]
    if missing:
        fail(f"{path} has no capacitance rows for Metal {' '.join(map(str, missing))}")
    return lines, scaled


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Write the kit update's banned cells, layer RC and extraction rules.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--pdk", default=os.path.join(pdk_root, "sky130A"))
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "sky130hd"))
    parser.add_argument("--liberty", help="Liberty to expand the patterns from (default: the kit's tt_025C_1v80)")
    parser.add_argument("--extra-pattern", action="append", default=[], help="another banned-cell pattern")
    args = parser.parse_args()

    liberty = args.liberty or os.path.join(
        args.pdk, "libs.ref", "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
    set_rc = os.path.join(args.platform, "setRC.tcl")
    tech_lef = os.path.join(args.platform, "lef", "sky130_fd_sc_hd.tlef")
    rules = {corner: os.path.join(args.pdk, "libs.tech", "openlane", f"rules.openrcx.sky130A.{corner}.calibre")
             for corner in CORNERS}

    # Write nowhere near the kit or the platform
    out = os.path.realpath(args.out)
    for protected in (args.pdk, args.platform):
        protected = os.path.realpath(protected)
        if out == protected or out.startswith(protected + os.sep):
            fail(f"output folder {args.out} lies inside {protected}")

    # Read and check every input before writing anything
    banned = banned_cells(liberty, BANNED + args.extra_pattern)
    print(f"kit_update: {len(banned)} banned cells from {len(BANNED) + len(args.extra_pattern)} patterns")
    levels = routing_levels(tech_lef)
    factor_by_level = {levels[layer]: factor for layer, factor in FACTORS.items()}
    layer_rc = scaled_layer_rc(read(set_rc), set_rc)
    scaled_files = {}
    for corner, path in rules.items():
        text = read(path)
        count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
        if not count or int(count.group(1)) != len(levels):
            fail(f"{path}: LayerCount does not match the {len(levels)} routing layers of {tech_lef}")
        scaled_files[corner] = scaled_rules(text, path, factor_by_level)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "dont_use.txt"), "w") as target:
        target.write("".join(f"{name}\n" for name in banned))
    with open(os.path.join(out, "dont_use.mk"), "w") as target:
        target.write(f"KIT_UPDATE_DONT_USE = {' '.join(banned)}\n")
    print(f"kit_update: wrote {args.out}/dont_use.txt and dont_use.mk")

    with open(os.path.join(out, "layer_rc.tcl"), "w") as target:
        target.write(f"# {set_rc} with the kit update's capacitance factors\n")
        target.write("\n".join(layer_rc) + "\n")
    print(f"kit_update: wrote {args.out}/layer_rc.tcl, capacitance of "
          + ", ".join(f"{layer} x {factor}" for layer, factor in FACTORS.items()))

    names = {level: layer for layer, level in levels.items()}
    for corner, (lines, scaled) in scaled_files.items():
        name = f"rules.openrcx.sky130A.{corner}.kit_update"
        with open(os.path.join(out, name), "w") as target:
            target.write("\n".join(lines) + "\n")
        rows = ", ".join(f"{names[level]} {scaled[level]}" for level in sorted(scaled))
        print(f"kit_update: wrote {args.out}/{name}, capacitance rows scaled: {rows}")


if __name__ == "__main__":
    main()
