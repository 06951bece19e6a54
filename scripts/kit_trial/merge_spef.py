#!/usr/bin/env python3
# Kit update trial: extracted parasitics with estimated ones for changed nets
#
# Usage: merge_spef.py EXTRACTED.spef ESTIMATED.spef CHANGED_NETS.txt OUT.spef
# Copies the extraction, leaves out the nets named in CHANGED_NETS.txt (their
# routing was removed) and appends those nets from the estimate, with the
# estimate's values converted to the extraction's units.

import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(lines):
    found = {}
    for line in lines:
        unit = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
        if unit:
            found[unit.group(1)] = float(unit.group(2)) * UNITS[unit.group(3).upper()]
        if line.startswith("*D_NET"):
            break
    if set(found) != {"C", "R"}:
        sys.exit("merge_spef: no *C_UNIT or *R_UNIT in a header")
    return found


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: merge_spef.py EXTRACTED.spef ESTIMATED.spef CHANGED_NETS.txt OUT.spef")
    extracted_path, estimated_path, changed_path, out_path = sys.argv[1:]
    changed = {plain(line.strip()) for line in open(changed_path) if line.strip()}
    extracted = open(extracted_path).read().splitlines()
    estimated = open(estimated_path).read().splitlines()
    target_units = units(extracted)
    source_units = units(estimated)
    c_scale = source_units["C"] / target_units["C"]
    r_scale = source_units["R"] / target_units["R"]

    # The estimate's sections for the changed nets, in the extraction's units
    names = {}
    added = []
    taken = set()
    keep = False
    section = None
    for line in estimated:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = None
        elif section == "map" and line.startswith("*") and " " in line:
            index, name = line.split(None, 1)
            names[index] = name
            continue
        if line.startswith("*D_NET"):
            _, net, total = line.split()
            net = names.get(net, net)
            keep = plain(net) in changed
            part = None
            if keep:
                taken.add(plain(net))
                line = f"*D_NET {net} {float(total) * c_scale:.6g}"
        elif keep and line.startswith("*CAP"):
            part = "cap"
        elif keep and line.startswith("*RES"):
            part = "res"
        elif keep and line.startswith("*"):
            part = None
        elif keep and part in ("cap", "res") and line.strip():
            fields = [re.sub(r"^\*\d+", lambda match: names.get(match.group(0), match.group(0)), field)
                      for field in line.split()]
            fields[-1] = f"{float(fields[-1]) * (c_scale if part == 'cap' else r_scale):.6g}"
            line = " ".join(fields)
        if keep:
            if line.startswith("*I ") or line.startswith("*P "):
                fields = line.split()
                fields[1] = re.sub(r"^\*\d+", lambda match: names.get(match.group(0), match.group(0)), fields[1])
                line = " ".join(fields)
            added.append(line)
            if line.startswith("*END"):
                keep = False
    missing = changed - taken
    if missing:
        sys.exit(f"merge_spef: {len(missing)} changed nets not in {estimated_path}, first {sorted(missing)[0]}")

    # The extraction without the changed nets
    names = {}
    kept = []
    dropped = 0
    skip = False
    section = None
    for line in extracted:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            section = None
        if section == "map" and line.startswith("*") and " " in line:
            index, name = line.split(None, 1)
            names[index] = name
        if line.startswith("*D_NET"):
            net = names.get(line.split()[1], line.split()[1])
            skip = plain(net) in changed
            dropped += skip
        if not skip:
            kept.append(line)
        elif line.startswith("*END"):
            skip = False
    with open(out_path, "w") as target:
        target.write("\n".join(kept + [""] + added) + "\n")
    print(f"merge_spef: {dropped} changed nets left out of {extracted_path}, "
          f"{len(taken)} taken from {estimated_path}, wrote {out_path}")


if __name__ == "__main__":
    main()
