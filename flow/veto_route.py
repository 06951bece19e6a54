# Routing of the all-beam veto nets with every start wire held

import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
rounds = int(os.environ.get("VETO_ANTENNA_ROUNDS", "4"))


def say(text):
    print(f"veto_route: {text}", flush=True)


# Read the patched design from its DEF, since holding wires in a session that read the
# database stops the detailed router
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
# Every start net keeps its wires, cut at the pins that it lost (veto_trim.py). The new nets
# are routed whole, and each pin that a start net gains is joined by a branch to the
# nearest wire of that net, all in this one session.
design.readDef(f"{results}/6_veto_trimmed.def")
block = design.getBlock()
with open(f"{results}/veto_nets.txt") as handle:
    to_route = set(handle.read().split())
with open(f"{results}/veto_whole.txt") as handle:
    whole = set(handle.read().split())
with open(f"{results}/veto_split.txt") as handle:
    split = set(handle.read().split())
# Start nets that an earlier session found in the way of the routed nets are routed whole in
# this one, with new guides and jumpers, like every other routed net
session = int(os.environ.get("VETO_SESSION", "1"))
sessions = int(os.environ.get("VETO_SESSIONS", "3"))
release_file = f"{results}/veto_release.txt"
released = set()
if session > 1:
    with open(release_file) as handle:
        released = set(handle.read().split())
elif os.path.exists(release_file):
    os.remove(release_file)
avoid_file = f"{results}/veto_avoid.tsv"
avoided = set()
if session > 1:
    with open(avoid_file) as handle:
        for line in handle.read().splitlines():
            name, x, y = line.split("\t")
            avoided.add((name, int(x), int(y)))
elif os.path.exists(avoid_file):
    os.remove(avoid_file)
if os.path.exists(f"{results}/veto_routed.tsv"):
    os.remove(f"{results}/veto_routed.tsv")
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        sys.exit(f"veto_route: {name}, to be routed again, is not a signal net of the design")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
whole |= released
to_route |= whole
say(f"session {session} of at most {sessions}: read {block.getName()} from 6_veto_trimmed.def, {len(to_route)} nets "
    f"to route whole, {len(whole) - len(released)} of them start nets that veto_trim.py could not cut and "
    f"{len(released)} start nets taken up again")
with open(f"{results}/veto_branches.tsv") as handle:
    branches = [line.split("\t") for line in handle.read().splitlines() if line]
if any(len(row) != 2 for row in branches):
    sys.exit("veto_route: unparsed line in veto_branches.tsv")

# Hold every other routed net as special wiring of the same shapes, so that the router
# can neither move nor take up again any start wire. Global routing does not count
# special wiring of signal nets, so the met2 to met4 of the held wires is also kept as
# blockages for it. Held met1 is left out there, since it covers the pins of the nets that
# must be routed again and global routing then loses their access.
held = 0
shapes = 0
metal = {}
segments = {}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()


def wire_shapes(net):
    """The shapes of a net's wire: (via or None, layer, box, x, y) in path order."""
    found = []
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                found.append((shape.getTechVia() or shape.getVia(), None, None, x, y))
            else:
                found.append((None, shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), 0, 0))
    return found


