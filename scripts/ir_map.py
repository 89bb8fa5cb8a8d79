import argparse
import csv
import os
import re
import subprocess
import sys

import numpy

parser = argparse.ArgumentParser(description="Judges the static IR drop that scripts/ir_drop.tcl solved and draws its maps.")
parser.add_argument("summary", help="ir_drop.txt written by scripts/ir_drop.tcl")
parser.add_argument("images", help="folder for ir_<rail>_<percent>.png")
parser.add_argument("--level", type=float, default=1.25, help="multiple of virus power that the limit applies to")
parser.add_argument("--limit", type=float, default=3.0, help="specification's drop limit per rail, in percent of the supply")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--bump", type=float, default=float(os.environ.get("BUMP_SIZE", 16)), help="side of a bump, um")
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# summary of the run
layout = {"keepout": [], "macro": [], "sources": {}, "voltages": {}, "power": {}, "spots": {}}
try:
    with open(arguments.summary) as stream:
        for line in stream:
            key, *fields = line.split()
            if key == "supply_v":
                layout[key] = float(fields[0])
            elif key == "die":
                layout["die"] = tuple(float(value) for value in fields)
            elif key == "keepout":
                layout["keepout"].append(tuple(float(value) for value in fields))
            elif key == "macro":
                layout["macro"].append((fields[0], *(float(value) for value in fields[1:])))
            elif key == "sources":
                layout["sources"][fields[0]] = fields[1]
            elif key == "voltages":
                layout["voltages"][(fields[0], float(fields[1]))] = fields[2]
            elif key == "power":
                layout["power"][float(fields[0])] = float(fields[1])
            elif key == "spot":
                net, level, rank = fields[0], float(fields[1]), int(fields[2])
                spot = {"x": float(fields[3]), "y": float(fields[4]), "drop": float(fields[5]), "instance": fields[6], "near": {}}
                layout["spots"].setdefault((net, level), {})[rank] = spot
            elif key == "near":
                net, level, rank, kind = fields[0], float(fields[1]), int(fields[2]), fields[3]
                layout["spots"][(net, level)][rank]["near"][kind] = " ".join(fields[4:])
            else:
                raise ValueError(f"line not understood: {line.strip()}")
except (OSError, ValueError, IndexError, KeyError) as error:
    sys.exit(f"FAIL cannot read {arguments.summary}: {error}")
for key in ("supply_v", "die"):
    if key not in layout:
        sys.exit(f"FAIL {arguments.summary} has no {key}")
supply = layout["supply_v"]
levels = sorted(layout["power"])
if arguments.level not in levels:
    fail(f"no run at {arguments.level:g} times virus power")
for level in levels:
    print(f"power at {level:.2f} x virus: {layout['power'][level]:.3f} mW, {layout['power'][level] / layout['power'][levels[0]]:.4f} x the first level")


# drop at every instance terminal
def read_drops(net, path):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            points.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise ValueError("no instance terminals")
    return points


