# Cut the start nets of the all-beam veto change off the pins that they lose
#
# A start net that loses pins keeps its wires. The contacts on each lost pin are removed,
# then every wire, via and patch that led only to them, step by step from the cut, until a
# junction or a kept pin is reached. Nothing else of the net is changed, and no other net.
# A net whose kept pins are no longer joined by what is left (a route that ran through the
# lost pin) is listed as split, and flow/veto_route.py joins its parts by bridges. A net that
# keeps fewer than two pins, or a kept pin with no wire left, loses all its wires and is
# listed to be routed whole with the pins that it gains.

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: veto_trim.py PATCHED.def TRIMS.tsv OUT.def WHOLE.txt SPLIT.txt")
patched_file, trims_file, out_file, whole_file, split_file = sys.argv[1:]
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
# Half the default wire width of each layer, in database units
HALF_WIDTH = {"li1": 85, "met1": 70, "met2": 70, "met3": 150, "met4": 150, "met5": 800}


def say(text):
    print(f"veto_trim: {text}", flush=True)


def fail(text):
    sys.exit(f"veto_trim: {text}")


# Pin geometry: net, pin, kept or lost, layer and rectangle in database units
pins = {}
with open(trims_file) as handle:
    for number, line in enumerate(handle.read().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8 or fields[2] not in ("kept", "lost") or not all(re.fullmatch(r"-?\d+", value) for value in fields[4:]):
            fail(f"unparsed line {number} of {trims_file}: {line!r}")
        net, pin, state, layer = fields[:4]
        rect = tuple(int(value) for value in fields[4:])
        # Cut layers of a pin (mcon in some cells) touch no wire by themselves
        shapes = pins.setdefault(net, {}).setdefault((pin, state), [])
        if layer in LAYERS:
            shapes.append((layer, rect))

with open(patched_file) as handle:
    text = handle.read()
match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.MULTILINE | re.DOTALL)
if not match:
    fail(f"no NETS section in {patched_file}")
parts = re.split(r"^(?=    - )", match.group(2), flags=re.MULTILINE)
entries = {}
order = []
for part in parts:
    if not part.strip():
        continue
    if not part.startswith("    - "):
        fail(f"unparsed text: {part[:80]!r}")
    entries[part.split()[1]] = part
    order.append(part.split()[1])

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"


