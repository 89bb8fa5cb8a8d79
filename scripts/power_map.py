import argparse
import csv
import os
import subprocess
import sys
import tomllib

import numpy

parser = argparse.ArgumentParser(description="Maps the power-virus power density and judges the place of the keep-out.")
parser.add_argument("instances", help="instances.tsv written by scripts/power_map.tcl")
parser.add_argument("floorplan", help="floorplan.txt written by scripts/power_map.tcl")
parser.add_argument("image", help="PNG of the map")
parser.add_argument("--limits", required=True, help="the locked limits file, whose [power] macro_mw gives the SRAM power per macro")
parser.add_argument("--window", type=float, default=50.0, help="side of the averaging window, um")
parser.add_argument("--distance", type=float, default=25.0, help="largest distance of the keep-out's centre from the peak window's centre, um")
arguments = parser.parse_args()


def stop(message):
    print(f"power map: FAIL {message}")
    sys.exit(1)


# die and keep-out
die = None
keepouts = []
try:
    with open(arguments.floorplan) as stream:
        for number, line in enumerate(stream, 1):
            key, *fields = line.split()
            values = tuple(float(value) for value in fields)
            if key == "die" and len(values) == 4:
                die = values
            elif key == "keepout" and len(values) == 4:
                keepouts.append(values)
            else:
                stop(f"{arguments.floorplan} line {number} not understood: {line.strip()}")
except (OSError, ValueError) as error:
    stop(f"cannot read {arguments.floorplan}: {error}")
if die is None:
    stop(f"{arguments.floorplan} has no die")
if len(keepouts) != 1:
    stop(f"{arguments.floorplan} has {len(keepouts)} keep-outs, expected one")
keepout = keepouts[0]
keepout_x = (keepout[0] + keepout[2]) / 2
keepout_y = (keepout[1] + keepout[3]) / 2

