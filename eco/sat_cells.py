import argparse
import collections
import math
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Sites, center, route_guides, unroute_neighbours  # noqa: E402
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Copies the changed registers' cones of the patched netlist into the routed tile.")
parser.add_argument("start", help="routed database of the frozen design")
parser.add_argument("new_netlist", help="synthesized netlist of the patched RTL")
parser.add_argument("registers", help="list of new and changed registers")
parser.add_argument("target", help="database to write")
parser.add_argument("--prefix", default="sat_")
parser.add_argument("--chains", type=int, default=int(os.environ.get("CHAINS", "16")))
parser.add_argument("--scan-flop", default="SDFHx2_ASAP7_75t_L")
parser.add_argument("--clearance", type=float, default=float(os.environ.get("ECO_CLEARANCE", "0.5")))
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
# the command line's thread count does not reach the tools in a Python session
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '8')}")
design.readDb(arguments.start)
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
prefix = arguments.prefix
reports = os.path.join(os.path.dirname(os.path.abspath(arguments.target)), "reports")
os.makedirs(reports, exist_ok=True)
record = open(os.path.join(reports, "sat_cells.txt"), "w")


started = time.time()


def note(text):
    text = f"[{time.time() - started:5.0f} s] {text}"
    print(text)
    record.write(text + "\n")


def fail(text):
    record.write("ERROR " + text + "\n")
    record.close()
    sys.exit("sat eco: " + text)


# The frozen layout keeps guides only on the nets that the base ECO routed.
# Every guide goes, and the global route at the end routes the nets that have
# no wires, against the wires that stay.
for net in block.getNets():
    net.clearGuides()
layers = os.environ.get("LAYER_ADJUSTMENTS", "").split()
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
                     f" -clock {os.environ['MIN_CLOCK_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
for layer, adjustment in zip(layers[::2], layers[1::2]):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")

start_masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}

# netlists
new = Netlist(arguments.new_netlist)
# the sections of eco/changed_registers.py's list
sections = {}
title = None
for line in open(arguments.registers):
    if line.strip() and not line.startswith(" "):
        title = line.split(" (")[0].strip() if line.rstrip().endswith(")") else None
        if title is not None:
            sections[title] = []
    elif title is not None and line.strip():
        sections[title].append(line.split())


def database_name(name):
    return name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")


for title in ("new registers", "removed registers", "registers with a changed next state", "other changed points",
              "unnamed flip-flops paired by clock and fan-in", "undecided points"):
    if title not in sections:
        fail(f"no section '{title}' in {arguments.registers}")
for title in ("removed registers", "other changed points", "undecided points"):
    if sections[title]:
        fail(f"{len(sections[title])} {title} in {arguments.registers}; the ECO handles new and changed registers only")
registers = {"new": [database_name(fields[0]) for fields in sections["new registers"]],
             "changed": [database_name(fields[0]) for fields in sections["registers with a changed next state"]]}
if not registers["new"] and not registers["changed"]:
    fail(f"no new or changed register in {arguments.registers}")


def is_flop(cell):
    return cell.type.startswith(("DFF", "SDF"))


def is_macro(cell):
    return cell.type.startswith("fake")


directions = {}


def pin_direction(cell_type, pin):
    if (cell_type, pin) not in directions:
        master = db.findMaster(cell_type)
        if master is None:
            fail(f"no master {cell_type}")
        mterm = master.findMTerm(pin)
        if mterm is None:
            fail(f"no pin {pin} on {cell_type}")
        directions[cell_type, pin] = mterm.getIoType()
    return directions[cell_type, pin]


def netlist_drivers(netlist):
    drivers = {}
    for cell in netlist.cells.values():
        for pin, net in cell.pins.items():
            if pin_direction(cell.type, pin) == "OUTPUT":
                drivers[net] = (cell, pin)
    return drivers


new_drivers = netlist_drivers(new)

# fan-in cones of the new and changed registers, cut at registers, ports and macros
targets = registers["new"] + registers["changed"]
for name in targets:
    if name not in new.cells or not is_flop(new.cells[name]):
        fail(f"register {name} is not a flip-flop of the patched netlist")
