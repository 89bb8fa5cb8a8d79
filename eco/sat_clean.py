import argparse
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import route_guides, unroute_markers, unroute_neighbours  # noqa: E402

parser = argparse.ArgumentParser(description="Routes again the nets of the markers that a route left, with the wires around them.")
parser.add_argument("start")
parser.add_argument("markers", help="the route's marker report")
parser.add_argument("target")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
# the command line's thread count does not reach the tools in a Python session
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '8')}")
design.readDb(arguments.start)
block = design.getBlock()
reports = os.path.join(os.path.dirname(os.path.abspath(arguments.target)), "reports")

# With no marker the database goes on as it is, and the route after it runs no pass.
nets, boxes, markers = unroute_markers(block, arguments.markers)
for net in block.getNets():
    net.clearGuides()
if markers:
    design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
                         f" -clock {os.environ['MIN_CLOCK_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
    layers = os.environ.get("LAYER_ADJUSTMENTS", "").split()
    for layer, adjustment in zip(layers[::2], layers[1::2]):
        design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
    neighbours = unroute_neighbours(block, boxes, nets)
    guided, unrouted = route_guides(design, block, os.path.join(reports, "sat_clean_congestion.rpt"))
    if unrouted:
        sys.exit(f"sat clean: {len(unrouted)} nets have neither wires nor guides, first {unrouted[0]}")
    summary = f"clean: {markers} markers, {len(nets)} of their nets and {len(neighbours)} kept nets around them routed again"
else:
    summary = "clean: no marker, nothing routed again"
with open(os.path.join(reports, "sat_clean.txt"), "w") as record:
    record.write(summary + "\n")
    for name in sorted(nets):
        record.write(f"net {name}\n")
print(summary)
design.writeDb(arguments.target)
