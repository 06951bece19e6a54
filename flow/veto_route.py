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
# The start nets that lost pins are routed in a session of their own, on met1 to met4, and
# the new nets and branches in a second one on met2 to met4 that reads the first one's
# result. Global routing a second time in one session with other layers gave guides that
# miss every pin (DRT-0218).
phase = os.environ["VETO_ROUTE_PHASE"]
source = {"start": "6_veto_patched.def", "new": "6_veto_start.def"}[phase]
design.readDef(f"{results}/{source}")
block = design.getBlock()
with open(f"{results}/veto_nets.txt") as handle:
    to_route = set(handle.read().split())
with open(f"{results}/veto_new_nets.txt") as handle:
    new_nets = set(handle.read().split())
start_nets = sorted(name for name in to_route if name not in new_nets and block.findNet(name) is not None
                    and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1)
if phase == "new":
    to_route -= set(start_nets)
say(f"{phase} phase: read {block.getName()} from {source}, {len(to_route)} nets to route")

# Hold every other routed net as special wiring of the same shapes, so that the router
# can neither move nor take up again any start wire. Global routing does not count
# special wiring of signal nets, so the met2 to met4 of the held wires is also kept as
# blockages for it. Held met1 is left out there, since it covers the pins of the nets that
# must be routed again and global routing then loses their access.
held = 0
shapes = 0
metal = {}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()


def hold(net):
    global held, shapes
    wire = net.getWire()
    special = odb.dbSWire.create(net, "ROUTED")
    boxes = metal.setdefault(net.getName(), [])
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(special, via, x, y, "NONE")
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "ROUTING":
                        boxes.append((box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1


for net in block.getNets():
    if net.isSpecial() or net.getName() in to_route or net.getWire() is None:
        continue
    hold(net)
say(f"{held} nets held with {shapes} shapes")

missing = [name for name in to_route if block.findNet(name) is None]
if missing:
    sys.exit(f"veto_route: nets not in the patched design: {' '.join(missing)}")


def find_iterm(pin):
    inst_name, _, term = pin.rpartition("/")
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(term) if inst else None
    if iterm is None:
        sys.exit(f"veto_route: no pin {pin}")
    return iterm


# Route each branch as a net of its own from the new pin to its anchor, a pin of the held
# net. The anchor's held wires stay in place, and the branch is added to them afterwards.
with open(f"{results}/veto_branches.tsv") as handle:
    branches = [line.split("\t") for line in handle.read().splitlines() if line]
if phase == "start":
    branches = []
for number, (name, pin, anchor) in enumerate(branches):
    held_net = block.findNet(name)
    if held_net is None or not held_net.isSpecial():
        sys.exit(f"veto_route: {name} is not a held net")
    branch = odb.dbNet.create(block, f"veto_branch_{number}")
    for iterm in (find_iterm(pin), find_iterm(anchor)):
        if iterm.getNet() != held_net:
            sys.exit(f"veto_route: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not on {name}")
        iterm.disconnect()
        iterm.connect(branch)
    to_route.add(branch.getName())
say(f"{len(branches)} branches to route")


def tcl(command):
    say(command)
    design.evalTclString(command)


def antenna_nets(report):
    tcl(f"check_antennas -report_file {report}")
    with open(report) as handle:
        return sorted(set(re.findall(r"^Net: (\S+)", handle.read(), re.MULTILINE)))


def violations(report):
    with open(report) as handle:
        text = handle.read()
    found = re.findall(r"^violation type: .*\n\s*srcs: (.*)$", text, re.MULTILINE)
    if len(found) != len(re.findall(r"^violation type", text, re.MULTILINE)):
        sys.exit(f"veto_route: unparsed violation in {report}")
    return [re.findall(r"net:(\S+)", sources) for sources in found]


# Route a set of nets while the others wait as special nets without wires. Antenna repair
# decides jumpers on the global routes before any detailed wire exists. After each round the
# clean nets are written out and held like the start wires, so that every round starts from
# global routing alone. A net over the ratio goes back to global routing with its wires
# dropped, and so does every routed net beside a violation that detailed routing leaves,
# with a new seed for the router. A held start net is never taken up: in trial r31 a start
# net given back to global routing in the same session lost its guides (DRT-0218).
written = {}


# Global routing drops a pin that a blockage covers, and detailed routing then stops on
# the guide that misses it (DRT-0218), so held metal over or beside the pins of the nets
# being routed is left out of the blockages
def blockage_boxes(names):
    margin = 2000
    grid = 10000
    pins = {}
    for name in names:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getBBox()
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
        say(f"{tag}: round {attempt}: {len(left)} violations, {len(over)} nets over the antenna ratio{': ' + ' '.join(over) if over else ''}")

        # Nets to route again, and held start nets to take up
        again = set(over)
        for sources in left:
            if not sources:
                sys.exit(f"veto_route: {tag}: a violation without nets in {drc}")
            for name in sources:
                if name in todo:
                    again.add(name)
            if not any(name in todo for name in sources):
                sys.exit(f"veto_route: {tag}: a violation between held nets {' and '.join(sources)} in {drc}")
        for name in over:
            if name not in todo:
                sys.exit(f"veto_route: {tag}: net {name}, which this round does not route, is over the antenna ratio")

        # A trial can keep what the last round left, to time and check the rest of the change.
        # The stage never sets this.
        if attempt == rounds and again and os.environ.get("VETO_TRIAL_KEEP_LAST") == "1":
            say(f"{tag}: TRIAL: {len(left)} violations and {len(over)} nets over the antenna ratio kept as routed: {' '.join(sorted(again))}")
            again = set()

        # Write and hold the clean nets
        clean = [name for name in todo if name not in again]
        unrouted = [name for name in clean if block.findNet(name).getWire() is None
                    and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
        if unrouted:
            sys.exit(f"veto_route: {tag}: unrouted nets: {' '.join(unrouted)}")
        if clean:
            output = f"{results}/6_veto_{tag}_{attempt}.def"
            design.evalTclString(f"write_def {output}")
            for name in clean:
                written[name] = output
                if block.findNet(name).getWire() is not None:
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


tcl(f"source {project}/flow/route_setup.tcl")
route_args = os.environ.get("VETO_ROUTE_ARGS", "-droute_end_iter 20")
if phase == "start":
    route(start_nets, "met1-met4", "start")
else:
    route(sorted(to_route), "met2-met4", "new")
with open(f"{results}/veto_routed_{phase}.tsv", "w") as handle:
    handle.write("".join(f"{name}\t{written[name]}\n" for name in sorted(written)))
say(f"{len(written)} nets routed")