results = {}
for net in ("VDD", "VSS"):
    for level in levels:
        path = layout["voltages"].get((net, level))
        if path is None:
            fail(f"{net} at {level:.2f} x: not solved")
            continue
        try:
            points = read_drops(net, path)
        except (OSError, ValueError, KeyError) as error:
            fail(f"{net} at {level:.2f} x: cannot read {path}: {error}")
            continue
        results[(net, level)] = points
        worst = max(points, key=lambda point: point[3])
        mean = sum(point[3] for point in points) / len(points)
        percent = 100 * worst[3] / supply
        if level == arguments.level:
            verdict = "PASS" if percent <= arguments.limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{net} at {level:.2f} x")
            verdict += f" (limit {arguments.limit:g}%)"
        else:
            verdict = "reported only"
        print(f"{net} {level:.2f} x: worst {worst[3] * 1e3:6.2f} mV {percent:5.2f}%, mean {mean * 1e3:6.2f} mV"
              f" over {len(points)} terminals, at ({worst[1]:.2f}, {worst[2]:.2f}) {worst[0]}  {verdict}")

        # the worst places and what lies around them
        spots = layout["spots"].get((net, level), {})
        if 1 not in spots:
            fail(f"{net} at {level:.2f} x: no hot spots in {arguments.summary}")
            continue
        if abs(spots[1]["drop"] - worst[3]) > 1e-6:
            fail(f"{net} at {level:.2f} x: first hot spot {spots[1]['drop'] * 1e3:.3f} mV, worst terminal {worst[3] * 1e3:.3f} mV")
        for rank, spot in sorted(spots.items()):
            print(f"  spot {rank} at ({spot['x']:.2f}, {spot['y']:.2f}) um, {spot['drop'] * 1e3:.2f} mV"
                  f" {100 * spot['drop'] / supply:.2f}%, {spot['instance']}")
            for kind in ("cells", "clock", "power", "macro", "straps", "ends", "vias"):
                if kind in spot["near"]:
                    print(f"    {spot['near'][kind]}")
                else:
                    fail(f"{net} at {level:.2f} x, spot {rank}: no {kind} line")

# maps on a shared scale per rail, north up
palette = numpy.array([(68, 1, 84), (72, 36, 117), (65, 68, 135), (53, 95, 141), (42, 120, 142), (33, 145, 140),
                       (34, 168, 132), (68, 191, 112), (122, 209, 81), (189, 223, 38), (230, 228, 25), (253, 231, 37)],
                      dtype=numpy.uint8)
empty = (225, 225, 225)
outline = (220, 0, 0)
marker = (0, 0, 0)
die_x0, die_y0, die_x1, die_y1 = layout["die"]
columns = arguments.width // 4
bin_um = (die_x1 - die_x0) / columns
rows = int(numpy.ceil((die_y1 - die_y0) / bin_um))


def cell(x, y):
    column = min(max(int((x - die_x0) / bin_um), 0), columns - 1)
    row = min(max(int((y - die_y0) / bin_um), 0), rows - 1)
    return row, column


def box_cells(box):
    row0, column0 = cell(box[0], box[1])
    row1, column1 = cell(box[2], box[3])
    return row0, row1, column0, column1


def frame(image, box, colour):
    row0, row1, column0, column1 = box_cells(box)
    image[row0:row1 + 1, [column0, column1]] = colour
    image[[row0, row1], column0:column1 + 1] = colour


def feed_points(path):
    points = []
    with open(path) as stream:
        for line in stream:
            if line.strip():
                x, y = (float(value) for value in line.split(",")[:2])
                points.append((x, y))
    return points


