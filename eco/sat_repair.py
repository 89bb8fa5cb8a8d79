import argparse
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Sites, center, net_pins, route_guides, unroute_markers, unroute_neighbours  # noqa: E402

parser = argparse.ArgumentParser(description="Hold and slew repair of the routed ECO by added buffers, start cells kept.")
parser.add_argument("start")
parser.add_argument("extraction", help="folder with sign-off's SS.spef and FF.spef of the start database")
parser.add_argument("target")
parser.add_argument("--markers", help="the previous route's marker report, whose nets are routed again")
parser.add_argument("--clearance", type=float, default=float(os.environ.get("ECO_CLEARANCE", "0.5")))
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
# the command line's thread count does not reach the tools in a Python session
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '8')}")
design.readDb(arguments.start)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reports = os.path.join(os.path.dirname(os.path.abspath(arguments.target)), "reports")
os.makedirs(reports, exist_ok=True)
record = open(os.path.join(reports, "sat_repair.txt"), "w")
started = time.time()


def note(text):
    text = f"[{time.time() - started:5.0f} s] {text}"
    print(text)
    record.write(text + "\n")


def tcl(command):
    design.evalTclString(command)


# timing at SS and FF on sign-off's extraction of the routed ECO
tcl("set corners {ss ff}")
tcl("source flow/corners.tcl")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {os.environ['FLOW_SDC']}")
tcl("source $platform/setRC.tcl")
tcl("set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}")
# Placement estimates first, then the extraction over them: every net keeps
# sign-off's parasitics, and a net that the repair changes gets a placement
# estimate in place of the wire load model (EST-0027), which left new nets
# with no wire and took back 10 to 39 ps of the repair in the routes of run A
# of release 1.0.2.
tcl("estimate_parasitics -placement")
for corner in ("ss", "ff"):
    spef = os.path.join(arguments.extraction, f"{corner.upper()}.spef")
    if not os.path.exists(spef):
        sys.exit(f"sat repair: {spef} not found")
    tcl(f"read_spef -corner {corner} {spef}")
tcl("source flow/stage_report.tcl")
tcl("stage_report sat_pre_repair")

# Start cells keep their size and place: only buffers are added, and the
# ECO's own cells may be resized.
added = {line.split("\t")[1] for line in open(os.path.join(reports, "sat_cells.tsv")) if line.startswith("added\t")}
masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
places = {inst.getName(): (tuple(inst.getLocation()), inst.getMaster().getWidth()) for inst in block.getInsts()}
fillers = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER"))
before = net_pins(block)
sites = Sites(block)

# No start cell is removed, cloned or rewired; a start cell that the repair
# resizes keeps its new size only where it fits in place (below).
slew_margin = os.environ.get("ECO_SLEW_MARGIN", "10")
hold_margin = os.environ.get("ECO_HOLD_MARGIN", "4")
setup_margin = os.environ.get("SETUP_MARGIN", "0")
# repair_design judges a net by its own estimate of the wires, and on run A
# of release 1.0.2 it buffered start nets that sign-off's extraction puts at
# 147 ps (a wire buffer that cost a start path 31 ps). Start nets whose every
# pin is below the margin's slew on the extraction are dont_touch for it.
tcl("""proc eco_slew_free {limit added} {
  set free 0
  set held 0
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    set worst 0
    set ours 0
    foreach pin $pins {
      if {[dict exists $added [get_full_name [get_cells -of_objects $pin]]]} { set ours 1 }
      foreach edge {slew_max_rise slew_max_fall} {
        set value [get_property $pin $edge]
        if {$value ne "" && $value > $worst} { set worst $value }
      }
    }
    if {$ours || $worst >= $limit} {
      incr free
    } else {
      set_dont_touch $net
      lappend ::eco_held $net
      incr held
    }
  }
  return "$free $held"
}""")
tcl("set ::eco_held {}")
slew_limit = float(os.environ.get("ECO_SLEW_LIMIT", "200")) * (1 - float(slew_margin) / 100)
added_dict = " ".join("{" + name + "} 1" for name in sorted(added))
free, held = design.evalTclString(f"eco_slew_free {slew_limit} [dict create {added_dict}]").split()
note(f"repair: {held} start nets below {slew_limit:.0f} ps held from repair_design, {free} nets free")
tcl(f"repair_design -slew_margin {slew_margin} -match_cell_footprint")
tcl("foreach net $::eco_held { unset_dont_touch $net }")

