#!/usr/bin/env python3
# Kit update trial: tables of the timing sessions
#
# Usage: summarize.py OUT_FOLDER
# Reads OUT_FOLDER/timing/VERSION/MODE/CORNER/{summary.tsv,setup.rpt,hold.rpt}
# as run.sh leaves them and prints the figures, the changes from base to
# update, and the worst paths with their five largest stages.

import os
import re
import sys

VERSIONS = ["base", "rules", "update"]
MODES = ["func", "shift"]
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]


def read_summary(path):
    figures = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            figures[fields[0]] = fields[1:]
    return figures


def worst_path(path):
    """Start, end, slack and the largest stages (cell and its output wire) of the first path."""
    with open(path) as source:
        text = source.read()
    block = text.split("Startpoint: ", 1)[1].split("\nStartpoint: ", 1)[0]
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = float(re.search(r"(-?[0-9.]+)\s+slack \(", block).group(1))
    arrival = block.split("data arrival time")[0]
    stages = []
    begun = False
    for line in arrival.splitlines():
        parts = re.split(r" ([v^]) ", line, maxsplit=1)
        if len(parts) != 3:
            continue
        numbers = parts[0].split()
        description = parts[2].strip()
        if not begun:
            begun = description.startswith(start + "/") or description.startswith(start + " ")
            if not begun:
                continue
        delay = float(numbers[-2])
        if len(numbers) >= 5 or description.endswith("(in)"):
            stages.append([delay, description])
        elif stages:
            stages[-1][0] += delay
    largest = sorted(stages, key=lambda stage: -stage[0])[:5]
    return start, end, slack, largest


def changed_net_caps(out):
    """Estimated against extracted capacitance of the changed nets that the input database has."""
    changed = {line.strip() for line in open(os.path.join(out, "update", "changed_nets.txt")) if line.strip()}

    def caps(path):
        names, found = {}, {}
        with open(path) as source:
            for line in source:
                if line.startswith("*") and re.match(r"\*\d+ ", line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                elif line.startswith("*D_NET"):
                    _, net, total = line.split()
                    net = names.get(net, net).replace("\\", "")
                    if net in changed:
                        found[net] = float(total)
        return found

    estimated = caps(os.path.join(out, "spef", "update_tt_025C_1v80.spef"))
    extracted = caps(os.path.join(out, "spef", "rules_tt_025C_1v80.spef"))
    both = sorted(set(estimated) & set(extracted))
    return len(changed), len(both), sum(estimated[n] for n in both), sum(extracted[n] for n in both)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: summarize.py OUT_FOLDER")
    out = sys.argv[1]
    figures = {}
    for version in VERSIONS:
        for mode in MODES:
            for short, corner in CORNERS:
                path = os.path.join(out, "timing", version, mode, corner, "summary.tsv")
                if not os.path.exists(path):
                    sys.exit(f"summarize: no {path}")
                figures[version, mode, short] = read_summary(path)

    print("Figures in ns (setup and hold: worst slack, failing endpoints; slew: pins over the SDC limit, worst)")
    print(f"{'version':8} {'mode':5} {'corner':6} {'setup':>8} {'fail':>4} {'hold':>8} {'fail':>4} "
          f"{'slew>lim':>8} {'worst':>7} {'clk first':>9} {'clk last':>8} {'skew':>6} {'pin slew':>8}")
    for version in VERSIONS:
        for mode in MODES:
            for short, _ in CORNERS:
                f = figures[version, mode, short]
                print(f"{version:8} {mode:5} {short:6} {float(f['setup'][0]):8.3f} {f['setup'][1]:>4} "
                      f"{float(f['hold'][0]):8.3f} {f['hold'][1]:>4} {f['slew'][1]:>8} {float(f['slew'][2]):7.3f} "
                      f"{float(f['clk'][1]):9.3f} {float(f['clk'][3]):8.3f} {float(f['clk'][5]):6.3f} "
                      f"{float(f['clock_pin_slew'][0]):8.3f}")

    print("\nChange from base to update (update minus base, ns; slew pins as a count)")
    for mode in MODES:
        for short, _ in CORNERS:
            b, u, r = figures["base", mode, short], figures["update", mode, short], figures["rules", mode, short]
            print(f"{mode:5} {short}: setup {float(u['setup'][0]) - float(b['setup'][0]):+.3f} "
                  f"(rules alone {float(r['setup'][0]) - float(b['setup'][0]):+.3f}), "
                  f"hold {float(u['hold'][0]) - float(b['hold'][0]):+.3f} "
                  f"(rules alone {float(r['hold'][0]) - float(b['hold'][0]):+.3f}), "
                  f"insertion {float(u['clk'][3]) - float(b['clk'][3]):+.3f}, "
                  f"skew {float(u['clk'][5]) - float(b['clk'][5]):+.3f}, "
                  f"slew pins {int(u['slew'][1]) - int(b['slew'][1]):+d}, "
                  f"worst slew {float(u['slew'][2]) - float(b['slew'][2]):+.3f}, "
                  f"clock pin slew {float(u['clock_pin_slew'][0]) - float(b['clock_pin_slew'][0]):+.3f}")

    print("\nWorst slack through the replaced cells' outputs (setup / hold, ns)")
    for version in VERSIONS:
        for mode in MODES:
            cells = []
            for short, _ in CORNERS:
                f = figures[version, mode, short]
                for group in ("delay", "logic"):
                    if "through_" + group in f:
                        count, setup, hold = f["through_" + group]
                        cells.append(f"{short} {group} ({count} pins) {setup} / {hold}")
            print(f"{version:6} {mode:5} " + "; ".join(cells))

    print("\nWorst paths")
    for version in VERSIONS:
        for mode in MODES:
            for word, short in (("setup", "ss"), ("hold", "ff")):
                corner = dict(CORNERS)[short]
                start, end, slack, stages = worst_path(os.path.join(out, "timing", version, mode, corner, word + ".rpt"))
                print(f"{version:6} {mode:5} {word} {short} {slack:+.4f}  {start} -> {end}")
                for delay, description in stages:
                    print(f"    {delay:7.4f}  {description}")

    changed, both, estimated, extracted = changed_net_caps(out)
    print(f"\nEstimated nets: {changed} nets of replaced logic cells; {both} of them also in the input database, "
          f"at tt {estimated * 1000:.2f} fF estimated against {extracted * 1000:.2f} fF extracted with the same cells")


if __name__ == "__main__":
    main()
