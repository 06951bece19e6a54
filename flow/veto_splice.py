# Splice the routed veto nets into the patched DEF

import re
import sys

if len(sys.argv) != 7:
    sys.exit("usage: veto_splice.py PATCHED.def ROUTED.tsv BRANCHES.tsv ANCHORS.tsv BRIDGES.tsv OUT.def")
patched_file, routed_file, branches_file, anchors_file, bridges_file, out_file = sys.argv[1:]


def say(text):
    print(f"veto_splice: {text}", flush=True)


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"veto_splice: no {name} section")
    return match


def entries(body):
    parts = re.split(r"^(?=    - )", body, flags=re.MULTILINE)
    found = {}
    for part in parts:
        if not part.strip():
            continue
        if not part.startswith("    - "):
            sys.exit(f"veto_splice: unparsed text: {part[:80]!r}")
        found[part.split()[1]] = part
    return found


with open(patched_file) as handle:
    patched = handle.read()
with open(routed_file) as handle:
    rows = [line.split("\t") for line in handle.read().splitlines() if line]
with open(branches_file) as handle:
    branches = [line.split("\t") for line in handle.read().splitlines() if line]
with open(bridges_file) as handle:
    bridge_rows = [line.split("\t") for line in handle.read().splitlines() if line]
if any(len(row) != 10 or not all(value.isdigit() for value in (row[3], row[4], row[7], row[8])) for row in bridge_rows):
    sys.exit("veto_splice: unparsed line in the bridges")
with open(anchors_file) as handle:
    anchor_rows = [line.split("\t") for line in handle.read().splitlines() if line]
if any(len(row) != 2 for row in rows) or any(len(row) != 2 for row in branches) or any(
        len(row) != 7 or not row[4].isdigit() or not row[5].isdigit() for row in anchor_rows):
    sys.exit("veto_splice: unparsed line in the routed nets or the branches")

# Read each round's DEF once
rounds = {}
for name, source in rows:
    if source not in rounds:
        with open(source) as handle:
            text = handle.read()
        rounds[source] = (entries(sections(text, "NETS").group(2)), entries(sections(text, "VIAS").group(2)))
        say(f"read {source}")

# Take each routed net's entry from the round that wrote it; its connections must not differ
patched_nets = sections(patched, "NETS")
kept = entries(patched_nets.group(2))
routed = {name: rounds[source][0].get(name, "") for name, source in rows}
replaced = []
taken = 0
for name, entry in routed.items():
    if name.startswith("veto_branch_") or name.startswith("veto_bridge_"):
        continue
    if name not in kept:
        sys.exit(f"veto_splice: {name} is not in the patched DEF")
    pins = len(re.findall(r"\( \S+ \S+ \)", kept[name].split("+")[0]))
    if pins < 2:
        say(f"{name} has {pins} pin and needs no route")
        continue
    if "+ ROUTED" not in entry:
        sys.exit(f"veto_splice: {name} has no route")
    if kept[name].split("+")[0].split() != entry.split("+")[0].split():
        sys.exit(f"veto_splice: the connections of {name} differ between the two DEF files")
    if "+ ROUTED" in kept[name]:
        replaced.append(name)
    kept[name] = entry
    taken += 1
say(f"{taken} routed nets taken, {len(replaced)} of them start nets routed again beside the new wires: {' '.join(replaced) or 'none'}")

# Add each branch's wires to the start net whose wires were kept, with the via from that
# net's wire up to the pad on which the branch ends
anchors = {row[0]: row for row in anchor_rows}
joined = 0
for number, (name, pin) in enumerate(branches):
    if f"veto_branch_{number}" not in routed:
        if name not in routed:
            sys.exit(f"veto_splice: branch {number} ({pin}) has no route, nor is {name} routed whole")
        continue
    branch = routed[f"veto_branch_{number}"]
    start = branch.find("+ ROUTED ")
    end = branch.rstrip().rfind(";")
    if start < 0 or end < start or "+" in branch[start + 1:end]:
        sys.exit(f"veto_splice: unparsed route of branch {number} ({pin} to {name})")
    if name not in kept or "+ ROUTED" not in kept[name]:
        sys.exit(f"veto_splice: {name} has no kept wires to join")
    target = kept[name].rstrip()
    if not target.endswith(";"):
        sys.exit(f"veto_splice: unparsed entry of {name}")
    if f"veto_branch_{number}" not in anchors or anchors[f"veto_branch_{number}"][1] != name:
        sys.exit(f"veto_splice: branch {number} has no anchor on {name}")
    _, _, _, layer, x, y, via = anchors[f"veto_branch_{number}"]
    segments = "NEW " + branch[start + len("+ ROUTED "):end].strip() + f"\n      NEW {layer} ( {x} {y} ) {via}"
    kept[name] = target[:-1].rstrip() + "\n      " + segments + "\n      ;\n"
    joined += 1
say(f"{joined} branches joined to their nets")

# Add each bridge's wires to the start net whose parts it joins, with the vias at both ends
for bridge, name, *ends in bridge_rows:
    route = routed.get(bridge, "")
    start = route.find("+ ROUTED ")
    end = route.rstrip().rfind(";")
    if start < 0 or end < start or "+" in route[start + 1:end]:
        sys.exit(f"veto_splice: unparsed or missing route of {bridge} ({name})")
    if name not in kept or "+ ROUTED" not in kept[name]:
        sys.exit(f"veto_splice: {name} has no kept wires to join")
    target = kept[name].rstrip()
    vias = "".join(f"\n      NEW {ends[i]} ( {ends[i + 1]} {ends[i + 2]} ) {ends[i + 3]}" for i in (0, 4))
    kept[name] = target[:-1].rstrip() + "\n      NEW " + route[start + len("+ ROUTED "):end].strip() + vias + "\n      ;\n"
say(f"{len(bridge_rows)} bridges joined to their nets")

# Add the vias that the router made
patched_vias = sections(patched, "VIAS")
vias = entries(patched_vias.group(2))
added = 0
for _, round_vias in rounds.values():
    for name, entry in round_vias.items():
        if name in vias:
            if vias[name] != entry:
                sys.exit(f"veto_splice: via {name} differs between the DEF files")
            continue
        vias[name] = entry
        added += 1
say(f"{added} vias added")

# Write the patched DEF with both sections replaced
net_section = f"NETS {len(kept)} ;\n{''.join(kept.values())}END NETS\n"
via_section = f"VIAS {len(vias)} ;\n{''.join(vias.values())}END VIAS\n"
result = (patched[:patched_vias.start()] + via_section + patched[patched_vias.end():patched_nets.start()]
          + net_section + patched[patched_nets.end():])
with open(out_file, "w") as handle:
    handle.write(result)
say(f"wrote {out_file}")
