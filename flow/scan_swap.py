import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
db = tech.getDB()
block = design.getBlock()

# synchronizer and reset-synchronizer flops stay out of the chains: a scan mux
# in front of the first stage would add delay and a second path into the crossing.
# Only the ssn_sync and ssn_reset_sync wrappers have a first_stage register,
# and the reset synchronizers' instances (u_core_reset) don't say sync.
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+(\[\d+\])?\.first_stage(\[\d+\])?(_reg)?(\[\d+\])?$")
print(f"scan: synchronizer pattern {SYNCHRONIZER.pattern}")

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan: no net scan_en")


def followers(net, depth=2):
    """Flops whose D pin a net reaches, directly or through buffers and inverters."""
    found = []
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "D" and inst.getMaster().getName().startswith("DFFHQN"):
            found.append(inst)
        elif depth and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += followers(output.getNet(), depth - 1)
    return found


# first stages by name, second stages as the flop behind each, since synthesis
# names the second stage after the net that it drives
first_stages = [inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("DFFHQN") and SYNCHRONIZER.search(inst.getName().replace("\\", ""))]
reasons = {inst.getName(): "first stage of a synchronizer" for inst in first_stages}
for inst in first_stages:
    behind = followers(inst.findITerm("QN").getNet())
    if len(behind) != 1:
        sys.exit(f"scan: {len(behind)} flops behind the synchronizer stage {inst.getName()}, expected one")
    reasons.setdefault(behind[0].getName(), f"second stage behind {inst.getName()}")

swapped = []
excluded = []
others = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", master.getName())
    if not match:
        if any(mterm.getName() == "CLK" for mterm in master.getMTerms()) and not master.getName().startswith(("ICG", "SDF")):
            others[master.getName()] = others.get(master.getName(), 0) + 1
        continue
    if inst.getName() in reasons:
        excluded.append((name, master.getName(), reasons[inst.getName()]))
        continue
    drive, flavor = match.groups()
    # SDFHx1 has D and SI on M2 among four M2 obstructions, so the router can
    # reach them only from M3. SDFHx2 (SCAN_MIN_DRIVE = 2) has them on M1, for
    # 4% more flop width.
    drive = max(int(drive), int(os.environ.get("SCAN_MIN_DRIVE", "2")))
    scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavor}")
    if scan_master is None:
        sys.exit(f"scan: no scan twin for {master.getName()}")

    # odb swaps masters only between equal pin lists, so the flop is rebuilt under its own name
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    location, orient, status = inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()
    inst_name = inst.getName()
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, inst_name)
    flop.setOrient(orient)
    flop.setLocation(*location)
    flop.setPlacementStatus(status)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    # SI waits on scan_en until the chains are stitched after global placement
    flop.findITerm("SE").connect(scan_enable)
    flop.findITerm("SI").connect(scan_enable)
    swapped.append(name)

if others:
    sys.exit(f"scan: flops without a scan twin: {others}")
if not first_stages:
    sys.exit("scan: the synchronizer pattern matched no flop")

with open(os.path.join(os.path.dirname(target), "reports", "scan_excluded.txt"), "w") as stream:
    stream.write("# instance\tcell\treason\n")
    for name, master, reason in sorted(excluded):
        stream.write(f"{name}\t{master}\t{reason}, kept out of the chains\n")
for name, master, reason in sorted(excluded):
    print(f"scan: kept {name} ({master}), {reason}")
print(f"scan: {len(swapped)} flops swapped to SDFH, {len(excluded)} synchronizer flops kept")

design.writeDb(target)
