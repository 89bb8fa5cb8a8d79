import collections
import re

import odb


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


class Sites:
    """Free sites of a filled layout: the ones that filler cells hold."""

    def __init__(self, block):
        self.rows = {}
        for row in block.getRows():
            x, y = row.getOrigin()
            self.rows[y] = (x, row.getSite().getWidth(), row.getOrient())
        self.heights = sorted(self.rows)
        self.block = block
        self.fillers = collections.defaultdict(list)
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith("FILLER"):
                x, y = inst.getLocation()
                self.fillers[y].append([x, x + inst.getMaster().getWidth(), inst.getName(), inst.getMaster().getName()])
        self.free = {}
        for y, cells in self.fillers.items():
            cells.sort(key=lambda item: item[0])
            runs = []
            for x0, x1, _name, _master in cells:
                if runs and runs[-1][1] == x0:
                    runs[-1][1] = x1
                else:
                    runs.append([x0, x1])
            self.free[y] = runs
        self.removed = []

    def find(self, width, tx, ty):
        best = None
        index = min(range(len(self.heights)), key=lambda k: abs(self.heights[k] - ty))
        for step in range(len(self.heights)):
            candidates = [index] if step == 0 else [index - step, index + step]
            rows_left = False
            for k in candidates:
                if not 0 <= k < len(self.heights):
                    continue
                y = self.heights[k]
                distance_y = abs(y - ty)
                if best is not None and distance_y >= best[0]:
                    continue
                rows_left = True
                origin, site, _orient = self.rows[y]
                for run in self.free.get(y, []):
                    if run[1] - run[0] < width:
                        continue
                    x = min(max(tx - width / 2, run[0]), run[1] - width)
                    x = origin + round((x - origin) / site) * site
                    if x < run[0]:
                        x += site
                    if x + width > run[1]:
                        x -= site
                    if x < run[0]:
                        continue
                    cost = abs(x + width / 2 - tx) + distance_y
                    if best is None or cost < best[0]:
                        best = (cost, x, y)
            if not rows_left and best is not None:
                break
        return None if best is None else (best[1], best[2])

    def occupy(self, x, y, width):
        runs = []
        for x0, x1 in self.free[y]:
            if x1 <= x or x0 >= x + width:
                runs.append([x0, x1])
                continue
            if x0 < x:
                runs.append([x0, x])
            if x + width < x1:
                runs.append([x + width, x1])
        self.free[y] = runs
        kept = []
        for item in self.fillers[y]:
            if item[0] < x + width and item[1] > x:
                self.removed.append((item[2], item[3]))
                inst = self.block.findInst(item[2])
                if inst is not None:
                    odb.dbInst_destroy(inst)
            else:
                kept.append(item)
        self.fillers[y] = kept

    def is_free(self, x, y, width):
        return any(x0 <= x and x + width <= x1 for x0, x1 in self.free.get(y, []))

    def release(self, x, y, width):
        runs = sorted(self.free.get(y, []) + [[x, x + width]])
        merged = []
        for x0, x1 in runs:
            if merged and merged[-1][1] >= x0:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        self.free[y] = merged

    def place(self, inst, tx, ty):
        """Puts a cell on the free site nearest its centre at (tx, ty); returns the distance, or None."""
        master = inst.getMaster()
        found = self.find(master.getWidth(), tx, ty - master.getHeight() / 2)
        if found is None:
            return None
        x, y = found
        # the resizer leaves its new buffers FIRM, which odb does not let turn
        inst.setPlacementStatus("PLACED")
        inst.setOrient(self.rows[y][2])
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        self.occupy(x, y, master.getWidth())
        return abs(x + master.getWidth() / 2 - tx) + abs(y + master.getHeight() / 2 - ty)


def unroute_neighbours(block, boxes, skip, layers=("M1", "M2", "M3", "V1", "V2"), reach_um=20):
    """Takes the wires off kept nets whose shapes on the lower layers meet any box; returns their names.

    Clock nets keep their wires, since a new route of a trunk moves the clock
    arrival of every flop below it.
    """
    dbu = block.getDbUnitsPerMicron()
    reach = reach_um * dbu
    region = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    found = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() in skip:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        # a wire stays near its pins, so nets whose pins lie far from every box are skipped
        pins = [iterm.getInst().getLocation() for iterm in net.getITerms()]
        if not pins:
            continue
        if (max(p[0] for p in pins) + reach < region[0] or min(p[0] for p in pins) - reach > region[2]
                or max(p[1] for p in pins) + reach < region[1] or min(p[1] for p in pins) - reach > region[3]):
            if not net.getBTerms():
                continue
        near = False
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while not near and walker.getNextPath(path):
            while walker.getNextShape(shape):
                if shape.layer is None or shape.layer.getName() not in layers:
                    continue
                rect = shape.shape
                if rect.xMax() < region[0] or rect.xMin() > region[2] or rect.yMax() < region[1] or rect.yMin() > region[3]:
                    continue
                if any(rect.xMin() < b[2] and b[0] < rect.xMax() and rect.yMin() < b[3] and b[1] < rect.yMax() for b in boxes):
                    near = True
                    break
        if near:
            odb.dbWire_destroy(wire)
            found.append(net.getName())
    return found


def route_guides(design, block, congestion):
    """Global routing of the nets without wires, against the wires that stay; returns the nets to route."""
    for net in block.getNets():
        net.clearGuides()
    design.evalTclString(f"global_route -congestion_report_file {congestion}")
    guided = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            net.clearGuides()
        elif len(net.getGuides()) > 0:
            guided += 1
    unrouted = [net.getName() for net in block.getNets()
                if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None and len(net.getGuides()) == 0
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    return guided, unrouted


def net_pins(block):
    """Each signal net's pins, with the places of their cells."""
    pins = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        items = [(iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getInst().getMaster().getName(),
                  tuple(iterm.getInst().getLocation()), iterm.getInst().getOrient()) for iterm in net.getITerms()]
        items += [(bterm.getName(),) for bterm in net.getBTerms()]
        pins[net.getName()] = sorted(items)
    return pins


def unroute_markers(block, path, skip=(), reach_um=1.0):
    """Takes the wires off the signal nets of a router's markers; returns the nets, the markers' boxes and their count."""
    dbu = block.getDbUnitsPerMicron()
    text = open(path).read()
    nets = set()
    boxes = []
    pattern = r"srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)"
    for sources, x0, y0, x1, y1 in re.findall(pattern, text):
        for name in re.findall(r"net:(\S+)", sources):
            net = block.findNet(name)
            if net is None or net.getSigType() in ("POWER", "GROUND") or name in skip:
                continue
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            nets.add(name)
        boxes.append((round((float(x0) - reach_um) * dbu), round((float(y0) - reach_um) * dbu),
                      round((float(x1) + reach_um) * dbu), round((float(y1) + reach_um) * dbu)))
    count = text.count("violation type:")
    if count != len(boxes):
        raise ValueError(f"{path}: {count} markers, {len(boxes)} read")
    return nets, boxes, count
