import os
import sys

from openroad import Design, Tech

source, folder = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
pitch = float(os.environ["BUMP_PITCH"])
size = float(os.environ["BUMP_SIZE"])


def um(value):
    return value / dbu


# bump array centered on the die, VDD on the center bump and VDD/VSS alternating
center_x = um(die.xMin() + die.xMax()) / 2
center_y = um(die.yMin() + die.yMax()) / 2
columns = int((um(die.dx()) / 2 - size / 2) // pitch)
rows = int((um(die.dy()) / 2 - size / 2) // pitch)
bumps = [(center_x + i * pitch, center_y + j * pitch, "VDD" if (i + j) % 2 == 0 else "VSS")
         for j in range(-rows, rows + 1) for i in range(-columns, columns + 1)]

# M9 straps of each net
straps = {"VDD": [], "VSS": []}
for net_name in straps:
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps[net_name].append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))

# four feed points along every strap of the bump's own net under its footprint
points = {"VDD": [], "VSS": []}
offsets = [size * (k + 0.5) / 4 - size / 2 for k in range(4)]
for x, y, net_name in bumps:
    own = straps[net_name]
    centers = sorted({(strap[0] + strap[2]) / 2 for strap in own if abs((strap[0] + strap[2]) / 2 - x) < size / 2})
    found = [(strap_x, y + offset) for strap_x in centers for offset in offsets
             if any(strap[0] <= strap_x <= strap[2] and strap[1] <= y + offset <= strap[3] for strap in own)]
    if len(found) < 2 * len(offsets):
        sys.exit(f"bumps: {len(found)} feed points for the {net_name} bump at ({x:.3f}, {y:.3f})")
    points[net_name] += found
    print(f"bumps: {net_name} at ({x:.3f}, {y:.3f}) on straps at " + ", ".join(f"{strap_x:.3f}" for strap_x in centers))

with open(os.path.join(folder, "power_sources.toml"), "w") as stream:
    stream.write("[power]\n")
    for net_name, found in points.items():
        stream.write(f"sources.{net_name} = [\n")
        stream.write("".join(f'  ["M9", {x:.3f}, {y:.3f}],\n' for x, y in found))
        stream.write("]\n")
for net_name, found in points.items():
    with open(os.path.join(folder, f"{net_name}.vsrc"), "w") as stream:
        volts = float(os.environ["SUPPLY_VOLTS"]) if net_name == "VDD" else 0.0
        stream.write("".join(f"{x:.3f},{y:.3f},0.2,{volts}\n" for x, y in found))
count = {net_name: sum(1 for bump in bumps if bump[2] == net_name) for net_name in points}
print(f"bumps: {2 * columns + 1} x {2 * rows + 1} at {pitch:g} um, VDD {count['VDD']} bumps {len(points['VDD'])} points,"
      f" VSS {count['VSS']} bumps {len(points['VSS'])} points")