for name in registers["changed"]:
    if block.findInst(name) is None:
        fail(f"changed register {name} is not in the database")
cone = {}
boundary = set()
pending = [new.cells[name].pins["D"] for name in targets]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in new.inputs:
        boundary.add(net)
        continue
    if net not in new_drivers:
        fail(f"net {net} of a cone has no driver")
    cell, pin = new_drivers[net]
    if is_flop(cell) or is_macro(cell) or cell.type.startswith("ICG"):
        boundary.add(net)
        continue
    cone[cell.name] = cell
    for input_pin, input_net in cell.pins.items():
        if pin_direction(cell.type, input_pin) == "INPUT":
            pending.append(input_net)
cone_types = collections.Counter(cell.type for cell in cone.values())
note(f"registers: {len(registers['new'])} new, {len(registers['changed'])} with a changed next state")
note(f"cone: {len(cone)} cells, {sum(db.findMaster(t).getWidth() * db.findMaster(t).getHeight() for t in (c.type for c in cone.values())) / dbu / dbu:.2f} um2, "
     f"{len(boundary)} boundary nets")


# database nets for the cone's boundary
# flops that Yosys leaves unnamed, paired by the list
unnamed_pairs = {fields[2]: fields[0] for fields in sections["unnamed flip-flops paired by clock and fan-in"]}

new_flops = {}


def database_flop(name):
    if name in new_flops:
        return new_flops[name]
    if re.fullmatch(r"_\d+_", name) and name not in unnamed_pairs:
        fail(f"unnamed flop {name} of the patched netlist has no pair in the frozen one")
    database_name = unnamed_pairs.get(name, name)
    inst = block.findInst(database_name)
    if inst is None:
        fail(f"flop {database_name} not in the database")
    return inst


def buffered_port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF") and loads[0].getInst().getName().startswith("input"):
        return loads[0].getInst().findITerm("Y").getNet()
    return net


database_net = {}


def boundary_net(net):
    if net in database_net:
        return database_net[net]
    if net in new.inputs:
        result = buffered_port(net)
    else:
        cell, pin = new_drivers[net]
        if is_flop(cell):
            inst = database_flop(cell.name)
            result = inst.findITerm("QN").getNet()
            if result is None:
                result = odb.dbNet_create(block, prefix + net)
                inst.findITerm("QN").connect(result)
        else:
            inst = block.findInst(cell.name)
            if inst is None:
                fail(f"macro {cell.name} not in the database")
            result = inst.findITerm(pin).getNet()
        if result is None:
            fail(f"boundary net {net} has no net in the database")
    database_net[net] = result
    return result


touched = set()


def connect(iterm, net):
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


# new flops, not yet placed
scan_master = db.findMaster(arguments.scan_flop)
for name in registers["new"]:
    cell = new.cells[name]
    if cell.pins.get("CLK") not in ("clk",):
        fail(f"new register {name} is clocked by {cell.pins.get('CLK')}, only clk is handled")
    inst = odb.dbInst_create(block, scan_master, name)
    if inst is None:
        fail(f"could not create {name}")
    new_flops[name] = inst

# cone cells and their nets
new_cells = {}
for name, cell in sorted(cone.items()):
    master = db.findMaster(cell.type)
    inst = odb.dbInst_create(block, master, prefix + name)
    if inst is None:
        fail(f"could not create {prefix + name}")
    new_cells[name] = inst
cone_nets = {}
for name, cell in sorted(cone.items()):
    for pin, net in cell.pins.items():
        if pin_direction(cell.type, pin) == "OUTPUT":
            cone_nets[net] = odb.dbNet_create(block, prefix + net)


def source_net(net):
    if net in cone_nets:
        return cone_nets[net]
    return boundary_net(net)


for name, cell in sorted(cone.items()):
    inst = new_cells[name]
    for pin, net in cell.pins.items():
        if pin_direction(cell.type, pin) == "OUTPUT" and net not in cone_nets:
            continue
        connect(inst.findITerm(pin), source_net(net))