try:
    with open(arguments.limits, "rb") as stream:
        macro_mw = tomllib.load(stream)["power"]["macro_mw"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    stop(f"no SRAM power in {arguments.limits}: {error}")

# power on a 1 um grid, standard cells at their centre and each SRAM's
# figure spread evenly over its footprint
bin_um = 1.0
columns = int(numpy.ceil((die[2] - die[0]) / bin_um))
rows = int(numpy.ceil((die[3] - die[1]) / bin_um))
cells = numpy.zeros((rows, columns))
srams = numpy.zeros((rows, columns))
macros = []
liberty_mw = 0.0
try:
    with open(arguments.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            x0, y0 = float(row["x_um"]) - die[0], float(row["y_um"]) - die[1]
            x1, y1 = x0 + float(row["width_um"]), y0 + float(row["height_um"])
            power = float(row["power_w"])
            master = row["master"]
            if master in macro_mw:
                liberty_mw += power * 1e3
                power = macro_mw[master] * 1e-3
                first_column, last_column = int(x0 / bin_um), int(numpy.ceil(x1 / bin_um))
                first_row, last_row = int(y0 / bin_um), int(numpy.ceil(y1 / bin_um))
                srams[first_row:last_row, first_column:last_column] += power / ((last_row - first_row) * (last_column - first_column))
                macros.append((row["instance"], x0, y0, x1, y1))
            elif x1 - x0 > 5 or y1 - y0 > 5:
                stop(f"{row['instance']} ({master}) is a macro without an SRAM power figure in {arguments.limits}")
            else:
                cells[min(int((y0 + y1) / 2 / bin_um), rows - 1), min(int((x0 + x1) / 2 / bin_um), columns - 1)] += power
        if reader.line_num < 2:
            stop(f"{arguments.instances} lists no instance")
except (OSError, ValueError, KeyError, TypeError) as error:
    stop(f"cannot read {arguments.instances}: {error}")
density = cells + srams
print(f"power map: {density.sum() * 1e3:.2f} mW, standard cells {cells.sum() * 1e3:.2f} mW, {len(macros)} SRAMs"
      f" {srams.sum() * 1e3:.2f} mW at the specification's figures ({liberty_mw:.2f} mW from Liberty)")


# power in every window of a given side that lies within the die, indexed by its south-west bin
def window_sums(grid, side):
    count = int(round(side / bin_um))
    total = numpy.zeros((rows + 1, columns + 1))
    total[1:, 1:] = grid.cumsum(0).cumsum(1)
    return count, total[count:, count:] - total[:-count, count:] - total[count:, :-count] + total[:-count, :-count]


def peak(grid, side):
    count, sums = window_sums(grid, side)
    row, column = numpy.unravel_index(sums.argmax(), sums.shape)
    return sums.max(), die[0] + (column + count / 2) * bin_um, die[1] + (row + count / 2) * bin_um


def centred_on(grid, side, x, y):
    count, sums = window_sums(grid, side)
    row = min(max(int(round((y - die[1]) / bin_um - count / 2)), 0), sums.shape[0] - 1)
    column = min(max(int(round((x - die[0]) / bin_um - count / 2)), 0), sums.shape[1] - 1)
    return sums[row, column]


print(f"power map: keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) um,"
      f" centre ({keepout_x:.1f}, {keepout_y:.1f})")
cell_watts, cell_x, cell_y = peak(cells, 25.0)
print(f"power map: hottest 25 um window of standard cells centred at ({cell_x:.1f}, {cell_y:.1f}) um, {cell_watts * 1e3:.3f} mW")

# keep-out criterion
side = arguments.window
watts, peak_x, peak_y = peak(density, side)
print(f"power map: hottest {side:g} um window centred at ({peak_x:.1f}, {peak_y:.1f}) um,"
      f" {watts * 1e3:.3f} mW, {watts * 1e6 / side / side:.3f} uW/um2")
own = centred_on(density, side, keepout_x, keepout_y)
print(f"power map: {side:g} um window centred on the keep-out {own * 1e3:.3f} mW, {100 * own / watts:.0f}% of the peak")
distance = numpy.hypot(keepout_x - peak_x, keepout_y - peak_y)
verdict = "PASS" if distance <= arguments.distance else "FAIL"
print(f"power map: keep-out centre {distance:.1f} um from the peak window's centre"
      f" (dx {keepout_x - peak_x:+.1f}, dy {keepout_y - peak_y:+.1f}), at most {arguments.distance:g} um  {verdict}")

# square root of density in grey on 2 um pixels, north up, with the SRAMs
# outlined in blue, the keep-out in red and the peak window in yellow; the
# scale tops out at the 99th percentile, since the stores would leave the
# cells black
scale = 2
image_rows, image_columns = rows // scale, columns // scale
binned = density[:image_rows * scale, :image_columns * scale].reshape(image_rows, scale, image_columns, scale).sum(axis=(1, 3))
top = numpy.percentile(binned[binned > 0], 99)
grey = numpy.clip(numpy.sqrt(binned / top) * 230, 0, 230).astype(numpy.uint8)
image = numpy.repeat(grey[:, :, numpy.newaxis], 3, axis=2)


def outline(box, colour):
    column0, row0 = int((box[0] - die[0]) / bin_um / scale), int((box[1] - die[1]) / bin_um / scale)
    column1 = min(int((box[2] - die[0]) / bin_um / scale), image_columns - 1)
    row1 = min(int((box[3] - die[1]) / bin_um / scale), image_rows - 1)
    image[row0:row1 + 1, [column0, column1]] = colour
    image[[row0, row1], column0:column1 + 1] = colour


for name, x0, y0, x1, y1 in macros:
    outline((x0 + die[0], y0 + die[1], x1 + die[0], y1 + die[1]), (60, 110, 230))
outline(keepout, (230, 30, 30))
outline((peak_x - side / 2, peak_y - side / 2, peak_x + side / 2, peak_y + side / 2), (240, 210, 0))
image = numpy.flipud(image)
image = numpy.kron(image, numpy.ones((4, 4, 1), dtype=numpy.uint8))
raw = os.path.splitext(arguments.image)[0] + ".ppm"
with open(raw, "wb") as stream:
    stream.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
    stream.write(image.tobytes())
caption = (f"peak {side:g} um window at ({peak_x:.0f}, {peak_y:.0f}) um, {watts * 1e3:.2f} mW\n"
           f"keep-out centre {distance:.1f} um from it, window there {100 * own / watts:.0f}% of the peak")
subprocess.run(["convert", raw, "-background", "white", "-fill", "black", "+antialias", "-font", "DejaVu-Sans", "-pointsize", "12",
                "-gravity", "north", "-splice", "0x18", "-annotate", "+0+2", f"virus power density, {density.sum() * 1e3:.1f} mW",
                "-gravity", "south", "-splice", "0x34", "-annotate", "+0+2", caption,
                "-colors", "32", "-strip", arguments.image], check=True)
os.remove(raw)

if verdict == "FAIL":
    sys.exit(1)
