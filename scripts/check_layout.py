import argparse
import os
import re
import sys

import odb

SLVT_LIMIT = 35.0
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

parser = argparse.ArgumentParser(description="Holds the routed tile to its SLVT, utilization and keep-out targets.")
parser.add_argument("routed", nargs="?", default="build/ssn_tile/final.odb")
parser.add_argument("--floorplan", help="the floorplan stage's database, by default 2_floorplan.odb beside the routed one")
parser.add_argument("--settings", default="flow/pnr.mk")
parser.add_argument("--spoil", choices=["slvt", "utilization", "keepout_cell", "keepout_wire", "keepout_strap"],
                    help="damage a database in memory first; the check must then fail")
arguments = parser.parse_args()
if arguments.floorplan is None:
    arguments.floorplan = os.path.join(os.path.dirname(arguments.routed), "2_floorplan.odb")

settings = dict(re.findall(r"^(\w+) \?= *(\S+)", open(arguments.settings).read(), re.M))
failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


databases = []


def load(path):
    database = odb.read_db(odb.dbDatabase.create(), path) if os.path.exists(path) else None
    if database is None or database.getChip() is None:
        return None
    databases.append(database)
    return database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def coords(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def physical(inst):
    return inst.getMaster().getType() in PHYSICAL


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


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


block = load(arguments.routed)
if block is None:
    sys.exit(f"FAIL cannot read {arguments.routed}")
database = block.getDataBase()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


cells = [inst for inst in block.getInsts() if not inst.isBlock()]
logic = [inst for inst in cells if not physical(inst)]
macros = [inst for inst in block.getInsts() if inst.isBlock()]

size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
keepouts = [box for box in hard if abs(box.getDX() - size) <= 10 and abs(box.getDY() - size) <= 10]

if arguments.spoil == "slvt":
    swapped = 0
    for index, inst in enumerate(logic):
        twin = database.findMaster(re.sub(r"_(R|L)$", "_SL", inst.getMaster().getName()))
        if index % 5 < 2 and twin is not None and twin != inst.getMaster() and inst.swapMaster(twin):
            swapped += 1
    print(f"spoiled: {swapped} cells swapped to their SLVT twins")
elif arguments.spoil == "keepout_cell" and keepouts:
    cell = logic[0]
    cell.setLocation(keepouts[0].xMin() + 1000, keepouts[0].yMin() + 1000)
    print(f"spoiled: {plain(cell.getName())} moved into the keep-out")
elif arguments.spoil == "keepout_wire" and keepouts:
    rect = keepouts[0]
    net = odb.dbNet_create(block, "spoil_wire")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer("M3"), "ROUTED")
    encoder.addPoint(rect.xMin() + 2000, rect.yMin() + 2000)
    encoder.addPoint(rect.xMin() + 2000, rect.yMin() + 6000)
    encoder.end()
    print("spoiled: an M3 wire of 4 um added in the keep-out")
elif arguments.spoil == "keepout_strap" and keepouts:
    rect = keepouts[0]
    strap = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(strap, tech.findLayer("M2"), rect.xMin() + 2000, rect.yMin() + 2000,
                      rect.xMin() + 6000, rect.yMin() + 2072, "STRIPE")
    print("spoiled: a VDD M2 strap of 4 um added in the keep-out")

# slvt share of the logic cells
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
slvt_all = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
share = 100 * slvt / len(logic) if logic else 100
judge("slvt share", bool(logic) and share <= SLVT_LIMIT,
      f"{slvt} of {len(logic)} logic cells, {share:.1f}%, limit {SLVT_LIMIT:g}% "
      f"(taps, fillers and decaps left out; with them {slvt_all} of {len(cells)}, "
      f"{100 * slvt_all / max(len(cells), 1):.1f}%)")

# utilization
# Taps, fillers and decaps are left out of the final figures, as they were
# when the outline was sized. The target itself is judged at the floorplan.
core_area = core.dx() * core.dy()
macro_area = sum(area(inst) for inst in macros)
logic_area = sum(area(inst) for inst in logic)
print(f"INFO utilization: cells and macros {100 * (logic_area + macro_area) / core_area:.2f}% of the core, "
      f"cells {100 * logic_area / (core_area - macro_area):.2f}% of the core less the macros "
      f"({um(um(logic_area)):.0f} um2 of cells, {um(um(macro_area)):.0f} um2 of macros, {um(um(core_area)):.0f} um2 of core)")