# registers take their new next state; the old one is swept below
swept_nets = []
for name in targets:
    cell = new.cells[name]
    inst = new_flops.get(name) or block.findInst(name)
    pin = inst.findITerm("D")
    old_net = pin.getNet()
    connect(pin, source_net(cell.pins["D"]))
    if old_net is not None:
        swept_nets.append(old_net)
for name in registers["new"]:
    inst = new_flops[name]
    if inst.findITerm("QN").getNet() is None:
        inst.findITerm("QN").connect(odb.dbNet_create(block, prefix + new.cells[name].pins["QN"]))

# dead gates of the old next states
removed = collections.Counter()
removed_names = []
while swept_nets:
    net = swept_nets.pop()
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for iterm in drivers:
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("SDF", "DFF", "ICG", "TAP")):
            continue
        if any(other.isOutputSignal() and other.getNet() is not None and other.getNet().getId() != net.getId()
               and any(load.isInputSignal() for load in other.getNet().getITerms()) for other in inst.getITerms()):
            continue
        inputs = [other.getNet() for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None]
        for other in inst.getITerms():
            if other.getNet() is not None and other.getMTerm().getSigType() not in ("POWER", "GROUND"):
                touched.add(other.getNet().getName())
        removed[master.getName()] += 1
        removed_names.append(inst.getName())
        odb.dbInst_destroy(inst)
        swept_nets.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        touched.discard(net.getName())
        odb.dbNet_destroy(net)
note(f"swept: {sum(removed.values())} cells " + ", ".join(f"{count} {name}" for name, count in removed.most_common()))

# The copied cones read start registers, macros and input buffers at their
# output nets, ahead of the buffer trees that the start layout's repairs
# built there. A start net that gains ECO_ISOLATE_LOADS or more loads of the
# cones gives them a buffer of their own beside its driver, so that the start
# paths through it keep their load: on run A of release 1.0.2 the cones put
# 10 loads on lookup_debug_address[4]_reg's output, whose start path then
# lost 41 ps at sign-off (runs/release_1_0_2.rst).
isolate_loads = int(os.environ.get("ECO_ISOLATE_LOADS", "2"))
isolate_master = db.findMaster(os.environ.get("ECO_ISOLATE_CELL", "BUFx3_ASAP7_75t_L"))
if isolate_master is None:
    fail(f"no master {os.environ.get('ECO_ISOLATE_CELL', 'BUFx3_ASAP7_75t_L')}")
cone_ids = {inst.getId() for inst in new_cells.values()} | {inst.getId() for inst in new_flops.values()}
isolators = {}
isolated_loads = 0
for net_name in sorted(database_net):
    net = database_net[net_name]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getId() in cone_ids:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getId() in cone_ids]
    if len(loads) < isolate_loads:
        continue
    index = len(isolators)
    inst = odb.dbInst_create(block, isolate_master, f"{prefix}isolate_{index}")
    output = odb.dbNet_create(block, f"{prefix}isolate_net_{index}")
    if inst is None or output is None:
        fail(f"could not create the isolating buffer of {net.getName()}")
    connect(inst.findITerm("A"), net)
    inst.findITerm("Y").connect(output)
    touched.add(output.getName())
    for iterm in loads:
        connect(iterm, output)
    isolators[inst.getName()] = (inst, drivers[0])
    isolated_loads += len(loads)
note(f"isolated: {len(isolators)} start nets with {isolate_loads} or more loads of the cones, {isolated_loads} loads behind"
     f" {isolate_master.getName()}")

sites = Sites(block)


