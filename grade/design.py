import json
import sys

# The speed grade's design description: the patched copy's (release 1.1's
# function, make sat-source), with the core clock at the grade's period and
# the grade's functional constraints. Sign-off runs the bench at the first
# clock's period (+period_ns), so every bench and gate-level run, and the
# power window's activity, are the grade's.
source, period_ps, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
design = json.load(open(source))
clock = design["clocks"][0]
if clock["port"] != "clk":
    sys.exit(f"grade design: the first clock is {clock['port']}, not clk")
clock["period_ns"] = period_ps / 1000
clock["target_ns"] = period_ps / 1000
design["flow"]["sdc"] = ["constraints/1100/func.sdc"]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
