#!/usr/bin/env python3
# Kit update trial: net capacitance by layer, kit rules against the kit's own
#
# Usage: compare_caps.py LAYERS.tsv ORIGINAL.spef UPDATED.spef
# Groups the nets by the layer that holds at least SHARE of their wire length
# (from net_layers.tcl) and compares the total capacitance of each net, wire
# and coupling, between two extractions of the same database. Fails when a
# group's increase is off its layer's factor by more than TOLERANCE.

import statistics
import sys

SHARE = 0.8
TOLERANCE = 0.02
FACTORS = {"met1": 1.15, "met2": 1.15, "met3": 1.10, "met4": 1.10, "met5": 1.10}


def net_caps(path):
    names = {}
    caps = {}
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*D_NET"):
                _, net, total = line.split()
                caps[names.get(net, net).replace("\\", "")] = float(total)
    return caps


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_caps.py LAYERS.tsv ORIGINAL.spef UPDATED.spef")
    layers_path, original_path, updated_path = sys.argv[1:]
    original = net_caps(original_path)
    updated = net_caps(updated_path)
    groups = {}
    with open(layers_path) as source:
        header = source.readline().split()[1:]
        for line in source:
            fields = line.split("\t")
            name = fields[0].replace("\\", "")
            lengths = dict(zip(header, map(float, fields[1:])))
            total = sum(lengths.values())
            if total <= 0 or name not in original or name not in updated or original[name] <= 0:
                continue
            share = {"met1-met2": lengths["met1"] + lengths["met2"],
                     "met3-met5": lengths["met3"] + lengths["met4"] + lengths["met5"]}
            share.update(lengths)
            for group, length in share.items():
                if group != "li1" and length >= SHARE * total:
                    groups.setdefault(group, []).append((original[name], updated[name]))
    print(f"compare_caps: {len(original)} nets in {original_path}, {len(updated)} in {updated_path}")
    print(f"compare_caps: nets with at least {SHARE:.0%} of their wire on a layer or layer group")
    print(f"  {'group':10} {'nets':>6} {'before pF':>10} {'after pF':>10} {'increase':>9} {'median':>7}  {'expected':>8}")
    failures = 0
    for group in ["met1-met2", "met1", "met2", "met3-met5", "met3", "met4", "met5"]:
        pairs = groups.get(group, [])
        if not pairs:
            print(f"  {group:10} {0:6d}")
            continue
        before = sum(pair[0] for pair in pairs)
        after = sum(pair[1] for pair in pairs)
        median = statistics.median(pair[1] / pair[0] for pair in pairs)
        expected = FACTORS[group.split("-")[0]]
        verdict = "PASS" if abs(after / before - expected) <= TOLERANCE else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"  {group:10} {len(pairs):6d} {before:10.3f} {after:10.3f} {after / before - 1:9.2%} {median - 1:7.2%}"
              f"  {expected - 1:8.0%}  {verdict}")
    if failures or not groups:
        sys.exit(f"compare_caps: FAIL, {failures} groups off their factor")
    print("compare_caps: PASS, every group within "
          f"{TOLERANCE:.0%} of its factor")


if __name__ == "__main__":
    main()
