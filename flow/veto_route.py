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
design.readDef(f"{results}/6_veto_patched.def")
block = design.getBlock()
with open(f"{results}/veto_nets.txt") as handle:
    to_route = set(handle.read().split())
say(f"read {block.getName()}, {len(to_route)} nets to route")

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
# decides jumpers on the global routes before any detailed wire exists. A net still over the
# ratio after detailed routing goes back to global routing with its wires dropped, and so
# does a held start net beside which detailed routing leaves a violation.
released = []


def route(names, layers, tag):
    names = list(names)
    waiting = [block.findNet(name) for name in to_route if name not in names]
    waiting = [net for net in waiting if not net.isSpecial()]
    for net in waiting:
        net.setSpecial()
    tcl(f"set_routing_layers -signal {layers} -clock met3-met4")
    for attempt in range(1, rounds + 1):
        blockages = [odb.dbObstruction.create(block, *box) for boxes in metal.values() for box in boxes
                     if box[0].getName() != "met1"]
        say(f"{tag}: {len(names)} nets, {len(blockages)} blockages for global routing")
        tcl(f"global_route -congestion_report_file {reports}/6_veto_{tag}_congestion_{attempt}.rpt -verbose")
        tcl("repair_antennas -jumper_only -ratio_margin 30 -iterations 5")
        for blockage in blockages:
            odb.dbObstruction.destroy(blockage)
        drc = f"{reports}/6_veto_{tag}_drc_{attempt}.rpt"
        tcl(f"detailed_route -output_drc {drc} -verbose 1 {route_args}")
        left = violations(drc)
        over = antenna_nets(f"{reports}/6_veto_{tag}_antennas_{attempt}.log")
        say(f"{tag}: round {attempt}: {len(left)} violations, {len(over)} nets over the antenna ratio{': ' + ' '.join(over) if over else ''}")
        if not left and not over:
            break
        if attempt == rounds:
            sys.exit(f"veto_route: {tag}: {len(left)} violations and {len(over)} nets over the antenna ratio after {rounds} rounds")
        for name in over:
            if name not in names:
                sys.exit(f"veto_route: {tag}: net {name}, which this round does not route, is over the antenna ratio")
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
        for sources in left:
            start = [name for name in sources if name in metal or name in released]
            if not start:
                sys.exit(f"veto_route: {tag}: a violation between {' and '.join(sources) or 'no nets'} in {drc} has no held start net to route again")
            for name in start:
                if name in released:
                    continue
                net = block.findNet(name)
                net.destroySWires()
                net.clearSpecial()
                del metal[name]
                names.append(name)
                to_route.add(name)
                released.append(name)
                say(f"{tag}: held start net {name} is routed again")
    unrouted = [name for name in names if block.findNet(name).getWire() is None
                and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
    if unrouted:
        sys.exit(f"veto_route: {tag}: unrouted nets: {' '.join(unrouted)}")
    for net in waiting:
        net.clearSpecial()
    return names


# Start nets that lost pins (tie nets, cut nets) are routed first and may use met1 as they
# did before. New nets and branches then stay off met1 apart from the pins' own guides,
# with the first round's wires held.
with open(f"{results}/veto_new_nets.txt") as handle:
    new_nets = set(handle.read().split())
start_nets = sorted(name for name in to_route if name not in new_nets and not name.startswith("veto_branch_")
                    and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1)
later_nets = sorted(name for name in to_route if name not in start_nets)
tcl(f"source {project}/flow/route_setup.tcl")
route_args = os.environ.get("VETO_ROUTE_ARGS", "-droute_end_iter 20")
start_nets = route(start_nets, "met1-met4", "start")
design.evalTclString(f"write_def {results}/6_veto_routes_start.def")
for name in start_nets:
    hold(block.findNet(name))
later_nets = route(later_nets, "met2-met4", "new")
with open(f"{results}/veto_routed.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(set(start_nets + later_nets))))
say(f"{len(released)} held start nets routed again: {' '.join(released)}")

design.evalTclString(f"write_def {results}/6_veto_routes_new.def")
say(f"wrote {results}/6_veto_routes_start.def and 6_veto_routes_new.def")
