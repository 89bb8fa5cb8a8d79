import argparse
import collections
import re
import statistics
import sys

import numpy
import odb

# Cell area over free row area in square bins, macros, halos and keep-outs
# taken out. Bins with less than a quarter of their area in free rows are
# not judged, because a few cells there read as a high density.
parser = argparse.ArgumentParser(description="Bin density of a placed database against a limit.")
parser.add_argument("database")
parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
parser.add_argument("--limit", type=float, default=0.80, help="highest allowed bin density")
parser.add_argument("--band", type=float, default=20.0, help="band height in um for the row profile")
parser.add_argument("--markers", help="a detailed-routing report of the same layout, to count its markers by bin density")
parser.add_argument("--spoil", action="store_true", help="double every cell's area first; the check must then fail")
arguments = parser.parse_args()

database = odb.read_db(odb.dbDatabase.create(), arguments.database)
if database is None or database.getChip() is None:
    sys.exit(f"density: cannot read {arguments.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
size = int(arguments.bin * dbu)
core = block.getCoreArea()
columns = (core.xMax() - core.xMin() + size - 1) // size
rows = (core.yMax() - core.yMin() + size - 1) // size


def spread(box, grid):
    """Adds the box's area to the bins it overlaps."""
    x0, y0, x1, y1 = box
    for column in range(max(0, (x0 - core.xMin()) // size), min(columns, (x1 - core.xMin() - 1) // size + 1)):
        for row in range(max(0, (y0 - core.yMin()) // size), min(rows, (y1 - core.yMin() - 1) // size + 1)):
            left = core.xMin() + column * size
            bottom = core.yMin() + row * size
            width = min(x1, left + size) - max(x0, left)
            height = min(y1, bottom + size) - max(y0, bottom)
            if width > 0 and height > 0:
                grid[row][column] += width * height


# free row area on a raster of 0.1 um, so that rows cut at macros and
# blockages over rows are not taken out twice
step = dbu // 10
raster = numpy.zeros(((core.yMax() - core.yMin()) // step + 1, (core.xMax() - core.xMin()) // step + 1), dtype=bool)


def mark(box, value):
    raster[(box.yMin() - core.yMin()) // step:(box.yMax() - core.yMin()) // step,
           (box.xMin() - core.xMin()) // step:(box.xMax() - core.xMin()) // step] = value


for row in block.getRows():
    mark(row.getBBox(), True)
for blockage in block.getBlockages():
    if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100):
        mark(blockage.getBBox(), False)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        mark(inst.getBBox(), False)
cells_per_bin = size // step
free = [[int(raster[row * cells_per_bin:(row + 1) * cells_per_bin, column * cells_per_bin:(column + 1) * cells_per_bin].sum())
         * step * step for column in range(columns)] for row in range(rows)]
used = [[0] * columns for _ in range(rows)]
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        continue
    if master.getType() in ("CORE_SPACER",):
        continue
    box = inst.getBBox()
    spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), used)
    placed += 1
if placed == 0:
    sys.exit("density: no placed standard cell")

densities = []
for row in range(rows):
    for column in range(columns):
        room = free[row][column]
        if room < size * size / 4:
            continue
        area = used[row][column] * (2 if arguments.spoil else 1)
        density = area / room
        densities.append((density, column, row))
if not densities:
    sys.exit("density: no bin with free rows")

values = sorted(value for value, _, _ in densities)


def percentile(share):
    return values[min(len(values) - 1, int(share * len(values)))]


print(f"bins of {arguments.bin:g} um: {len(values)} judged, median {statistics.median(values):.2f}, "
      f"90th percentile {percentile(0.90):.2f}, 99th {percentile(0.99):.2f}, highest {values[-1]:.2f}")

# row profile
band_rows = max(1, int(arguments.band / arguments.bin))
print(f"mean and highest density by band of {arguments.band:g} um, north first")
for start in reversed(range(0, rows, band_rows)):
    members = [value for value, _, row in densities if start <= row < start + band_rows]
    if members:
        y0 = core.yMin() / dbu + start * arguments.bin
        print(f"  y {y0:6.1f} to {y0 + arguments.band:6.1f} um: mean {statistics.mean(members):.2f}, "
              f"highest {max(members):.2f}, {sum(value > arguments.limit for value in members)} bins over the limit")

# router markers by the density of their bin
if arguments.markers:
    found = collections.Counter()
    for line in open(arguments.markers):
        if match := re.match(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line):
            x = (float(match.group(1)) + float(match.group(3))) / 2 * dbu
            y = (float(match.group(2)) + float(match.group(4))) / 2 * dbu
            found[(int((x - core.xMin()) // size), int((y - core.yMin()) // size))] += 1
    if not found:
        sys.exit(f"density: no marker in {arguments.markers}")
    print(f"router markers by bin density ({sum(found.values())} markers, {arguments.markers})")
    classes = collections.defaultdict(list)
    for density, column, row in densities:
        classes[min(int(density * 10), 9)].append(found[(column, row)])
    for tenth in sorted(classes):
        counts = classes[tenth]
        print(f"  {tenth / 10:.1f} to {tenth / 10 + 0.1:.1f}: {len(counts):4d} bins, {statistics.mean(counts):6.1f} markers a bin")

over = sorted((entry for entry in densities if entry[0] > arguments.limit), reverse=True)
for density, column, row in over[:10]:
    x = core.xMin() / dbu + column * arguments.bin
    y = core.yMin() / dbu + row * arguments.bin
    print(f"  bin at ({x:.1f}, {y:.1f}) um: {density:.2f}")
if over:
    print(f"FAIL density: {len(over)} bins over {arguments.limit:.2f}, highest {over[0][0]:.2f}")
    sys.exit(1)
print(f"PASS density: no bin over {arguments.limit:.2f}")
