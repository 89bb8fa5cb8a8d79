import json
import os
import sys

# Sign-off reads design.json's paths from the project's root and runs the
# bench there, so the variant's description names the patched copy's files,
# and every bench run gets the copy's case folder.
source, target = sys.argv[1:3]
design = json.load(open(os.path.join(source, "design.json")))


def copied(path):
    return os.path.join(source, path) if os.path.exists(os.path.join(source, path)) else path


design["files"] = [copied(path) for path in design["files"]]
design["inc"] = [copied(path) for path in design.get("inc") or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [copied(path) for path in bench.get(key) or []]
bench["plusargs"] = [f"{plusargs} +cases={os.path.join(source, 'tests', 'cases')}/" for plusargs in bench["plusargs"]]
design["model"] = copied(design["model"])
missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
if missing:
    sys.exit(f"sat design: {len(missing)} files not found, first {missing[0]}")
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
