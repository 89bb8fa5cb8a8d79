import argparse
import collections
import re
import sys

# markers of a detailed-routing report (detailed_route -output_drc) by band of
# the die's height and by type
parser = argparse.ArgumentParser(description="Router violations by band of y and by type.")
parser.add_argument("report")
parser.add_argument("--band", type=float, default=20.0, help="band height in um")
arguments = parser.parse_args()

TYPE = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
bands = collections.Counter()
types = collections.Counter()
kind = None
count = 0
for number, line in enumerate(open(arguments.report), 1):
    if match := TYPE.match(line):
        kind = match.group(1)
    elif match := BOX.match(line):
        if kind is None:
            sys.exit(f"markers: {arguments.report}:{number}: a box without a violation type")
        y = (float(match.group(2)) + float(match.group(4))) / 2
        bands[int(y // arguments.band)] += 1
        types[kind] += 1
        count += 1
        kind = None
    elif line.strip() and not line.lstrip().startswith(("srcs:", "comment:")):
        sys.exit(f"markers: {arguments.report}:{number}: unread line: {line.strip()}")
if count == 0:
    sys.exit(f"markers: no violation in {arguments.report}; a clean route leaves an empty report, which this script does not judge")
print(f"{count} markers in {arguments.report}")
for band in sorted(bands, reverse=True):
    print(f"  y {band * arguments.band:6.1f} to {(band + 1) * arguments.band:6.1f} um: {bands[band]:6d} ({100 * bands[band] / count:4.1f}%)")
for kind, number in types.most_common():
    print(f"  {kind}: {number}")