def parse_element(source, previous):
    """One wiring element: layer, points, optional via, patch; with its nodes."""
    tokens = source.split()
    if not tokens or tokens[0] not in LAYERS:
        fail(f"unparsed element {source!r}")
    layer = tokens[0]
    rest = source[len(layer):].strip()
    points = []
    x, y = previous
    while rest.startswith("("):
        point = re.match(POINT, rest)
        if not point:
            fail(f"unparsed point in {source!r}")
        x = x if point.group(1) == "*" else int(point.group(1))
        y = y if point.group(2) == "*" else int(point.group(2))
        points.append((x, y))
        rest = rest[point.end():].strip()
    via = None
    patch = False
    if rest.startswith("RECT"):
        if not re.fullmatch(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", rest):
            fail(f"unparsed patch in {source!r}")
        patch = True
    elif rest:
        if not re.fullmatch(r"[A-Za-z_][\w\[\]]*", rest):
            fail(f"unparsed element end {rest!r} in {source!r}")
        via = rest
    if not points or len(points) > 2 or (patch and len(points) != 1):
        fail(f"unparsed element {source!r}")
    nodes = [(layer,) + point for point in points]
    if via:
        top = LAYERS.index(layer) + 1
        if top >= len(LAYERS):
            fail(f"via above the top layer in {source!r}")
        nodes.append((LAYERS[top],) + points[-1])
    return {"text": source, "layer": layer, "points": points, "via": via, "patch": patch,
            "nodes": nodes}, points[-1]


def inside(node, rects):
    layer, x, y = node
    return any(layer == rect_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
               for rect_layer, rect in rects)


def segment_rect(element):
    (x1, y1), (x2, y2) = element["points"]
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def trim(name, entry, net_pins):
    start = entry.find("+ ROUTED ")
    end = entry.rstrip().rfind(";")
    if start < 0:
        fail(f"{name} has no wires")
    if "+ " in entry[start + 1:end]:
        fail(f"{name}: unparsed attribute after its wires")
    body = entry[start + len("+ ROUTED "):end]
    sources = [piece.strip() for piece in re.split(r"\bNEW\b", body)]
    elements = []
    previous = (0, 0)
    for source in sources:
        element, previous = parse_element(source, previous)
        elements.append(element)

    # Each node belongs to every element whose centre line passes through it
    all_nodes = {node for element in elements for node in element["nodes"]}
    for element in elements:
        if len(element["points"]) == 2:
            x1, y1, x2, y2 = segment_rect(element)
            if x1 != x2 and y1 != y2:
                fail(f"{name}: a diagonal segment {element['text']!r}")
            element["nodes"] = sorted(set(element["nodes"]) | {
                node for node in all_nodes
                if node[0] == element["layer"] and x1 <= node[1] <= x2 and y1 <= node[2] <= y2})

    kept_rects = [shape for (pin, state), shapes in net_pins.items() if state == "kept" for shape in shapes]
    lost_rects = [shape for (pin, state), shapes in net_pins.items() if state == "lost" for shape in shapes]
    kept_terminals = {node for node in all_nodes if inside(node, kept_rects)}

    # Cut: every element with a node on a lost pin, or a wire across one on the pin's layer
    removed = set()
    for index, element in enumerate(elements):
        if element["patch"]:
            continue
        if any(inside(node, lost_rects) and not inside(node, kept_rects) for node in element["nodes"]):
            removed.add(index)
        elif len(element["points"]) == 2:
            x1, y1, x2, y2 = segment_rect(element)
            half = HALF_WIDTH[element["layer"]]
            if any(layer == element["layer"] and x1 - half < rect[2] and x2 + half > rect[0]
                   and y1 - half < rect[3] and y2 + half > rect[1] for layer, rect in lost_rects):
                removed.add(index)
    cut = len(removed)
    for (pin, state), shapes in net_pins.items():
        if state == "lost" and not any(any(inside(node, shapes) for node in elements[index]["nodes"])
                                       for index in removed):
            fail(f"{name}: no contact found on the lost pin {pin}")

    # Prune: an element whose nodes lead on (to another element or a kept pin) at one place
    # at most led only to the cut, once its neighbours are gone
    def degree(node):
        return sum(1 for index, element in enumerate(elements)
                   if index not in removed and not element["patch"] and node in element["nodes"])

    front = {node for index in removed for node in elements[index]["nodes"]}
    while front:
        node = front.pop()
        for index, element in enumerate(elements):
            if index in removed or element["patch"] or node not in element["nodes"]:
                continue
            onward = [other for other in element["nodes"] if other in kept_terminals or degree(other) >= 2]
            if len(onward) <= 1:
                removed.add(index)
                front.update(element["nodes"])
    # A patch goes with the last element at its node
    for index, element in enumerate(elements):
        if element["patch"] and index not in removed and degree(element["nodes"][0]) == 0:
            removed.add(index)
    left = [element for index, element in enumerate(elements) if index not in removed]

    # The kept pins must still be joined by what is left
    parent = {}

    def find(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    for element in left:
        if element["patch"]:
            continue
        first = find(element["nodes"][0])
        for node in element["nodes"][1:]:
            parent[find(node)] = first
    kept_pins = [(pin, shapes) for (pin, state), shapes in net_pins.items() if state == "kept"]
    reached = {}
    for pin, shapes in kept_pins:
        roots = {find(node) for element in left for node in element["nodes"]
                 if not element["patch"] and inside(node, shapes)}
        reached[pin] = roots
    whole = None
    if len(kept_pins) < 2:
        whole = f"{len(kept_pins)} kept pin"
    elif not all(reached.values()):
        whole = "a kept pin with no wire left"
    if whole:
        say(f"{name}: routed whole, {whole}; all {len(elements)} elements removed")
        return entry[:start].rstrip() + " ;\n", "whole"
    state = "cut"
    parts = len({root for roots in reached.values() for root in roots})
    if not set.intersection(*reached.values()):
        state = "split"
    result = (entry[:start] + "+ ROUTED " + "\n      NEW ".join(element["text"] for element in left)
              + "\n      ;\n")
    say(f"{name}: {cut} elements cut at {sum(1 for pin, state in net_pins if state == 'lost')} lost pins, "
        f"{len(removed) - cut} more that led only to them removed, {len(left)} of {len(elements)} kept"
        + (f"; the kept pins lie on {parts} parts, to be joined by bridges" if state == "split" else ""))
    return result, state


routed_whole = []
split = []
for name in sorted(pins):
    if name not in entries:
        fail(f"{name} is not in {patched_file}")
    entries[name], state = trim(name, entries[name], pins[name])
    if state == "whole":
        routed_whole.append(name)
    elif state == "split":
        split.append(name)
with open(whole_file, "w") as handle:
    handle.write("".join(f"{name}\n" for name in routed_whole))
with open(split_file, "w") as handle:
    handle.write("".join(f"{name}\n" for name in split))

section = f"NETS {len(order)} ;\n{''.join(entries[name] for name in order)}END NETS\n"
with open(out_file, "w") as handle:
    handle.write(text[:match.start()] + section + text[match.end():])
say(f"{len(pins) - len(routed_whole)} nets cut, {len(split)} of them in parts to be joined by bridges, "
    f"{len(routed_whole)} to route whole; wrote {out_file}, {whole_file} and {split_file}")
