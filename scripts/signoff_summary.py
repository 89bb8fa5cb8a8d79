"""Prints a sign-off report.json in short: the verdict, each check's status
and its items that did not pass (all items with -v), and the figures.
    python3 scripts/signoff_summary.py build/signoff/report.json [-v] [CHECK ...]"""
import json
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "-v"]
verbose = "-v" in sys.argv[1:]
if not arguments:
    sys.exit(__doc__)
report = json.load(open(arguments[0]))
only = set(arguments[1:])
print(f"verdict {report['verdict']} (release {report['release']}, signoff {report['version']})")
for name, check in report["checks"].items():
    if only and name not in only:
        continue
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    print(f"{check['status']:5} {name}: {passed} of {len(items)} items passed")
    for item in items:
        if verbose or only or item["status"] != "pass":
            print(f"      {item['status']} {item['name']}: {item.get('text', '')}")
for name, value in sorted(report["figures"].items()):
    if not only:
        print(f"figure {name} = {value}")