def neighbours(inst):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.isInputSignal():
            found += [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
            found += [("port", bterm) for bterm in net.getBTerms()]
        else:
            found += [other.getInst() for other in net.getITerms() if other.isInputSignal() and other.getInst().getId() != inst.getId()]
            found += [("port", bterm) for bterm in net.getBTerms()]
    return found


# new cells beside their loads and drivers; every start cell stays where it is
added = list(new_flops.values()) + list(new_cells.values()) + [inst for inst, _ in isolators.values()]
added_ids = {inst.getId() for inst in added}
targets_at = {}
for _ in range(30):
    for inst in added:
        points = []
        for other in neighbours(inst):
            if isinstance(other, tuple):
                box = other[1].getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            elif other.getId() not in added_ids:
                points.append(center(other))
            elif other.getId() in targets_at:
                points.append(targets_at[other.getId()])
        if points:
            targets_at[inst.getId()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
unplaced = [inst.getName() for inst in added if inst.getId() not in targets_at]
if unplaced:
    fail(f"{len(unplaced)} new cells without a placed neighbour, first {unplaced[0]}")

# flops first, then the gates from the ones nearest their start cells
placed_ids = set()


def placed_share(inst):
    others = [other for other in neighbours(inst) if not isinstance(other, tuple)]
    return sum(1 for other in others if other.getId() not in added_ids or other.getId() in placed_ids) / max(1, len(others))


displacement = []
# isolating buffers beside their drivers' pins
for inst, source in isolators.values():
    found, x, y = source.getAvgXY()
    if not found:
        x, y = center(source.getInst())
    distance = sites.place(inst, x, y)
    if distance is None:
        fail(f"no free site for {inst.getName()} near ({x / dbu:.1f}, {y / dbu:.1f}) um")
    placed_ids.add(inst.getId())
    displacement.append(distance)
queue = list(new_flops.values())
rest = list(new_cells.values())
while queue or rest:
    if not queue:
        rest.sort(key=placed_share)
        queue.append(rest.pop())
    inst = queue.pop(0)
    points = []
    for other in neighbours(inst):
        if isinstance(other, tuple):
            continue
        if other.getId() not in added_ids or other.getId() in placed_ids:
            points.append(center(other))
    tx, ty = targets_at[inst.getId()]
    if points:
        tx = (tx + sum(p[0] for p in points) / len(points)) / 2
        ty = (ty + sum(p[1] for p in points) / len(points)) / 2
    distance = sites.place(inst, tx, ty)
    if distance is None:
        fail(f"no free site for {inst.getName()} near ({tx / dbu:.1f}, {ty / dbu:.1f}) um")
    placed_ids.add(inst.getId())
    displacement.append(distance)
note(f"placed: {len(added)} cells, target to site {sum(displacement) / len(displacement) / dbu:.2f} um on average, "
     f"{max(displacement) / dbu:.2f} um at most; {len(sites.removed)} fillers taken out")


# clock leaves: nets whose every load is a flop's clock pin
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def gating(net):
    """The clock port and the clock gate above a clock net."""
    gate = None
    for _ in range(40):
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gate
        source = driver(net)
        if source is None:
            return None, gate
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            gate = gate or inst.getName()
            net = inst.findITerm("CLK").getNet()
        else:
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return None, gate
            net = inputs[0].getNet()
    return None, gate


leaves = {}
for inst in block.getInsts():
    if inst.getId() in added_ids or not inst.getMaster().getName().startswith("SDF"):
        continue
    net = inst.findITerm("CLK").getNet()
    if net is None or net.getName() in leaves:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if all(iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith(("SDF", "DFF")) for iterm in loads):
        leaves[net.getName()] = (net, gating(net), len(loads))
# Each new flop joins the nearest ungated leaf that has no new flop yet, unless
# one that has is nearer by more than CLOCK_LEAF_SLACK um, so that no leaf
# gains much load and its other sinks keep their arrival.
sink_limit = int(os.environ.get("CLOCK_GROUP_SINKS", "16"))
leaf_slack = float(os.environ.get("CLOCK_LEAF_SLACK", "10")) * dbu
joined = collections.Counter()
clock_choice = {}
for name, inst in sorted(new_flops.items()):
    x, y = center(inst)
    candidates = []
    for net_name, (net, (port, gate), sinks) in leaves.items():
        if port != "clk" or gate is not None or sinks >= sink_limit + 1:
            continue
        points = [center(iterm.getInst()) for iterm in net.getITerms() if iterm.isInputSignal()]
        candidates.append((min(abs(px - x) + abs(py - y) for px, py in points), net_name, net))
    if not candidates:
        fail(f"no ungated clock leaf for {name}")
    candidates.sort(key=lambda item: item[:2])
    fresh = [item for item in candidates if joined[item[1]] == 0 and item[0] <= candidates[0][0] + leaf_slack]
    best = fresh[0] if fresh else candidates[0]
    net = best[2]
    joined[net.getName()] += 1
    connect(inst.findITerm("CLK"), net)
    leaves[net.getName()] = (net, leaves[net.getName()][1], leaves[net.getName()][2] + 1)
    clock_choice[name] = (net.getName(), best[0] / dbu)
    note(f"clock: {name} on leaf {net.getName()} (driver {driver(net).getInst().getName()}), nearest sink {best[0] / dbu:.1f} um")


# scan chains as they stand, each flop with the pin on the net before it that leads to it
def scan_load(net, depth=8):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm, iterm.getInst()
    if depth:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                output = inst.findITerm("Y").getNet()
                if output is not None and scan_load(output, depth - 1)[1] is not None:
                    return iterm, scan_load(output, depth - 1)[1]
    return None, None


def port_load(net, name, depth=8):
    """The pin or port on a net that leads to the output port, through buffers."""
    for bterm in net.getBTerms():
        if bterm.getName() == name:
            return bterm
    if depth:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                output = inst.findITerm("Y").getNet()
                if output is not None and port_load(output, name, depth - 1) is not None:
                    return iterm
    return None


def trace(chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops, links = [], []
    while True:
        link, flop = scan_load(net)
        if flop is None:
            break
        flops.append(flop)
        links.append(link)
        net = flop.findITerm("QN").getNet()
        if len(flops) > 5000:
            fail(f"chain {chain} does not end")
    links.append(port_load(net, f"scan_out[{chain}]"))
    return flops, links, net


chains = {chain: trace(chain) for chain in range(arguments.chains + 1)}
lengths_before = {chain: len(flops) for chain, (flops, _links, _net) in chains.items()}
ring_flops = {flop.getId() for flop in chains[arguments.chains][0]}
cap = math.ceil(len(new_flops) / arguments.chains)
added_to = collections.Counter()
for name, inst in sorted(new_flops.items(), key=lambda item: center(item[1])):
    leaf = inst.findITerm("CLK").getNet()
    x, y = center(inst)
    choices = []
    for chain in range(arguments.chains):
        flops = chains[chain][0]
        same = [k for k, flop in enumerate(flops) if flop.findITerm("CLK").getNet().getId() == leaf.getId()]
        if same:
            position = same[-1]
            distance = 0
        else:
            position = min(range(len(flops)), key=lambda k: abs(center(flops[k])[0] - x) + abs(center(flops[k])[1] - y))
            distance = abs(center(flops[position])[0] - x) + abs(center(flops[position])[1] - y)
        choices.append((added_to[chain] >= cap, distance, added_to[chain], chain, position))
    full, distance, _count, chain, position = min(choices)
    if full:
        fail(f"every chain holds {cap} new flops")
    flops, links, end_net = chains[chain]
    previous = flops[position]
    previous_net = previous.findITerm("QN").getNet()
    output = inst.findITerm("QN").getNet()
    link = links[position + 1]
    if link is None:
        fail(f"chain {chain} does not reach scan_out[{chain}] after {previous.getName()}")
    if isinstance(link, odb.dbBTerm):
        link.disconnect()
        link.connect(output)
        touched.add(output.getName())
        touched.add(previous_net.getName())
    else:
        connect(link, output)
    connect(inst.findITerm("SI"), previous_net)
    chains[chain] = trace(chain)
    added_to[chain] += 1
    note(f"scan: {name} on chain {chain} after {previous.getName()}"
         + (" (same clock leaf)" if distance == 0 else f" ({distance / dbu:.1f} um away, no flop of its leaf on a chain with room)"))
for chain, (flops, links, _net) in chains.items():
    if links[-1] is None:
        fail(f"chain {chain} does not reach scan_out[{chain}] after its last flop")
    if len(flops) != lengths_before[chain] + added_to[chain]:
        fail(f"chain {chain} holds {len(flops)} flops, expected {lengths_before[chain] + added_to[chain]}")
core_lengths = [len(chains[chain][0]) for chain in range(arguments.chains)]
note(f"scan: core chains {min(core_lengths)} to {max(core_lengths)} flops (were {min(lengths_before[c] for c in range(arguments.chains))} "
     f"to {max(lengths_before[c] for c in range(arguments.chains))}), ring chain {len(chains[arguments.chains][0])}")


def port_point(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


with open(os.path.join(reports, "scan_chains.txt"), "w") as stitch:
    stitch.write("# chain\tclock\tflops\twire_um\tfirst\tlast\n")
    for chain, (flops, _links, _net) in sorted(chains.items()):
        points = [port_point(f"scan_in[{chain}]")] + [center(flop) for flop in flops] + [port_point(f"scan_out[{chain}]")]
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / dbu
        clock = "ring_clk" if chain == arguments.chains else "clk"
        stitch.write(f"{chain}\t{clock}\t{len(flops)}\t{wire:.0f}\t{flops[0].getName()}\t{flops[-1].getName()}\n")

# scan_en: the nearest leaf of the core's tree
enable_leaves = []
for net in block.getNets():
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or not all(iterm.getMTerm().getName() == "SE" for iterm in loads):
        continue
    source = driver(net)
    if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
        continue
    if any(iterm.getInst().getId() in ring_flops for iterm in loads):
        continue
    enable_leaves.append(net)
enable_limit = int(os.environ.get("SCAN_ENABLE_LEAF_SINKS", "24"))
for name, inst in sorted(new_flops.items()):
    x, y = center(inst)
    best = None
    for net in enable_leaves:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) >= enable_limit + 2:
            continue
        distance = min(abs(center(iterm.getInst())[0] - x) + abs(center(iterm.getInst())[1] - y) for iterm in loads)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        fail(f"no scan_en leaf for {name}")
    connect(inst.findITerm("SE"), best[1])
    note(f"scan_en: {name} on {best[1].getName()}, nearest SE pin {best[0] / dbu:.1f} um")

# nets to route: every changed net, and kept nets whose wires on M1 to M3
# pass within the clearance of a new cell
clearance = round(arguments.clearance * dbu)
boxes = []
for inst in added:
    box = inst.getBBox()
    boxes.append((box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance, box.yMax() + clearance))
changed = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    changed += 1
neighbours_unrouted = unroute_neighbours(block, boxes, touched)
neighbour_count = len(neighbours_unrouted)
note(f"route: {changed} changed nets and {neighbour_count} kept nets beside the new cells lose their wires")
with open(os.path.join(reports, "sat_nets.txt"), "w") as listing:
    for name in sorted(set(name for name in touched if block.findNet(name) is not None) | set(neighbours_unrouted)):
        listing.write(name + "\n")

guided, unrouted = route_guides(design, block, os.path.join(reports, "sat_congestion.rpt"))
if unrouted:
    fail(f"{len(unrouted)} nets have neither wires nor guides, first {unrouted[0]}")
note(f"route: {guided} nets with guides to route")

# figures of the stage
added_types = collections.Counter(inst.getMaster().getName() for inst in added)
note(f"added: {len(added)} cells ({len(new_flops)} flops, {len(new_cells)} gates) " + ", ".join(f"{count} {name}" for name, count in added_types.most_common()))
with open(os.path.join(reports, "sat_cells.tsv"), "w") as table:
    table.write("kind\tname\tmaster\n")
    for inst in added:
        table.write(f"added\t{inst.getName()}\t{inst.getMaster().getName()}\n")
    for name in removed_names:
        table.write(f"swept\t{name}\t{start_masters[name]}\n")
    for name, master in sites.removed:
        table.write(f"filler\t{name}\t{master}\n")
record.close()
design.writeDb(arguments.target)