floorplan = load(arguments.floorplan)
target = float(settings["UTILIZATION"])
if floorplan is None:
    judge("utilization", False, f"cannot read the floorplan database {arguments.floorplan}")
else:
    if arguments.spoil == "utilization":
        doomed = [inst for inst in floorplan.getInsts() if not inst.isBlock() and not physical(inst)][::5]
        for inst in doomed:
            odb.dbInst_destroy(inst)
        print(f"spoiled: {len(doomed)} cells taken out of the floorplan")
        old_die = floorplan.getDieArea()
        floorplan.setDieArea(odb.Rect(old_die.xMin(), old_die.yMin(), old_die.xMax(), old_die.yMax() - 270))
        print("spoiled: the floorplan's die one row shorter")
    planned = floorplan.getCoreArea()
    used = sum(area(inst) for inst in floorplan.getInsts() if inst.getMaster().getType() != "CORE_WELLTAP")
    utilization = 100 * used / (planned.dx() * planned.dy())
    outline = floorplan.getDieArea()
    same = coords(outline) == coords(die)
    mismatch = "" if same else (f", but the floorplan's die of {um(outline.dx()):.3f} x {um(outline.dy()):.3f} um "
                                f"is not the routed one's {um(die.dx()):.3f} x {um(die.dy()):.3f} um")
    if settings.get("DIE_HEIGHT"):
        # sized at UTILIZATION and fixed at RTL freeze; a later netlist keeps the outline
        frozen = float(settings["DIE_HEIGHT"])
        judge("outline", same and abs(um(outline.dy()) - frozen) < 0.001,
              f"die height {um(outline.dy()):.3f} um, fixed at RTL freeze at {frozen:.3f} um; "
              f"{utilization:.2f}% of the core at floorplan, sized at {target:g}% at the freeze" + mismatch)
    else:
        judge("utilization", same and abs(utilization - target) <= 1.0,
              f"{utilization:.2f}% of the core at floorplan, target {target:g}% +-1" + mismatch)

# keep-out
if len(keepouts) != 1:
    judge("keep-out", False, f"{len(keepouts)} hard placement blockages of {um(size):g} um square")
else:
    rect = keepouts[0]
    print(f"INFO keep-out: {um(rect.getDX()):g} x {um(rect.getDY()):g} um at ({um(rect.xMin()):.3f}, {um(rect.yMin()):.3f})")

    inside = [f"{plain(inst.getName())} ({inst.getMaster().getName()})" for inst in block.getInsts()
              if overlap(inst.getBBox(), rect)]
    judge("keep-out cells", not inside,
          f"{len(inside)} {'instance overlaps' if len(inside) == 1 else 'instances overlap'} it" + (", first " + ", ".join(inside[:5]) if inside else ""))

    routed = 0
    wires = []
    straps = []
    above = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [shape.getTechLayer()]
                if not overlap(shape, rect):
                    continue
                if all(layer.getRoutingLevel() > 5 for layer in layers):
                    above += 1
                else:
                    straps.append(f"{plain(net.getName())} {'/'.join(layer.getName() for layer in layers)} "
                                  f"({um(shape.xMin()):.3f}, {um(shape.yMin()):.3f})")
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        routed += 1
        wires += [f"{plain(net.getName())} {layer.getName()} ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})"
                  for layer, box in signal_shapes(net) if 0 < layer.getRoutingLevel() <= 5 and overlap(box, rect)]
    judge("keep-out signal wires", routed > 0 and not wires,
          f"{len(wires)} M1 to M5 shapes of {routed} routed nets inside" + (", first " + "; ".join(wires[:5]) if wires else "")
          + ("" if routed else ", but no net has detailed wires, so the database is not routed"))
    judge("keep-out supply wires", not straps,
          f"{len(straps)} M1 to M5 special shapes and vias inside" + (", first " + "; ".join(straps[:5]) if straps else "")
          + f", {above} on M6 and above cross it")

    pins = [f"{bterm.getName()} {box.getTechLayer().getName()}" for bterm in block.getBTerms()
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() <= 5 and overlap(box, rect)]
    judge("keep-out pins", not pins, f"{len(pins)} port shapes on M1 to M5 inside" + (", first " + ", ".join(pins[:5]) if pins else ""))

print(f"layout check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
