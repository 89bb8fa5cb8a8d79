import argparse
import csv
import re
import sys
import tomllib

import numpy

# A what-if on the power-virus map of make ir: the hottest window with a set
# of standard cells left out, so that a layout change can be judged before a
# run. It reads the same instances.tsv and floorplan.txt as
# scripts/power_map.py and bins power the same way (standard cells at their
# centre on a 1 um grid, each SRAM's figure spread over its footprint).
parser = argparse.ArgumentParser(description="Hottest power window of the virus map with some cells left out.")
parser.add_argument("instances", help="instances.tsv written by scripts/power_map.tcl")
parser.add_argument("floorplan", help="floorplan.txt written by scripts/power_map.tcl")
parser.add_argument("--limits", required=True, help="the locked limits file, whose [power] macro_mw gives the SRAM power per macro")
parser.add_argument("--without", required=True, help="regular expression of the instance names to leave out")
parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="leave out only matching cells whose centre lies in this box, um")
parser.add_argument("--window", type=float, default=50.0)
parser.add_argument("--distance", type=float, default=25.0, help="largest distance of the keep-out's centre from the peak window's centre, um")
arguments = parser.parse_args()

die = None
keepout = None
for line in open(arguments.floorplan):
    key, *fields = line.split()
    if key == "die":
        die = tuple(float(value) for value in fields)
    elif key == "keepout":
        keepout = tuple(float(value) for value in fields)
if die is None or keepout is None:
    sys.exit(f"power map without: {arguments.floorplan} lacks the die or the keep-out")
with open(arguments.limits, "rb") as stream:
    macro_mw = tomllib.load(stream)["power"]["macro_mw"]

pattern = re.compile(arguments.without)
columns = int(numpy.ceil(die[2] - die[0]))
rows = int(numpy.ceil(die[3] - die[1]))
density = numpy.zeros((rows, columns))
left_out = []
with open(arguments.instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        x0, y0 = float(row["x_um"]) - die[0], float(row["y_um"]) - die[1]
        x1, y1 = x0 + float(row["width_um"]), y0 + float(row["height_um"])
        power = float(row["power_w"])
        if row["master"] in macro_mw:
            power = macro_mw[row["master"]] * 1e-3
            first_row, last_row = int(y0), int(numpy.ceil(y1))
            first_column, last_column = int(x0), int(numpy.ceil(x1))
            density[first_row:last_row, first_column:last_column] += power / ((last_row - first_row) * (last_column - first_column))
            continue
        if x1 - x0 > 5 or y1 - y0 > 5:
            sys.exit(f"power map without: {row['instance']} ({row['master']}) is a macro without an SRAM power figure")
        x, y = (x0 + x1) / 2 + die[0], (y0 + y1) / 2 + die[1]
        inside = arguments.box is None or (arguments.box[0] <= x < arguments.box[2] and arguments.box[1] <= y < arguments.box[3])
        if inside and pattern.search(row["instance"]):
            left_out.append((row["instance"], power))
            continue
        density[min(int((y0 + y1) / 2), rows - 1), min(int((x0 + x1) / 2), columns - 1)] += power
if not left_out:
    sys.exit("power map without: no instance matches")

count = int(round(arguments.window))
total = numpy.zeros((rows + 1, columns + 1))
total[1:, 1:] = density.cumsum(0).cumsum(1)
sums = total[count:, count:] - total[:-count, count:] - total[count:, :-count] + total[:-count, :-count]
row, column = numpy.unravel_index(sums.argmax(), sums.shape)
peak_x, peak_y = die[0] + column + count / 2, die[1] + row + count / 2
keepout_x, keepout_y = (keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2
print(f"power map without: {len(left_out)} cells left out, {sum(power for _, power in left_out) * 1e6:.1f} uW: "
      + ", ".join(name for name, _ in left_out[:8]) + (" and more" if len(left_out) > 8 else ""))
print(f"power map without: hottest {arguments.window:g} um window centred at ({peak_x:.1f}, {peak_y:.1f}) um,"
      f" {sums.max() * 1e3:.3f} mW, {numpy.hypot(keepout_x - peak_x, keepout_y - peak_y):.1f} um from the keep-out's centre")
# the hottest window that the keep-out criterion would accept, and how far it falls short of the peak
centres_x = die[0] + numpy.arange(sums.shape[1]) + count / 2
centres_y = die[1] + numpy.arange(sums.shape[0]) + count / 2
near = numpy.hypot(centres_x[None, :] - keepout_x, centres_y[:, None] - keepout_y) <= arguments.distance
if not near.any():
    sys.exit(f"power map without: no {arguments.window:g} um window lies within {arguments.distance:g} um of the keep-out")
near_sums = numpy.where(near, sums, -numpy.inf)
far_sums = numpy.where(near, -numpy.inf, sums)
row, column = numpy.unravel_index(near_sums.argmax(), near_sums.shape)
far_row, far_column = numpy.unravel_index(far_sums.argmax(), far_sums.shape)
print(f"power map without: hottest window within {arguments.distance:g} um of the keep-out centred at"
      f" ({centres_x[column]:.1f}, {centres_y[row]:.1f}) um, {near_sums.max() * 1e3:.3f} mW;"
      f" hottest beyond at ({centres_x[far_column]:.1f}, {centres_y[far_row]:.1f}) um, {far_sums.max() * 1e3:.3f} mW;"
      f" margin {(near_sums.max() - far_sums.max()) * 1e6:+.1f} uW")
