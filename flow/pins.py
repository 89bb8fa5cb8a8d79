import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
halo = round(float(os.environ["MACRO_HALO"]) * dbu)
die = block.getDieArea()
core = block.getCoreArea()
depth = round(0.24 * dbu)


def um(value):
    return value / dbu


def bits(name):
    """Bits of a port in index order, or the port itself."""
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(re.escape(name) + r"(\[\d+\])?", bterm.getName())]

    def index(bterm):
        match = re.search(r"\[(\d+)\]$", bterm.getName())
        return int(match.group(1)) if match else 0

    return sorted(found, key=index)


def group(*names):
    return [bterm for name in names for bterm in bits(name)]


def chain_pins(chains):
    return [bterm for chain in chains for bterm in bits(f"scan_in[{chain}]") + bits(f"scan_out[{chain}]")]


# regions from the macro placement
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39"),
               key=lambda inst: inst.getBBox().xMin())
strip_bottom = max(inst.getBBox().yMax() for inst in banks) + halo
strip_top = core.yMax()
strip_middle = (strip_bottom + strip_top) // 2
center_x = (die.xMin() + die.xMax()) // 2

spans = [(core.xMin(), core.xMin())] + [(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in banks] + [(core.xMax(), core.xMax())]
channels = [(west[1] + halo, east[0] - halo) for west, east in zip(spans, spans[1:]) if east[0] - west[1] > 4 * halo]
if len(channels) < 3:
    sys.exit(f"pins: found {len(channels)} channels in the bank row")

# ports by edge, each group spread over its span in the order given
#   west:  coefficient load next to the banks, gate vector above it
#   north: sources either side of clk and rst_n at the center
#   east:  results beside the result buffer
#   south: ring at the foot of the keep-out channel, scan chains in every channel
plan = [
    ("west", (strip_bottom, strip_middle), group("coef_data", "coef_valid", "coef_ready")),
    ("west", (strip_middle, strip_top), group("gate_vec", "gate_valid")),
    ("north", (center_x - round(70 * dbu), center_x - round(2 * dbu)), bits("src_data")[:64]),
    ("north", (center_x - round(1 * dbu), center_x + round(1 * dbu)), group("clk", "rst_n")),
    ("north", (center_x + round(2 * dbu), center_x + round(70 * dbu)),
     bits("src_data")[64:] + group("src_last", "src_valid", "src_ready")),
    ("east", (strip_bottom, strip_top), group("res_data", "res_last", "res_valid", "res_ready")),
]

chains = int(os.environ["CHAINS"])
shares = [chains * (index + 1) // len(channels) - chains * index // len(channels) for index in range(len(channels))]
first = 0
for index, (west, east) in enumerate(channels):
    own = list(range(first, first + shares[index]))
    first += shares[index]
    if index != 1:
        plan.append(("south", (west, east), chain_pins(own)))
        continue
    middle = (west + east) // 2
    half = round(15 * dbu)
    plan += [
        ("south", (west, middle - half), chain_pins(own[: len(own) // 2])),
        ("south", (middle - half, middle + half),
         group("ring_in_data", "ring_in_valid", "ring_clk", "ring_rst_n", "ring_out_valid", "ring_out_data")),
        ("south", (middle + half, east), chain_pins(own[len(own) // 2:] + [chains]) + group("scan_en")),
    ]

planned = [bterm.getName() for _, _, members in plan for bterm in members]
missing = sorted({bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
                 - set(planned))
if missing or len(planned) != len(set(planned)):
    sys.exit(f"pins: not planned {missing}, planned twice {len(planned) - len(set(planned))}")

# west and east on M4, north and south on M5, centered on tracks
layer_of = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
positions = {edge: [] for edge in layer_of}
for edge, (low, high), members in plan:
    layer = layers.findLayer(layer_of[edge])
    grid = block.findTrackGrid(layer)
    if edge in ("west", "east"):
        origin, _, step = grid.getGridPatternY(0)
    else:
        origin, _, step = grid.getGridPatternX(0)
    width = layer.getWidth()
    pitch = (high - low) / max(len(members), 1)
    for index, bterm in enumerate(members):
        along = round(low + (index + 0.5) * pitch)
        along = origin + round((along - origin) / step) * step
        positions[edge].append((along, bterm.getName()))
        if edge == "west":
            box = (die.xMin(), along - width // 2, die.xMin() + depth, along + width // 2)
        elif edge == "east":
            box = (die.xMax() - depth, along - width // 2, die.xMax(), along + width // 2)
        elif edge == "south":
            box = (along - width // 2, die.yMin(), along + width // 2, die.yMin() + depth)
        else:
            box = (along - width // 2, die.yMax() - depth, along + width // 2, die.yMax())
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")

# two tracks at least between neighbours on an edge
for edge, found in positions.items():
    found.sort()
    grid = block.findTrackGrid(layers.findLayer(layer_of[edge]))
    step = 2 * (grid.getGridPatternY(0) if edge in ("west", "east") else grid.getGridPatternX(0))[2]
    close = [(a[1], b[1]) for a, b in zip(found, found[1:]) if b[0] - a[0] < step]
    if close:
        sys.exit(f"pins: {len(close)} pairs on the {edge} edge closer than {um(step):.3f} um, first {close[0]}")
    print(f"pins: {edge} {len(found)} pins from {um(found[0][0]):.3f} to {um(found[-1][0]):.3f} um,"
          f" closest {um(min(b[0] - a[0] for a, b in zip(found, found[1:]))):.3f} um")

design.writeDb(target)