# The ECO's own cells drive nets that later routes may lengthen: the trial's
# repair left a 75 um net at 174 ps, which the routes after it took to 207 ps
# in sign-off. An ECO cell whose net reaches ECO_CELL_SLEW (ps) at SS takes
# the next drive strength.
cell_slew = float(os.environ.get("ECO_CELL_SLEW", "150"))
tcl("""proc eco_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach other [concat [list $pin] [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] {
      foreach edge {slew_max_rise slew_max_fall} {
        set value [get_property $other $edge]
        if {$value > $worst} { set worst $value }
      }
    }
  }
  return $worst
}""")
sized = []
for name in sorted(added):
    inst = block.findInst(name)
    if inst is None or inst.getMaster().getName().startswith(("SDF", "TIE")):
        continue
    slew = float(design.evalTclString(f"eco_slew {{{name}}}") or 0)
    if slew < cell_slew:
        continue
    master = inst.getMaster().getName()
    match = re.fullmatch(r"(\w+?x)(\d+)(f?_ASAP7_75t_\w+)", master)
    stronger = None
    if match:
        for drive in range(int(match.group(2)) + 1, 13):
            stronger = block.getDataBase().findMaster(f"{match.group(1)}{drive}{match.group(3)}")
            if stronger is not None:
                break
    if stronger is None:
        note(f"repair: {name} ({master}) at {slew:.1f} ps has no stronger size")
        continue
    tcl(f"replace_cell {{{name}}} {stronger.getName()}")
    sized.append(f"{name} {master} to {stronger.getName()} at {slew:.1f} ps")
note(f"repair: {len(sized)} ECO cells at {cell_slew:.0f} ps or more sized up" + "".join(f"\n  {line}" for line in sized))
tcl(f"repair_timing -setup -setup_margin {setup_margin} -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -match_cell_footprint")
tcl(f"repair_timing -hold -hold_margin {hold_margin} -match_cell_footprint")
tcl("stage_report sat_repaired")
fillers_left = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER"))
note(f"repair: {fillers - fillers_left} fillers taken out by the resizer")

# new buffers, and resized ECO cells, on free sites
# the list is taken first, since placing a cell destroys fillers
moved = []
displacement = []
changed_cells = [inst for inst in block.getInsts()
                 if inst.getName() not in masters or masters[inst.getName()] != inst.getMaster().getName()]
for inst in changed_cells:
    name = inst.getName()
    if name in masters:
        (x, y), width = places[name]
        if name not in added:
            # a start cell keeps a new size only where it fits in place
            if tuple(inst.getLocation()) != (x, y):
                sys.exit(f"sat repair: start cell {name} moved")
            grown = inst.getMaster().getWidth() - width
            if grown > 0 and not sites.is_free(x + width, y, grown):
                note(f"repair: {name} kept at {masters[name]}, since {inst.getMaster().getName()} does not fit in place")
                inst.swapMaster(block.getDataBase().findMaster(masters[name]))
                continue
            if grown > 0:
                sites.occupy(x + width, y, grown)
            elif grown < 0:
                sites.release(x + width + grown, y, -grown)
            moved.append(inst)
            continue
        sites.release(x, y, width)
    tx, ty = center(inst)
    distance = sites.place(inst, tx, ty)
    if distance is None:
        sys.exit(f"sat repair: no free site for {name} near ({tx / dbu:.1f}, {ty / dbu:.1f}) um")
    moved.append(inst)
    displacement.append(distance)
new_cells = [inst for inst in moved if inst.getName() not in masters]
resized = [inst for inst in moved if inst.getName() in masters]
note(f"repair: {len(new_cells)} buffers added, {len(resized)} cells resized in place; "
     f"{len(sites.removed)} fillers taken out")

# nets whose pins changed, and kept wires beside the changed cells, are routed again
after = net_pins(block)
changed = set()
for name, pins in after.items():
    if before.get(name) != pins:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        changed.add(name)
clearance = round(arguments.clearance * dbu)
boxes = []
for inst in moved:
    box = inst.getBBox()
    boxes.append((box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance, box.yMax() + clearance))
# The first route can end on a few markers between a rerouted net and the
# supply grid, which its last passes could not clear. Their nets and the
# wires around them are routed again here.
marker_nets = set()
if arguments.markers:
    marker_nets, marker_boxes, markers = unroute_markers(block, arguments.markers, skip=changed)
    boxes += marker_boxes
    note(f"route: {markers} markers of the previous route, {len(marker_nets)} of their nets routed again")
changed |= marker_nets
neighbours = unroute_neighbours(block, boxes, changed) if boxes else []
note(f"route: {len(changed)} changed nets and {len(neighbours)} kept nets beside them lose their wires")
with open(os.path.join(reports, "sat_repair_nets.txt"), "w") as listing:
    for name in sorted(changed | set(neighbours)):
        listing.write(name + "\n")
guided, unrouted = route_guides(design, block, os.path.join(reports, "sat_repair_congestion.rpt"))
if unrouted:
    sys.exit(f"sat repair: {len(unrouted)} nets have neither wires nor guides, first {unrouted[0]}")
note(f"route: {guided} nets with guides to route")
with open(os.path.join(reports, "sat_repair.tsv"), "w") as table:
    table.write("kind\tname\tmaster\n")
    for inst in new_cells:
        table.write(f"repair\t{inst.getName()}\t{inst.getMaster().getName()}\n")
    for inst in resized:
        table.write(f"resized\t{inst.getName()}\t{inst.getMaster().getName()}\n")
    for name, master in sites.removed:
        table.write(f"filler\t{name}\t{master}\n")
record.close()
design.writeDb(arguments.target)
