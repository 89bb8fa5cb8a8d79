import argparse
import os
import re
import sys

# limits in ps
# Insertion at SS is held to 550 ps because the 5% derate on the unshared part
# of a launch and capture pair then costs at most about 55 ps of the period.
INSERTION_MAX_SS = 550.0
# The port budgets are set from the mean clock arrival, so a port register at
# the edge of a 100 ps spread gives up to 50 ps of its 400 to 550 ps budget.
SPREAD_MAX_SS = 100.0
# The SRAM inputs need 50 ps of hold at FF, so the SRAM clocks are planned
# ahead of the registers that feed them and never after the flops' mean. An
# early SRAM clock costs setup on its address and write data, which have
# several hundred ps to spare, so up to 150 ps of it is allowed.
SRAM_LATE_MAX = 0.0
SRAM_EARLY_MAX = 150.0
# Skew between a launch and a capture pin costs setup slack at SS, or hold
# slack at FF, one for one. Half the spread limit holds neighbouring registers
# closer than the tile as a whole.
LOCAL_SKEW_MAX = 50.0

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "ring_clk")

NUMBER = r"([-+]?\d+(?:\.\d+)?)"
HEADER = re.compile(r"^corner (\w+), parasitics (\S+), times in ps")
FLOPS = re.compile(rf"^(\w+)\s+(\d+) flops: insertion {NUMBER} mean, {NUMBER} to {NUMBER}, spread {NUMBER}$")
SRAMS = re.compile(rf"^(\w+)\s+(\d+) SRAM pins: insertion {NUMBER} mean, {NUMBER} to {NUMBER}, "
                   rf"{NUMBER} to {NUMBER} from the flops' mean, latest (\S+)$")
PATHS = re.compile(rf"^(\w+)\s+(\d+) (setup|hold) paths: local skew {NUMBER} worst \(capture minus launch\), (\S+) to (\S+)$")

parser = argparse.ArgumentParser(description="Judges the clock reports of the three corners against the project's clock limits.")
parser.add_argument("reports", nargs="?", default="build/ssn_tile/reports", help="folder that holds clock_ss.txt, clock_tt.txt and clock_ff.txt")
parser.add_argument("--settings", default="flow/pnr.mk")
arguments = parser.parse_args()

settings = dict(re.findall(r"^(\w+) \?= *(\S+)", open(arguments.settings).read(), re.M))
sram_pins = int(settings["LANES"]) + 4
failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read(corner):
    """Figures of one corner's report by clock, or None when it is missing or incomplete."""
    path = os.path.join(arguments.reports, f"clock_{corner}.txt")
    if not os.path.exists(path):
        judge(f"{corner} report", False, f"{path} is missing")
        return None
    lines = open(path).read().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if header is None or header.group(1) != corner:
        judge(f"{corner} report", False, f"{path} does not start with the corner {corner}")
        return None
    figures = {clock: {} for clock in CLOCKS}
    for line in lines:
        if match := FLOPS.match(line):
            clock, count, mean, first, last, spread = match.groups()
            figures.setdefault(clock, {})["flops"] = (int(count), float(mean), float(first), float(last), float(spread))
        elif match := SRAMS.match(line):
            clock, count, mean, first, last, early, late, latest = match.groups()
            figures.setdefault(clock, {})["srams"] = (int(count), float(first), float(last), float(early), float(late), latest)
        elif match := PATHS.match(line):
            clock, count, check, skew, launch, capture = match.groups()
            figures.setdefault(clock, {})[check] = (int(count), float(skew), launch, capture)
    missing = [f"{clock} {part}" for clock in CLOCKS for part in ("flops", "setup", "hold") if part not in figures[clock]]
    if "srams" not in figures["clk"]:
        missing.append("clk SRAM pins")
    if missing:
        judge(f"{corner} report", False, f"{path} has no figures for {', '.join(missing)}")
        return None
    print(f"INFO {corner} report: {path}, parasitics {header.group(2)}")
    return figures


reports = {corner: read(corner) for corner in CORNERS}

# insertion and spread at SS
if reports["ss"]:
    for clock in CLOCKS:
        count, mean, first, last, spread = reports["ss"][clock]["flops"]
        latest = last
        detail = f"flops {first:.1f} to {last:.1f} ps, mean {mean:.1f}"
        if "srams" in reports["ss"][clock]:
            latest = max(latest, reports["ss"][clock]["srams"][2])
            detail += f", SRAM pins up to {reports['ss'][clock]['srams'][2]:.1f}"
        judge(f"{clock} insertion at ss", latest <= INSERTION_MAX_SS, f"{detail}, limit {INSERTION_MAX_SS:g} ps")
        judge(f"{clock} spread at ss", spread <= SPREAD_MAX_SS, f"{spread:.1f} ps over {count} flops, limit {SPREAD_MAX_SS:g} ps")

# SRAM clock pins against the flops' mean, every corner
for corner, figures in reports.items():
    if not figures:
        continue
    count, first, last, early, late, latest = figures["clk"]["srams"]
    judge(f"clk SRAM pins at {corner}", count == sram_pins and -SRAM_EARLY_MAX <= early and late <= SRAM_LATE_MAX,
          f"{count} of {sram_pins} pins, {early:+.1f} to {late:+.1f} ps from the flops' mean (latest {latest}), "
          f"limits -{SRAM_EARLY_MAX:g} and +{SRAM_LATE_MAX:g} ps")

# local skew, setup at SS and hold at FF
for corner, check, sign in (("ss", "setup", -1), ("ff", "hold", 1)):
    if not reports[corner]:
        continue
    for clock in CLOCKS:
        count, skew, launch, capture = reports[corner][clock][check]
        judge(f"{clock} {check} skew at {corner}", count > 0 and sign * skew <= LOCAL_SKEW_MAX,
              f"{skew:+.1f} ps worst over {count} paths, {launch} to {capture}, limit {sign * LOCAL_SKEW_MAX:+g} ps")

print(f"clock check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
