import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chains = int(os.environ["CHAINS"])
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+(\[\d+\])?\.first_stage(\[\d+\])?(_reg)?(\[\d+\])?$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(flop):
    """The clock port behind a flop, through clock gates, buffers and inverters."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_location(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def order(flops):
    """Up the western half of a strip and down the eastern half, so a chain starts and ends at its foot."""
    flops = sorted(flops, key=lambda flop: center(flop)[0])
    west, east = flops[: len(flops) // 2], flops[len(flops) // 2:]
    return sorted(west, key=lambda flop: center(flop)[::-1]) + sorted(east, key=lambda flop: center(flop)[::-1], reverse=True)


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# scan flops by clock
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domains.setdefault(clock_of(inst), []).append(inst)
unknown = set(domains) - {"clk", "ring_clk"}
if unknown:
    sys.exit(f"scan: flops on clocks other than clk and ring_clk: {sorted(map(str, unknown))}")
if any(SYNCHRONIZER.search(inst.getName().replace("\\", "")) for flops in domains.values() for inst in flops):
    sys.exit("scan: a synchronizer flop is a scan flop")

# 16 balanced strips of the core flops, left to right, and one ring chain
core_flops = sorted(domains.get("clk", []), key=lambda flop: center(flop))
strips = [core_flops[len(core_flops) * k // chains: len(core_flops) * (k + 1) // chains] for k in range(chains)]
by_pin = sorted(range(chains), key=lambda chain: port_location(f"scan_in[{chain}]")[0])
plan = {chain: order(strips[rank]) for rank, chain in enumerate(by_pin)}
plan[chains] = order(domains.get("ring_clk", []))

scan_enable = block.findNet("scan_en")
record = open(os.path.join(os.path.dirname(target), "reports", "scan_chains.txt"), "w")
record.write("# chain\tclock\tflops\twire_um\tfirst\tlast\n")
for chain, flops in sorted(plan.items()):
    if not flops:
        sys.exit(f"scan: chain {chain} is empty")
    previous = port_net(f"scan_in[{chain}]")
    for flop in flops:
        pin = flop.findITerm("SI")
        if pin.getNet() is not None:
            pin.disconnect()
        pin.connect(previous)
        output = flop.findITerm("QN")
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"scan_chain_{chain}_{flop.getId()}"))
        previous = output.getNet()

    # scan_out leaves its tie cell and joins the last QN; SDFH has only QN, so every stage inverts
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if old is not None and old.getId() != previous.getId():
        pins = list(old.getITerms())
        if len(pins) == 1 and pins[0].getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(pins[0].getInst())
        if not old.getITerms() and not old.getBTerms():
            odb.dbNet_destroy(old)

    points = [port_location(f"scan_in[{chain}]")] + [center(flop) for flop in flops] + [port_location(f"scan_out[{chain}]")]
    wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / dbu
    clock = "ring_clk" if chain == chains else "clk"
    record.write(f"{chain}\t{clock}\t{len(flops)}\t{wire:.0f}\t{flops[0].getName()}\t{flops[-1].getName()}\n")
    print(f"scan: chain {chain} on {clock}, {len(flops)} flops, {wire:.0f} um")
record.close()

left = [iterm.getInst().getName() for iterm in scan_enable.getITerms() if iterm.getMTerm().getName() == "SI"]
if left:
    sys.exit(f"scan: {len(left)} SI pins still on scan_en, first {left[0]}")

design.writeDb(target)
