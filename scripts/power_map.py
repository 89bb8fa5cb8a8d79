import csv
import subprocess
import sys

import numpy

# power density on a 5 um grid, written as a PGM and turned into a PNG by ImageMagick
instances, die_width, die_height, keepout, output = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4], sys.argv[5]
bin_um = 5.0
columns = int(die_width / bin_um) + 1
rows = int(die_height / bin_um) + 1
density = numpy.zeros((rows, columns))
cells_only = numpy.zeros((rows, columns))

with open(instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        x0, y0 = float(row["x_um"]), float(row["y_um"])
        x1, y1 = x0 + float(row["width_um"]), y0 + float(row["height_um"])
        power = float(row["power_w"])
        if x1 - x0 <= bin_um and y1 - y0 <= bin_um:
            density[int((y0 + y1) / 2 / bin_um), int((x0 + x1) / 2 / bin_um)] += power
            cells_only[int((y0 + y1) / 2 / bin_um), int((x0 + x1) / 2 / bin_um)] += power
            continue
        # a macro's power is spread over its footprint
        first_column, last_column = int(x0 / bin_um), min(int(x1 / bin_um), columns - 1)
        first_row, last_row = int(y0 / bin_um), min(int(y1 / bin_um), rows - 1)
        covered = (last_column - first_column + 1) * (last_row - first_row + 1)
        density[first_row:last_row + 1, first_column:last_column + 1] += power / covered

density_mw_um2 = density * 1e3 / (bin_um * bin_um)
peak = density_mw_um2.max()
print(f"power map: {density.sum() * 1e3:.2f} mW in {rows} x {columns} bins of {bin_um} um, peak {peak * 1e3:.2f} uW/um2")

# hottest 25 by 25 um window, with and without the macros, against the keep-out
window = 5
keepout_x0, keepout_y0, keepout_x1, keepout_y1 = (float(value) for value in keepout.split(","))
for label, grid in (("all", density), ("cells", cells_only)):
    best = (0.0, 0, 0)
    for row in range(rows - window + 1):
        for column in range(columns - window + 1):
            total = grid[row:row + window, column:column + window].sum()
            if total > best[0]:
                best = (total, row, column)
    hot_x = (best[2] + window / 2) * bin_um
    hot_y = (best[1] + window / 2) * bin_um
    print(f"power map: hottest 25 um window ({label}) centred at ({hot_x:.1f}, {hot_y:.1f}) um, {best[0] * 1e3:.3f} mW")
    column0, row0 = int(keepout_x0 / bin_um), int(keepout_y0 / bin_um)
    around = grid[max(row0 - 1, 0):row0 + window + 1, max(column0 - 1, 0):column0 + window + 1].sum()
    print(f"power map: {label} power within 5 um of the keep-out {around * 1e3:.3f} mW")
print(f"power map: keep-out centre at ({(keepout_x0 + keepout_x1) / 2:.1f}, {(keepout_y0 + keepout_y1) / 2:.1f}) um")

# grey scale on the square root of density, north up, keep-out outlined in white
image = numpy.clip(numpy.sqrt(density_mw_um2 / peak) * 230, 0, 230).astype(numpy.uint8)
for y in range(rows):
    for x in range(columns):
        inside_x = keepout_x0 <= x * bin_um <= keepout_x1
        inside_y = keepout_y0 <= y * bin_um <= keepout_y1
        edge_x = abs(x * bin_um - keepout_x0) < bin_um / 2 or abs(x * bin_um - keepout_x1) < bin_um / 2
        edge_y = abs(y * bin_um - keepout_y0) < bin_um / 2 or abs(y * bin_um - keepout_y1) < bin_um / 2
        if (edge_x and inside_y) or (edge_y and inside_x):
            image[y, x] = 255
image = numpy.flipud(image)
scale = 8
image = numpy.kron(image, numpy.ones((scale, scale), dtype=numpy.uint8))
pgm = output + ".pgm"
with open(pgm, "wb") as stream:
    stream.write(f"P5 {image.shape[1]} {image.shape[0]} 255\n".encode())
    stream.write(image.tobytes())
subprocess.run(["convert", pgm, "-colorspace", "gray", output], check=True)
