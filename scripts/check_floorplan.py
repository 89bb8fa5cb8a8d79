import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
parser.add_argument("placed", nargs="?", default="build/ssn_tile/3_place.odb")
parser.add_argument("--floorplan", help="the floorplan stage's database, by default 2_floorplan.odb beside the placed one")
parser.add_argument("--settings", default="flow/pnr.mk")
parser.add_argument("--reference", help="a design whose drop-in this one is (the 1.0 GHz tile's 3_place.odb): die, core and keep-out must be equal")
parser.add_argument("--bumps", nargs=2, metavar=("COMMITTED", "BUILT"),
                    help="the committed bump map (signoff/bumps.toml) and the one built for this die (power_sources.toml), which must be equal")
parser.add_argument("--spoil", choices=["bank", "pin", "keepout", "reference"],
                    help="damage the placed database in memory first; the check must then fail")
arguments = parser.parse_args()
if arguments.floorplan is None:
    arguments.floorplan = os.path.join(os.path.dirname(arguments.placed), "2_floorplan.odb")

settings = dict(re.findall(r"^(\w+) \?= *(\S+)", open(arguments.settings).read(), re.M))
failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


databases = []


def load(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"FAIL cannot read {path}")
    databases.append(database)
    return database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def coords(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def signal_shapes(net):
    """Layer and box of every shape of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes += [(via.getBottomLayer(), shape.getBox()), (via.getTopLayer(), shape.getBox())]
            else:
                shapes.append((shape.getTechLayer(), shape.getBox()))
    return shapes


# utilization of the core by cells and macros, taps left out, as the floorplan was sized
floorplan = load(arguments.floorplan)
dbu = floorplan.getDbUnitsPerMicron()
core = floorplan.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
           if inst.getMaster().getType() != "CORE_WELLTAP")
utilization = 100 * used / (core.dx() * core.dy())
target = float(settings["UTILIZATION"])
die_height = floorplan.getDieArea().dy() / floorplan.getDbUnitsPerMicron()
if settings.get("DIE_HEIGHT"):
    # The outline was sized at UTILIZATION and fixed at RTL freeze, so a later
    # netlist is held to the frozen height and its utilization is shown.
    frozen = float(settings["DIE_HEIGHT"])
    judge("outline", abs(die_height - frozen) < 0.001,
          f"die height {die_height:.3f} um, fixed at RTL freeze at {frozen:.3f} um; "
          f"{utilization:.2f}% of the core at floorplan, sized at {target:g}% at the freeze")
else:
    judge("utilization", abs(utilization - target) <= 1.0, f"{utilization:.2f}% of the core at floorplan, target {target:g}% +-1")

block = load(arguments.placed)
tech = block.getDataBase().getTech()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


banks = {}
stores = {}
for inst in block.getInsts():
    lane = re.search(r"gen_lane\[(\d+)\]\.u_lane\.u_bank\.u_macro$", plain(inst.getName()))
    store = re.search(r"^u_vector_store\.(?:u_store(\d)|gen_store\[(\d)\]\.u_store)\.u_macro$", plain(inst.getName()))
    if inst.getMaster().getName() == "fakeram7_2048x39" and lane:
        banks[int(lane.group(1))] = inst
    elif inst.getMaster().getName() == "fakeregfile_128x64" and store:
        stores[int(store.group(1) or store.group(2))] = inst

if arguments.spoil == "bank":
    banks[1].setPlacementStatus("PLACED")
    banks[1].setOrient("R0")
elif arguments.spoil == "pin":
    pin = block.findBTerm("clk").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMax() - round(0.24 * dbu), die.yMax() // 2, die.xMax(), die.yMax() // 2 + layer.getWidth())
elif arguments.spoil == "reference":
    # a second keep-out, 1 um east of the first
    box = next(iter(block.getBlockages())).getBBox()
    odb.dbBlockage_create(block, box.xMin() + dbu, box.yMin(), box.xMax() + dbu, box.yMax())
elif arguments.spoil == "keepout":
    blockage = next(iter(block.getBlockages()))
    box = blockage.getBBox()
    cell = next(inst for inst in block.getInsts() if not inst.isBlock())
    cell.setLocation(box.xMin() + 1000, box.yMin() + 1000)

# macros: banks along the south core edge in lane order, stores in the north strip
planned = {lane: ("R180" if lane % 2 == 0 else "MX") for lane in banks}
wrong = [f"bank {lane} {inst.getOrient()}" for lane, inst in sorted(banks.items()) if inst.getOrient() != planned[lane]]
wrong += [f"store {index} {inst.getOrient()}" for index, inst in sorted(stores.items())
          if inst.getOrient() != ("MY", "R0")[index]]
judge("macro orientation", len(banks) == int(settings["LANES"]) and len(stores) == 2 and not wrong,
      f"{len(banks)} banks, {len(stores)} stores" + (", wrong: " + ", ".join(wrong) if wrong else ", as planned"))
order = [lane for lane, _ in sorted(banks.items(), key=lambda item: item[1].getBBox().xMin())]
south = [lane for lane, inst in banks.items() if abs(inst.getBBox().yMin() - core.yMin()) > 0.1 * dbu]
off_grid = [plain(inst.getName()) for inst in block.getInsts() if inst.isBlock()
            and (inst.getLocation()[0] % tech.getManufacturingGrid() or inst.getLocation()[1] % tech.getManufacturingGrid())]
judge("macro placement", order == sorted(banks) and not south and not off_grid,
      f"lane order {order}, off the south core edge {south}, off the manufacturing grid {off_grid}")

# keep-out
size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
keepouts = [box for box in hard if abs(box.getDX() - size) <= 10 and abs(box.getDY() - size) <= 10]
if len(keepouts) != 1:
    judge("keep-out", False, f"{len(keepouts)} hard placement blockages of {um(size):g} um square")
else:
    rect = keepouts[0]
    # each obstruction covers the keep-out and a margin of its layer (at most 0.1 um)
    margin = dbu // 10

    def covers(box):
        return (box.xMin() <= rect.xMin() and box.yMin() <= rect.yMin() and rect.xMax() <= box.xMax() and rect.yMax() <= box.yMax()
                and rect.xMin() - box.xMin() <= margin and box.xMax() - rect.xMax() <= margin
                and rect.yMin() - box.yMin() <= margin and box.yMax() - rect.yMax() <= margin)

    obstructed = sorted(obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                        if covers(obstruction.getBBox()))
    west = max((inst.getBBox().xMax() for lane, inst in banks.items() if lane == 2), default=0)
    east = min((inst.getBBox().xMin() for lane, inst in banks.items() if lane == 3), default=0)
    rise = um((rect.yMin() + rect.yMax()) - (die.yMin() + die.yMax())) / 2
    judge("keep-out", obstructed == ["M1", "M2", "M3", "M4", "M5"] and west < rect.xMin() and rect.xMax() < east
          and abs(rise - float(settings["KEEPOUT_RISE"])) <= 2,
          f"{um(rect.getDX()):g} x {um(rect.getDY()):g} um at ({um(rect.xMin()):.3f}, {um(rect.yMin()):.3f}), "
          f"routing blockage on {' '.join(obstructed)}, {rise:.1f} um above the die's center, between banks 2 and 3")
    inside = [plain(inst.getName()) for inst in block.getInsts() if overlap(inst.getBBox(), rect)]
    judge("keep-out cells", not inside, f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else ""))
    shapes = []
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [shape.getTechLayer()]
                if any(layer.getRoutingLevel() <= 5 for layer in layers) and overlap(shape, rect):
                    shapes.append(net.getName())
        if not net.isSpecial():
            shapes += [net.getName() for layer, box in signal_shapes(net)
                       if layer.getRoutingLevel() and layer.getRoutingLevel() <= 5 and overlap(box, rect)]
    judge("keep-out shapes", not shapes, f"{len(shapes)} M1 to M5 shapes inside" + (f", on {sorted(set(shapes))}" if shapes else ""))

# ports by edge
edges = {
    "west": ["gate_vec", "gate_valid", "coef_data", "coef_valid", "coef_ready"],
    "north": ["clk", "rst_n", "src_data", "src_last", "src_valid", "src_ready"],
    "east": ["res_data", "res_last", "res_valid", "res_ready"],
    "south": ["ring_clk", "ring_rst_n", "ring_in_data", "ring_in_valid", "ring_out_data", "ring_out_valid",
              "scan_en", "scan_in", "scan_out"],
}
side_of = {port: edge for edge, ports in edges.items() for port in ports}
astray = []
ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    edge = side_of.get(re.sub(r"\[\d+\]$", "", bterm.getName()))
    box = bterm.getBBox()
    actual = [side for side, touches in (("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
                                          ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax())) if touches]
    if not bterm.getBPins() or actual != [edge]:
        astray.append(f"{bterm.getName()} on {actual or 'no edge'}, planned {edge}")
judge("port edges", not astray and ports > 0, f"{ports} ports" + (", " + "; ".join(astray[:5]) if astray else ", each on its edge"))

# routing layers: signals up to M7, supply on M8 and M9
top = settings.get("MAX_ROUTING_LAYER", "")
top_level = tech.findLayer(top).getRoutingLevel() if tech.findLayer(top) else 99
supply = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    found = set()
    for wire in net.getSWires() if net else []:
        for shape in wire.getWires():
            if not shape.isVia():
                found.add(shape.getTechLayer().getName())
    supply[name] = found
high = sorted({net.getName() for net in block.getNets() if not net.isSpecial()
               for layer, _ in signal_shapes(net) if layer.getRoutingLevel() > 7})
judge("routing layers", top_level <= 7 and all({"M8", "M9"} <= layers for layers in supply.values()) and not high,
      f"signals up to {top or 'unset'}, {len(high)} signal nets above M7, "
      f"supply layers VDD {sorted(supply['VDD'])} VSS {sorted(supply['VSS'])}")

# scan chains, traced from each scan_in through buffers and SI to scan_out
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+(\[\d+\])?\.first_stage(\[\d+\])?(_reg)?(\[\d+\])?$")


def passes(inst):
    master = inst.getMaster()
    ins = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    return len(ins) == 1 and len(outs) == 1 and re.match(r"(BUF|INV|HB)", master.getName())


def reach(net):
    """SI pins and ports that a net reaches through buffers and inverters."""
    pins, ports, todo, seen = [], [], [net], set()
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                pins.append(inst)
            elif passes(inst):
                todo += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return pins, ports


def behind_synchronizer(flop):
    """Whether a flop's D comes from a synchronizer's first stage, so that it is the second stage."""
    net = flop.findITerm("D").getNet()
    for _ in range(3):
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
        if source is None:
            return False
        if SYNCHRONIZER.search(plain(source.getInst().getName())):
            return True
        if not passes(source.getInst()):
            return False
        net = next(iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal())
    return False


def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif passes(inst) or inst.getMaster().getName().startswith("CKINV"):
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        else:
            return None
    return None


chains = int(settings["CHAINS"])
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
stitched = [flop for flop in scan_flops if flop.findITerm("SI").getNet() is not None
            and flop.findITerm("SI").getNet().getName() != "scan_en"]
if not stitched:
    judge("scan chains", False, f"{len(scan_flops)} scan flops, none stitched")
else:
    problems = []
    lengths = {}
    member = set()
    for chain in range(chains + 1):
        port = block.findBTerm(f"scan_in[{chain}]")
        flops, ends = reach(port.getNet() if port else None)
        path = []
        while len(flops) == 1 and len(path) <= len(scan_flops):
            flop = flops[0]
            path.append(flop)
            flops, ends = reach(flop.findITerm("QN").getNet())
        clocks = {clock_of(flop) for flop in path}
        expected = "ring_clk" if chain == chains else "clk"
        # the last stage may also drive a functional output, as an output register does
        scan_ends = [port for port in ends if port.startswith("scan_out")]
        if flops or scan_ends != [f"scan_out[{chain}]"] or clocks != {expected}:
            problems.append(f"chain {chain}: {len(path)} flops on {sorted(map(str, clocks))}, ends at {ends or [f.getName() for f in flops]}")
        if any(SYNCHRONIZER.search(plain(flop.getName())) or behind_synchronizer(flop) for flop in path):
            problems.append(f"chain {chain} holds a synchronizer flop")
        lengths[chain] = len(path)
        member.update(flop.getId() for flop in path)
    core_lengths = [lengths[chain] for chain in range(chains)]
    if max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    if len(member) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(member)} scan flops in no chain")
    judge("scan chains", not problems,
          f"{chains + 1} chains, core {min(core_lengths)} to {max(core_lengths)} flops, ring {lengths[chains]}"
          + ("; " + "; ".join(problems[:4]) if problems else ""))

# a drop-in: the outline and the keep-out at the reference's coordinates
if arguments.reference:
    reference = load(arguments.reference)

    def keepout_boxes(design):
        return sorted(coords(blockage.getBBox()) for blockage in design.getBlockages()
                      if not blockage.isSoft() and abs(blockage.getBBox().getDX() - size) <= 10 and abs(blockage.getBBox().getDY() - size) <= 10)

    ours, theirs = keepout_boxes(block), keepout_boxes(reference)
    same = (coords(block.getDieArea()) == coords(reference.getDieArea()) and coords(block.getCoreArea()) == coords(reference.getCoreArea())
            and ours == theirs and len(ours) == 1)
    judge("drop-in", same, f"die {coords(block.getDieArea())}, core {coords(block.getCoreArea())}, keep-out {ours}; "
          f"{arguments.reference}: die {coords(reference.getDieArea())}, core {coords(reference.getCoreArea())}, keep-out {theirs}")

# the bump map that sign-off reads against the one built for this die
if arguments.bumps:
    import tomllib
    maps = []
    for path in arguments.bumps:
        try:
            with open(path, "rb") as stream:
                maps.append(tomllib.load(stream))
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL cannot read {path}: {error}")
    sources = [sum(len(points) for points in bump_map.get("power", {}).get("sources", {}).values()) for bump_map in maps]
    judge("bump map", maps[0] == maps[1] and sources[0] > 0,
          f"{sources[0]} feed points in {arguments.bumps[0]}, {sources[1]} in {arguments.bumps[1]}, "
          + ("equal" if maps[0] == maps[1] else "different"))

print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
