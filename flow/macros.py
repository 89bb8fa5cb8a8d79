import os
import re
import sys

import odb
from openroad import Design, Tech

BANK = "fakeram7_2048x39"
STORE = "fakeregfile_128x64"

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lanes = int(os.environ["LANES"])
lane_channel = round(float(os.environ["LANE_CHANNEL"]) * dbu)
halo = round(float(os.environ["MACRO_HALO"]) * dbu)
keepout_size = round(float(os.environ["KEEPOUT_SIZE"]) * dbu)
keepout_rise = round(float(os.environ["KEEPOUT_RISE"]) * dbu)

core = block.getCoreArea()
die = block.getDieArea()
row = block.getRows()[0]
site = row.getSite()
site_width, row_height = site.getWidth(), site.getHeight()


def um(value):
    return value / dbu


def snap_down(value, origin, step):
    return origin + (value - origin) // step * step


def snap_up(value, origin, step):
    return origin + -((origin - value) // step) * step


# macros by master
banks = {}
stores = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName().replace("\\", "")
    if master == BANK:
        lane = re.search(r"gen_lane\[(\d+)\]", name)
        if not lane:
            sys.exit(f"macros: bank {name} has no lane index")
        banks[int(lane.group(1))] = inst
    elif master == STORE:
        store = re.search(r"(?:u_store|gen_store\[)(\d)\]?\.", name)
        if not store:
            sys.exit(f"macros: store {name} has no index")
        stores[int(store.group(1))] = inst
if sorted(banks) != list(range(lanes)):
    sys.exit(f"macros: banks for lanes {sorted(banks)}, expected 0 to {lanes - 1}")
if sorted(stores) != [0, 1]:
    sys.exit(f"macros: stores {sorted(stores)}, expected 0 and 1")


# pins of a macro sit on M4, so its origin must put them on M4 tracks
m4 = tech.getDB().getTech().findLayer("M4")
m4_grid = block.findTrackGrid(m4)
m4_origin, _, m4_step = m4_grid.getGridPatternY(0)


def track_phase(inst, orient):
    master = inst.getMaster()
    pin = next(mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")
    box = pin.getBBox()
    center = (box.yMin() + box.yMax()) // 2
    if orient in ("R180", "MX"):
        center = master.getHeight() - center
    return (m4_origin - center) % m4_step


def place(inst, x, y, orient):
    phase = track_phase(inst, orient)
    y = y + (phase - y) % m4_step
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    return y


# bank row along the south core edge, rd_out facing north
#   channel c holds lanes 2c and 2c+1 between bank 2c (S) and bank 2c+1 (FS),
#   channel 1 (lanes 2 and 3) is the wider one that holds the keep-out
bank_master = banks[0].getMaster()
bank_width = bank_master.getWidth()
channels = (lanes + 1) // 2
spare = core.dx() - lanes * bank_width
keepout_channel = spare - (channels - 1) * lane_channel
if keepout_channel < lane_channel:
    sys.exit(f"macros: keep-out channel of {um(keepout_channel):.2f} um is narrower than a lane channel")
widths = [keepout_channel if channel == 1 else lane_channel for channel in range(channels)]

x = core.xMin()
channel_spans = []
for channel in range(channels):
    west, east = 2 * channel, 2 * channel + 1
    if west < lanes:
        place(banks[west], snap_up(x, core.xMin(), site_width), core.yMin(), "R180")
        x += bank_width
    channel_spans.append((x, x + widths[channel]))
    x += widths[channel]
    if east < lanes:
        place(banks[east], snap_down(x, core.xMin(), site_width), core.yMin(), "MX")
        x += bank_width
bank_top = max(inst.getBBox().yMax() for inst in banks.values())
for lane, inst in sorted(banks.items()):
    box = inst.getBBox()
    print(f"macros: bank {lane} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) {inst.getName()}")

# vector stores at the middle of the north strip, pin edges facing each other
# across the operand path and the room for the hold buffers of their inputs
store_master = stores[0].getMaster()
store_width, store_height = store_master.getWidth(), store_master.getHeight()
store_gap = round(20.0 * dbu)
strip_bottom = bank_top + halo
strip_top = core.yMax()
if strip_top - strip_bottom < store_height + 2 * halo:
    sys.exit(f"macros: north strip of {um(strip_top - strip_bottom):.2f} um is lower than a store")
center_x = (core.xMin() + core.xMax()) // 2
store_y = (strip_bottom + strip_top - store_height) // 2
west_x = snap_down(center_x - store_gap // 2 - store_width, core.xMin(), site_width)
east_x = snap_up(center_x + store_gap // 2, core.xMin(), site_width)
place(stores[0], west_x, store_y, "MY")
place(stores[1], east_x, store_y, "R0")
for index, inst in sorted(stores.items()):
    box = inst.getBBox()
    print(f"macros: store {index} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) {inst.getName()}")

# keep-out in the channel of lanes 2 and 3, KEEPOUT_RISE above the die's center
channel_west, channel_east = channel_spans[1]
keepout_x = snap_down((channel_west + channel_east - keepout_size) // 2, core.xMin(), site_width)
keepout_y = snap_down((die.yMin() + die.yMax()) // 2 + keepout_rise - keepout_size // 2, core.yMin(), row_height)
keepout = (keepout_x, keepout_y, keepout_x + keepout_size, keepout_y + keepout_size)
odb.dbBlockage_create(block, *keepout)

# each routing obstruction reaches past the keep-out by a margin of its layer,
# so that a wire whose center line ends on the obstruction's edge keeps its
# half width, a via's enclosure and its end-of-line keep-out outside the
# keep-out. From the technology LEF, in nm:
#   M1   9 + 31 EOLKEEPOUT forward extension + 2 VIA12 enclosure = 42
#   M2   9 + 31 ENDTOEND and EOLKEEPOUT + 5 VIA12 and VIA23 = 45
#   M3   9 + 31 ENDTOEND and EOLKEEPOUT + 8 VIA34 = 48
#   M4  12 + 48 EOLKEEPOUT forward extension + 11 VIA34 and VIA45 = 71
#   M5  12 + 48 EOLKEEPOUT forward extension + 11 VIA45 and VIA56 = 71
obstruction_margins = {"M1": 0.042, "M2": 0.045, "M3": 0.048, "M4": 0.071, "M5": 0.071}
for layer, margin in obstruction_margins.items():
    grow = round(margin * dbu)
    odb.dbObstruction_create(block, tech.getDB().getTech().findLayer(layer),
                             keepout[0] - grow, keepout[1] - grow, keepout[2] + grow, keepout[3] + grow)

# rows stop short of the widest obstruction by the room an M5 strap needs to
# land on a rail beside it (0.072 um wide-metal spacing and a 0.023 um via
# pad), so that no cell lies under an obstruction and no rail is left without
# straps along the keep-out. A row with a rail inside that fence goes as well.
reach = round((max(obstruction_margins.values()) + 0.072 + 0.023) * dbu)
fence = (keepout[0] - reach, keepout[1] - reach, keepout[2] + reach, keepout[3] + reach)
for row in list(block.getRows()):
    box = row.getBBox()
    if not (box.xMin() < fence[2] and fence[0] < box.xMax()
            and box.yMin() <= fence[3] and fence[1] <= box.yMax()):
        continue
    name, row_site, orient, spacing = row.getName(), row.getSite(), row.getOrient(), row.getSpacing()
    odb.dbRow_destroy(row)
    west_sites = (fence[0] - box.xMin()) // spacing
    row_east = box.xMin() + -((box.xMin() - fence[2]) // spacing) * spacing
    east_sites = (box.xMax() - row_east) // spacing
    if west_sites > 0:
        odb.dbRow_create(block, f"{name}_west", row_site, box.xMin(), box.yMin(), orient, "HORIZONTAL", west_sites, spacing)
    if east_sites > 0:
        odb.dbRow_create(block, f"{name}_east", row_site, row_east, box.yMin(), orient, "HORIZONTAL", east_sites, spacing)
print("macros: keep-out (%.3f, %.3f) to (%.3f, %.3f)" % tuple(um(value) for value in keepout))
print("macros: channels " + ", ".join(f"{um(east - west):.3f}" for west, east in channel_spans) + " um")


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


macros = [inst for inst in block.getInsts() if inst.isBlock()]
overlaps = [(a.getName(), b.getName()) for a in macros for b in macros
            if a.getName() < b.getName() and overlap(a.getBBox(), b.getBBox())]
outside = [inst.getName() for inst in macros if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                                                    and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
if overlaps or outside:
    sys.exit(f"macros: overlapping {overlaps}, outside the core {outside}")

design.writeDb(target)