macros = {macro[0]: macro[1:] for macro in layout["macro"]}
os.makedirs(arguments.images, exist_ok=True)
for net in ("VDD", "VSS"):
    solved = [level for level in levels if (net, level) in results]
    if not solved:
        continue
    scale = max(max(point[3] for point in results[(net, level)]) for level in solved)
    try:
        feeds = feed_points(layout["sources"][net])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{net}: cannot read its feed points: {error}")
        feeds = []
    for level in solved:
        drop = numpy.full((rows, columns), -1.0)
        for name, x, y, value in results[(net, level)]:
            if name in macros:
                row0, row1, column0, column1 = box_cells(macros[name])
                drop[row0:row1 + 1, column0:column1 + 1] = value
        for name, x, y, value in results[(net, level)]:
            if name not in macros:
                row, column = cell(x, y)
                drop[row, column] = max(drop[row, column], value)
        index = numpy.clip((drop / scale * len(palette)).astype(int), 0, len(palette) - 1)
        image = palette[index]
        image[drop < 0] = empty

        # macros in white, keep-out in red, the rail's own bumps as black
        # squares around their feed points, and the worst point in magenta
        for box in macros.values():
            frame(image, box, (255, 255, 255))
        for box in layout["keepout"]:
            frame(image, box, outline)
        bumps = []
        for x, y in feeds:
            group = next((bump for bump in bumps if abs(bump[0] - x) < arguments.bump and abs(bump[1] - y) < arguments.bump), None)
            if group is None:
                bumps.append([x, y, x, y])
            else:
                group[:] = [min(group[0], x), min(group[1], y), max(group[2], x), max(group[3], y)]
        for bump in bumps:
            x, y = (bump[0] + bump[2]) / 2, (bump[1] + bump[3]) / 2
            frame(image, (x - arguments.bump / 2, y - arguments.bump / 2, x + arguments.bump / 2, y + arguments.bump / 2), marker)
        for x, y in feeds:
            image[cell(x, y)] = marker
        spot = layout["spots"].get((net, level), {}).get(1)
        if spot:
            row, column = cell(spot["x"], spot["y"])
            image[max(row - 3, 0):row + 4, column] = (255, 0, 255)
            image[row, max(column - 3, 0):column + 4] = (255, 0, 255)
            frame(image, (spot["x"] - 4 * bin_um, spot["y"] - 4 * bin_um, spot["x"] + 4 * bin_um, spot["y"] + 4 * bin_um), (255, 0, 255))

        image = numpy.flipud(image)
        image = numpy.kron(image, numpy.ones((4, 4, 1), dtype=numpy.uint8))
        bar = numpy.repeat(palette, arguments.width // len(palette), axis=0)[numpy.newaxis].repeat(12, axis=0)
        bar = numpy.pad(bar, ((4, 0), (0, arguments.width - bar.shape[1]), (0, 0)), constant_values=255)
        image = numpy.concatenate([image, bar])
        raw = os.path.join(arguments.images, f"ir_{net.lower()}_{round(level * 100)}.ppm")
        with open(raw, "wb") as stream:
            stream.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
            stream.write(image.tobytes())
        worst = max(point[3] for point in results[(net, level)])
        title = f"{net} drop at {level:.2f} x virus power ({layout['power'][level]:.1f} mW), worst {worst * 1e3:.1f} mV ({100 * worst / supply:.2f}%)"
        caption = ["black: bumps and feed points, white: SRAMs, red: keep-out, magenta: worst point"]
        if spot:
            near = spot["near"]
            nearest = re.search(r"nearest (.*?) \d+\.\d um", near.get("cells", ""))
            clock = near.get("clock", "").split(" (")[0]
            caption += [f"worst at ({spot['x']:.1f}, {spot['y']:.1f}) um, {spot['drop'] * 1e3:.2f} mV ({100 * spot['drop'] / supply:.2f}%), {clock}",
                        f"nearest cell {nearest.group(1) if nearest else 'none'}",
                        near.get("macro", "").replace(".u_lane.u_bank.u_macro", " bank").replace(".u_store.u_macro", ""),
                        "nearest strap (um): " + near.get("straps", "").split("um: ")[-1]]
        png = raw[:-4] + ".png"
        subprocess.run(["convert", raw, "-background", "white", "-fill", "black", "+antialias", "-font", "DejaVu-Sans", "-pointsize", "13",
                        "-gravity", "north", "-splice", "0x20", "-annotate", "+0+3", title,
                        "-gravity", "south", "-splice", "0x18",
                        "-gravity", "southwest", "-annotate", "+4+2", "0 mV",
                        "-gravity", "southeast", "-annotate", "+4+2", f"{scale * 1e3:.1f} mV",
                        "-pointsize", "11", "-gravity", "south", "-splice", f"0x{15 * len(caption) + 4}",
                        "-gravity", "southwest", "-annotate", "+4+2", "\n".join(caption),
                        "-colors", "32", "-strip", png], check=True)
        os.remove(raw)
        print(f"{net} {level:.2f} x: map {png}")

if failures:
    print(f"ir: FAIL, {len(failures)} of the checks above")
    sys.exit(1)
print(f"ir: PASS, worst drop per rail within {arguments.limit:g}% at {arguments.level:g} x virus power")