def hold(net):
    """Make a net's wire special wiring of the same shapes."""
    global held, shapes
    found = wire_shapes(net)
    special = odb.dbSWire.create(net, "ROUTED")
    boxes = metal.setdefault(net.getName(), [])
    for via, layer, box, x, y in found:
        if via is not None:
            odb.dbSBox.create(special, via, x, y, "NONE")
            for part in via.getBoxes():
                if part.getTechLayer().getType() == "ROUTING":
                    boxes.append((part.getTechLayer(), part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
        else:
            odb.dbSBox.create(special, layer, *box, "NONE")
            boxes.append((layer,) + box)
        shapes += 1
    odb.dbWire.destroy(net.getWire())
    net.setSpecial()
    held += 1


def find_iterm(pin):
    inst_name, _, term = pin.rpartition("/")
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(term) if inst else None
    if iterm is None:
        sys.exit(f"veto_route: no pin {pin}")
    return iterm


# Each branch ends on an anchor: a via from a met1, met2 or met3 wire of its start net up to
# a pad on the layer above, at least 0.6 um from the wire's ends, with the via's enclosure on
# the wire's layer 0.15 um and the pad 0.2 um clear of every other held shape, nearest to the
# new pin (a met1 wire counts as 10 um further, being crowded with pin access), on the 5 nm
# grid. The pad stands as a port of the branch net, so that the router ends the branch on
# it; the splice adds the via to the start net's wires. A start net with several branches
# gets separate anchors.
ANCHOR_VIAS = {"met1": ("M1M2_PR", "met2"), "met2": ("M2M3_PR", "met3"), "met3": ("M3M4_PR", "met4")}
END = 600
SPACE = 150
PAD_SPACE = 200
GRID = 10
MET1_PENALTY = 10000
INDEX_GRID = 5000
# An anchor that a session gave up is not taken again within 3 um
AVOID = 3000


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def via_box(via, layer_name, x, y):
    for part in via.getBoxes():
        if part.getTechLayer().getName() == layer_name:
            return (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
    sys.exit(f"veto_route: via {via.getName()} has no shape on {layer_name}")


# Pins that move to branch nets, and the start nets that they join
moves = []
for number, (name, pin) in enumerate(branches):
    if name in whole:
        say(f"{pin} is routed with the whole of {name}")
        continue
    start_net = block.findNet(name)
    iterm = find_iterm(pin)
    if start_net is None or start_net.getWire() is None or iterm.getNet() != start_net:
        sys.exit(f"veto_route: {pin} is not a pin of the routed start net {name}")
    moves.append((number, name, pin, iterm))

# Every shape on met1 to met4 of the start wires and the supply nets, by net, for the
# anchors' clearance, and each net's wire segments as the anchors' candidates
index = {}


def add_to_index(layer_name, rect, name):
    if layer_name not in ("met1", "met2", "met3", "met4"):
        return
    for gx in range(rect[0] // INDEX_GRID, rect[2] // INDEX_GRID + 1):
        for gy in range(rect[1] // INDEX_GRID, rect[3] // INDEX_GRID + 1):
            index.setdefault((layer_name, gx, gy), []).append((rect, name))


for net in block.getNets():
    name = net.getName()
    if net.getWire() is not None:
        for via, layer, box, x, y in wire_shapes(net):
            if via is None:
                add_to_index(layer.getName(), box, name)
                segments.setdefault(name, []).append((layer, box))
            else:
                for part in via.getBoxes():
                    add_to_index(part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y), name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                for part in (box.getTechVia() or box.getBlockVia()).getBoxes():
                    add_to_index(part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y), name)
            else:
                add_to_index(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name)
say(f"anchor clearance index: {sum(len(found) for found in index.values())} entries")


def blocked(layer_name, rect, own):
    for gx in range(rect[0] // INDEX_GRID, rect[2] // INDEX_GRID + 1):
        for gy in range(rect[1] // INDEX_GRID, rect[3] // INDEX_GRID + 1):
            for other, name in index.get((layer_name, gx, gy), []):
                if name != own and overlaps(rect, other):
                    return True
    return False


def choose_anchor(name, point, taken, candidates=None):
    px, py = point
    best = None
    for candidate in (segments.get(name, []) if candidates is None else candidates):
        layer, box = candidate[:2]
        if layer.getName() not in ANCHOR_VIAS:
            continue
        via_name, upper = ANCHOR_VIAS[layer.getName()]
        via = tech_db.findVia(via_name)
        if len(candidate) == 3:
            # A contact's met1 landing: the via stands on the contact
            cx, cy = candidate[2]
        else:
            upright = box[3] - box[1] > box[2] - box[0]
            low, high = (box[1], box[3]) if upright else (box[0], box[2])
            across = (box[0] + box[2]) // 2 if upright else (box[1] + box[3]) // 2
            if high - low < 2 * END + GRID:
                continue
            along = min(max(py if upright else px, low + END), high - END) // GRID * GRID
            if along < low + END:
                along += GRID
            cx, cy = (across, along) if upright else (along, across)
        if any(avoid == name and abs(ax - cx) + abs(ay - cy) < AVOID for avoid, ax, ay in avoided):
            continue
        bottom = via_box(via, layer.getName(), cx, cy)
        pad = via_box(via, upper, cx, cy)
        if blocked(layer.getName(), grown(bottom, SPACE), name) or blocked(upper, grown(pad, PAD_SPACE), ""):
            continue
        if any(overlaps(grown(pad, PAD_SPACE), other) for other in taken):
            continue
        distance = abs(cx - px) + abs(cy - py)
        cost = distance + (MET1_PENALTY if layer.getName() == "met1" else 0)
        if best is None or cost < best[0]:
            best = (cost, distance, layer, via, upper, cx, cy, pad)
    return best


tech_db = block.getDataBase().getTech()
anchors = {}
branch_nets = []
pads = {}
chosen = []
for number, name, pin, iterm in moves:
    best = choose_anchor(name, (iterm.getBBox().xCenter(), iterm.getBBox().yCenter()), pads.get(name, []))
    if best is None:
        say(f"{name} has no met1, met2 or met3 wire with room for the anchor of {pin}, and is routed whole")
        whole.add(name)
        continue
    pads.setdefault(name, []).append(best[7])
    chosen.append((number, name, pin, iterm, best))
for name in whole:
    net = block.findNet(name)
    if name not in to_route and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    to_route.add(name)
for number, name, pin, iterm, best in chosen:
    if name in whole:
        continue
    cost, distance, layer, via, upper, cx, cy, pad = best
    branch = odb.dbNet.create(block, f"veto_branch_{number}")
    branch.setSigType("SIGNAL")
    iterm.disconnect()
    iterm.connect(branch)
    port = odb.dbBTerm.create(branch, f"veto_anchor_{number}")
    port.setIoType("INOUT")
    port.setSigType("SIGNAL")
    anchor = odb.dbBPin.create(port)
    odb.dbBox.create(anchor, tech_db.findLayer(upper), *pad)
    anchor.setPlacementStatus("FIRM")
    anchors[branch.getName()] = (name, pin, layer.getName(), cx, cy, via.getName())
    branch_nets.append(branch.getName())
    say(f"veto_branch_{number}: {pin} to {name} by {via.getName()} on its {layer.getName()} wire at "
        f"({cx / 1000:.3f}, {cy / 1000:.3f}), {distance / 1000:.1f} um from the pin")


# A start net that veto_trim.py left in parts keeps them, and each part is joined to the
# largest by a bridge: a net between two anchors of the kind above, one on each part, the
# first nearest to the largest part and the second nearest to the first; on a part, the via
# may also stand on a pin contact. A part without room for an anchor, or a net taken up
# whole, is routed whole.
def parts_of(net):
    found = []
    for via, layer, box, x, y in wire_shapes(net):
        if via is None:
            found.append(([(layer.getName(), box)], (layer, box)))
        else:
            boxes = [(part.getTechLayer(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
                     for part in via.getBoxes() if part.getTechLayer().getType() == "ROUTING"]
            landing = [(layer, box, (x, y)) for layer, box in boxes if layer.getName() == "met1" and via.getName().startswith("L1M1")]
            found.append(([(layer.getName(), box) for layer, box in boxes], landing[0] if landing else None))
    parent = list(range(len(found)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(found)):
        for second in range(first + 1, len(found)):
            if any(layer_a == layer_b and a[0] <= b[2] and a[2] >= b[0] and a[1] <= b[3] and a[3] >= b[1]
                   for layer_a, a in found[first][0] for layer_b, b in found[second][0]):
                parent[root(first)] = root(second)
    groups = {}
    for index, (boxes, segment) in enumerate(found):
        group = groups.setdefault(root(index), {"segments": [], "boxes": []})
        group["boxes"].extend(boxes)
        if segment is not None:
            group["segments"].append(segment)
    return sorted(groups.values(), key=lambda group: -len(group["boxes"]))


bridges = {}
for name in sorted(split - whole):
    net = block.findNet(name)
    groups = parts_of(net)
    main = groups[0]
    xs = [(box[0] + box[2]) // 2 for _, box in main["boxes"]]
    ys = [(box[1] + box[3]) // 2 for _, box in main["boxes"]]
    centre = (sum(xs) // len(xs), sum(ys) // len(ys))
    chosen_bridges = []
    for group in groups[1:]:
        first = choose_anchor(name, centre, pads.get(name, []), group["segments"])
        if first is None:
            break
        pads.setdefault(name, []).append(first[7])
        second = choose_anchor(name, (first[5], first[6]), pads.get(name, []), main["segments"])
        if second is None:
            break
        pads[name].append(second[7])
        chosen_bridges.append((first, second))
    if len(chosen_bridges) < len(groups) - 1:
        say(f"{name}: a part of its wires has no room for a bridge's anchor, so it is routed whole")
        odb.dbWire.destroy(net.getWire())
        whole.add(name)
        to_route.add(name)
        # Its branches are given up: their pins go back to the net, routed whole with it
        for branch_name in [branch for branch in branch_nets if anchors[branch][0] == name]:
            branch = block.findNet(branch_name)
            for iterm in list(branch.getITerms()):
                iterm.disconnect()
                iterm.connect(net)
            for port in list(branch.getBTerms()):
                odb.dbBTerm.destroy(port)
            odb.dbNet.destroy(branch)
            branch_nets.remove(branch_name)
            del anchors[branch_name]
            say(f"{branch_name} given up; its pin is routed with the whole of {name}")
        continue
    for first, second in chosen_bridges:
        number = len(bridges)
        bridge = odb.dbNet.create(block, f"veto_bridge_{number}")
        bridge.setSigType("SIGNAL")
        ends = []
        for side, (cost, distance, layer, via, upper, cx, cy, pad) in enumerate((first, second)):
            port = odb.dbBTerm.create(bridge, f"veto_bridge_{number}_{side}")
            port.setIoType("INOUT")
            port.setSigType("SIGNAL")
            anchor = odb.dbBPin.create(port)
            odb.dbBox.create(anchor, tech_db.findLayer(upper), *pad)
            anchor.setPlacementStatus("FIRM")
            ends.append((layer.getName(), cx, cy, via.getName()))
        bridges[bridge.getName()] = (name, ends)
        anchors[bridge.getName()] = (name, "bridge") + ends[0]
        branch_nets.append(bridge.getName())
        say(f"{bridge.getName()}: joins two parts of {name}, from ({ends[0][1] / 1000:.3f}, {ends[0][2] / 1000:.3f}) "
            f"on {ends[0][0]} to ({ends[1][1] / 1000:.3f}, {ends[1][2] / 1000:.3f}) on {ends[1][0]}")
    say(f"{name}: {len(groups)} parts, {len(chosen_bridges)} bridges")
with open(f"{results}/veto_bridges.tsv", "w") as handle:
    for bridge, (name, ends) in sorted(bridges.items()):
        handle.write("\t".join([bridge, name] + [str(value) for end in ends for value in end]) + "\n")
to_route |= set(branch_nets)

for net in block.getNets():
    if net.isSpecial() or net.getName() in to_route or net.getWire() is None:
        continue
    hold(net)
say(f"{held} nets held with {shapes} shapes")
missing = [name for name in to_route if block.findNet(name) is None]
if missing:
    sys.exit(f"veto_route: nets not in the patched design: {' '.join(missing)}")
with open(f"{results}/veto_anchors.tsv", "w") as handle:
    for branch, (name, pin, layer, cx, cy, via) in sorted(anchors.items()):
        if branch in bridges:
            continue
        handle.write("\t".join([branch, name, pin, layer, str(cx), str(cy), via]) + "\n")


# evalTclString returns an error's message as its result and raises nothing, so each
# command runs under catch and a failure stops the stage
def tcl(command):
    say(command)
    result = design.evalTclString(f"if {{[catch {{{command}}} veto_message]}} {{ set veto_message \"FAILED: $veto_message\" }} else {{ set veto_message OK }}")
    if result != "OK":
        sys.exit(f"veto_route: {command}: {result}")


def antenna_nets(report):
    tcl(f"check_antennas -report_file {report}")
    with open(report) as handle:
        return sorted(set(re.findall(r"^Net: (\S+)", handle.read(), re.MULTILINE)))


# A short between a branch and its own start net is where the branch meets that net's wire,
# at or beside its anchor; after the splice both are one net. Every other violation counts.
def is_supply(name):
    net = block.findNet(name)
    return net is not None and net.getSigType() in ("POWER", "GROUND")


last_keys = set()


def violations(report):
    with open(report) as handle:
        text = handle.read()
    found = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)$", text, re.MULTILINE)
    if len(found) != len(re.findall(r"^violation type", text, re.MULTILINE)):
        sys.exit(f"veto_route: unparsed violation in {report}")
    counted = []
    joins = 0
    boxes = re.findall(r"^violation type: .*\n\s*srcs: .*\n\s*bbox = (.*)$", text, re.MULTILINE)
    if len(boxes) != len(found):
        sys.exit(f"veto_route: unparsed violation box in {report}")
    last_keys.clear()
    for (kind, sources), place in zip(found, boxes):
        nets = re.findall(r"net:(\S+)", sources)
        if kind.strip() == "Short" and len(nets) == 2 and any(
                name in anchors and anchors[name][0] == other for name, other in (nets, nets[::-1])):
            joins += 1
            continue
        counted.append(nets)
        last_keys.add((kind.strip(), sources.strip(), place.strip()))
    say(f"{report}: {len(found)} violations, {joins} of them shorts of a branch with its own start net")
    return counted


# Route a set of nets while the others wait as special nets without wires. Antenna repair
# decides jumpers on the global routes before any detailed wire exists. After each round the
# clean nets are written out and held like the start wires, so that every round starts from
# global routing alone. A net over the ratio goes back to global routing with its wires
# dropped, and so does every routed net beside a violation that detailed routing leaves,
# with a new seed for the router. A held start net is never taken up: in trial r31 a start
# net given back to global routing in the same session lost its guides (DRT-0218).
written = {}
metal_of = {}


# Global routing drops a pin that a blockage covers, and detailed routing then stops on
# the guide that misses it (DRT-0218), so held metal over or beside the pins of the nets
# being routed is left out of the blockages
def blockage_boxes(names):
    margin = 2000
    grid = 10000
    pins = {}
    for name in names:
        net = block.findNet(name)
        pin_boxes = [iterm.getBBox() for iterm in net.getITerms()]
        pin_boxes += [bterm.getBBox() for bterm in net.getBTerms()]
        for box in pin_boxes:
            area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for x in range(area[0] // grid, area[2] // grid + 1):
                for y in range(area[1] // grid, area[3] // grid + 1):
                    pins.setdefault((x, y), []).append(area)
    boxes = []
    for held_boxes in metal.values():
        for box in held_boxes:
            if box[0].getName() == "met1":
                continue
            near = [area for x in range(box[1] // grid, box[3] // grid + 1) for y in range(box[2] // grid, box[4] // grid + 1)
                    for area in pins.get((x, y), [])]
            if any(box[1] < area[2] and box[3] > area[0] and box[2] < area[3] and box[4] > area[1] for area in near):
                continue
            boxes.append(box)
    return boxes


def route(names, layers, tag):
    todo = list(names)
    waiting = [block.findNet(name) for name in to_route if name not in todo and not block.findNet(name).isSpecial()]
    for net in waiting:
        net.setSpecial()
    tcl(f"set_routing_layers -signal {layers} -clock met3-met4")
    previous_keys = set()
    for attempt in range(1, rounds + 1):
        blockages = [odb.dbObstruction.create(block, *box) for box in blockage_boxes(todo)]
        say(f"{tag}: round {attempt}: {len(todo)} nets, {len(blockages)} blockages for global routing")
        tcl(f"global_route -congestion_report_file {reports}/6_veto_{tag}_congestion_{attempt}.rpt -verbose")
        tcl("repair_antennas -jumper_only -ratio_margin 30 -iterations 5")
        for blockage in blockages:
            odb.dbObstruction.destroy(blockage)
        drc = f"{reports}/6_veto_{tag}_drc_{attempt}.rpt"
        tcl(f"detailed_route -output_drc {drc} -verbose 1 -or_seed {attempt} {route_args}")
        left = violations(drc)
        over = antenna_nets(f"{reports}/6_veto_{tag}_antennas_{attempt}.log")
        # A branch alone has no driver, so the check here takes it as floating. It joins its
        # start net's wire, whose driver is already connected below the branch's top layer in
        # most cases, and veto_final.tcl judges it so, on the spliced design.
        alone = [name for name in over if name in anchors]
        over = [name for name in over if name not in anchors]
        if alone:
            say(f"{tag}: round {attempt}: {len(alone)} branches over the antenna ratio alone, judged with their start nets by veto_final.tcl: {' '.join(alone)}")
        say(f"{tag}: round {attempt}: {len(left)} violations, {len(over)} nets over the antenna ratio{': ' + ' '.join(over) if over else ''}")

        # Nets to route again, and held start nets in their way
        again = set(over)
        partners = set()
        moved = set()
        for sources in left:
            if not sources:
                sys.exit(f"veto_route: {tag}: a violation without nets in {drc}")
            for name in sources:
                if name in todo:
                    again.add(name)
                elif any(other in anchors and anchors[other][0] == name for other in sources):
                    moved.update(other for other in sources if other in anchors and anchors[other][0] == name)
                elif name not in to_route and not is_supply(name):
                    partners.add(name)
            if not any(name in todo for name in sources):
                sys.exit(f"veto_route: {tag}: a violation between held nets {' and '.join(sources)} in {drc}")
        for name in over:
            if name not in todo:
                sys.exit(f"veto_route: {tag}: net {name}, which this round does not route, is over the antenna ratio")

        # A trial can keep what the last round left, to time and check the rest of the change.
        # The stage never sets this.
        trial = os.environ.get("VETO_TRIAL_KEEP_LAST") == "1"
        if attempt == rounds and again and trial:
            say(f"{tag}: TRIAL: {len(left)} violations and {len(over)} nets over the antenna ratio kept as routed: {' '.join(sorted(again))}")
            again = set()

        # A held start net still in the way after the last round is taken up in the next
        # session, since taking it up in this one gave guides that miss its pins (DRT-0218,
        # trial r31). A supply net, or the start net of a branch, is never taken up: the
        # routed net must find another way.
        # A branch that stays too close to its own start net gets another anchor in the next
        # session. A round that leaves exactly the violations of the one before counts as the
        # last, since a new seed did not move them.
        stuck = attempt > 1 and last_keys == previous_keys
        previous_keys = set(last_keys)
        if (partners or moved) and (attempt == rounds or stuck) and not trial:
            say(f"{tag}: round {attempt}: {len(partners)} held start nets in the way of routed nets: {' '.join(sorted(partners)) or 'none'}; "
                f"{len(moved)} branches too close to their own start nets: {' '.join(sorted(moved)) or 'none'}"
                + ("; the same violations as in the round before" if stuck else ""))
            return partners, moved

        # Write and hold the clean nets
        clean = [name for name in todo if name not in again]
        unrouted = [name for name in clean if block.findNet(name).getWire() is None
                    and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
        if unrouted:
            sys.exit(f"veto_route: {tag}: unrouted nets: {' '.join(unrouted)}")
        if clean:
            output = f"{results}/6_veto_{tag}_{attempt}.def"
            tcl(f"write_def {output}")
            for name in clean:
                written[name] = output
                if block.findNet(name).getWire() is not None:
                    lengths = {}
                    longest_met1 = 0
                    for via, layer, box, x, y in wire_shapes(block.findNet(name)):
                        if via is None:
                            length = max(box[2] - box[0], box[3] - box[1])
                            lengths[layer.getName()] = lengths.get(layer.getName(), 0) + length
                            if layer.getName() == "met1":
                                longest_met1 = max(longest_met1, length)
                    metal_of[name] = (lengths, longest_met1)
                    say(f"{tag}: {name}: " + ", ".join(f"{layer} {lengths[layer] / 1000:.1f} um" for layer in sorted(lengths))
                        + f"; longest met1 piece {longest_met1 / 1000:.2f} um")
                    hold(block.findNet(name))
        for name in again:
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
        todo = sorted(again)
        if not todo:
            break
        if attempt == rounds:
            sys.exit(f"veto_route: {tag}: {len(left)} violations and {len(over)} nets over the antenna ratio after {rounds} rounds")
    for net in waiting:
        net.clearSpecial()
    return set(), set()


tcl(f"source {project}/flow/route_setup.tcl")
# Six router iterations: the stubborn-tile iterations after them took 7 minutes each on one
# thread and removed no violation between routed and held nets in trial r32
route_args = os.environ.get("VETO_ROUTE_ARGS", "-droute_end_iter 6")
layers = os.environ.get("VETO_ROUTE_LAYERS", "met1-met4")
partners, moved = route(sorted(to_route), layers, f"s{session}")
if partners or moved:
    if session >= sessions:
        sys.exit(f"veto_route: after {sessions} sessions, start nets still in the way: {' '.join(sorted(partners)) or 'none'}; "
                 f"branches too close to their own start nets: {' '.join(sorted(moved)) or 'none'}")
    with open(release_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(released | partners)))
    with open(avoid_file, "w") as handle:
        handle.write("".join(f"{name}\t{x}\t{y}\n" for name, x, y in sorted(avoided | {
            (anchors[branch][0], anchors[branch][3], anchors[branch][4]) for branch in moved})))
    say(f"session {session} ends; session {session + 1} routes {len(released | partners)} start nets again "
        f"and moves {len(moved)} anchors")
    sys.exit(0)
with open(f"{results}/veto_metal.tsv", "w") as handle:
    handle.write("net\tli1_um\tmet1_um\tmet2_um\tmet3_um\tmet4_um\tlongest_met1_um\n")
    for name in sorted(metal_of):
        lengths, longest = metal_of[name]
        handle.write("\t".join([name] + [f"{lengths.get(layer, 0) / 1000:.2f}" for layer in ("li1", "met1", "met2", "met3", "met4")]
                                + [f"{longest / 1000:.2f}"]) + "\n")
with open(f"{results}/veto_routed.tsv", "w") as handle:
    handle.write("".join(f"{name}\t{written[name]}\n" for name in sorted(written)))
say(f"session {session}: {len(written)} nets routed, {len(released)} of them start nets taken up again")
