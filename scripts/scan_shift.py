import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 17
RING_CHAIN = 16
MACROS = ("fakeram7_2048x39", "fakeregfile_128x64")
LIBERTY = ("asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)")


def plain(name):
    return name.strip().lstrip("\\")


def platform_folder():
    folder = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(os.path.join(folder, "lib", "NLDM")):
        sys.exit(f"FAIL no ASAP7 platform at {folder}")
    return folder


# pins, functions and state groups of every cell, as the flow reads them
def read_liberty(platform):
    library = {}
    for flavor in ("R", "L", "SL"):
        for name in LIBERTY:
            path = os.path.join(platform, "lib", "NLDM", name.format(vt=flavor))
            if not os.path.isfile(path):
                sys.exit(f"FAIL no Liberty file {path}")
            opener = gzip.open if path.endswith(".gz") else open
            depth = 0
            cell = pin = group = None
            with opener(path, "rt") as handle:
                for line in handle:
                    opens = line.count("{")
                    closes = line.count("}")
                    if opens:
                        match = re.match(r"\s*(cell|pin|ff|latch)\s*\(\s*\"?([\w,\s]+?)\"?\s*\)\s*\{", line)
                        if match is None:
                            pass
                        elif match.group(1) == "cell" and depth == 1:
                            cell = {"pins": [], "directions": {}, "outputs": {}, "state": None, "gate": False}
                            library[match.group(2)] = cell
                        elif match.group(1) == "pin" and depth == 2 and cell is not None:
                            pin = match.group(2)
                            cell["pins"].append(pin)
                        elif depth == 2 and cell is not None:
                            group = {"kind": match.group(1), "nodes": [node.strip() for node in match.group(2).split(",")]}
                            cell["state"] = group
                    elif ":" in line and cell is not None and depth in (2, 3):
                        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                        key, value = attribute.groups() if attribute else (None, None)
                        if depth == 3 and pin is not None and key == "direction":
                            cell["directions"][pin] = value
                            if value == "output":
                                cell["outputs"].setdefault(pin, None)
                        elif depth == 3 and pin is not None and key == "function":
                            cell["outputs"][pin] = value
                        elif depth == 3 and group is not None:
                            group[key] = value
                        elif depth == 2 and key == "clock_gating_integrated_cell":
                            cell["gate"] = True
                    depth += opens - closes
                    if depth < 3:
                        pin = group = None
                    if depth < 2:
                        cell = None
    return library


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"\w\s+\w", text) or re.search(r"[^\w\s()!*+^]", text):
        sys.exit(f"FAIL unsupported Liberty function {text}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# The kit's Verilog models cover RVT only and carry timing checks and UDPs,
# so plain functional models of the cells in use are written from Liberty.
def write_models(cells, library, path):
    with open(path, "w") as handle:
        for name in sorted(cells - set(MACROS)):
            if name not in library:
                if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
                    sys.exit(f"FAIL no Liberty cell {name}")
                handle.write(f"module {name};\nendmodule\n\n")
                continue
            cell = library[name]
            outputs = cell["outputs"]
            inputs = [pin for pin in cell["pins"] if cell["directions"].get(pin) == "input"]
            handle.write(f"module {name} ({', '.join(inputs + list(outputs))});\n")
            for pin in inputs:
                handle.write(f"  input {pin};\n")
            for pin in outputs:
                handle.write(f"  output {pin};\n")
            state = cell["state"]
            if cell["gate"]:
                # enable latch open while CLK is low, as in latch_posedge_precontrol
                handle.write("  reg enable_latch;\n")
                handle.write("  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch <= ENA | SE;\n")
                handle.write("  assign GCLK = CLK & enable_latch;\n")
            elif state is not None:
                clock = state.get("clocked_on", "")
                if state["kind"] != "ff" or "clear" in state or "preset" in state or not re.fullmatch(r"!?\w+", clock):
                    sys.exit(f"FAIL no model for the state group of {name}")
                edge = "negedge" if clock.startswith("!") else "posedge"
                first, second = state["nodes"]
                handle.write(f"  reg {first};\n  wire {second};\n")
                handle.write(f"  always @({edge} {clock.lstrip('!')})\n    {first} <= {expression(state['next_state'])};\n")
                handle.write(f"  assign {second} = ~{first};\n")
            if not cell["gate"]:
                for pin, function in outputs.items():
                    if function is None:
                        sys.exit(f"FAIL no function for {name}/{pin}")
                    handle.write(f"  assign {pin} = {expression(function)};\n")
            handle.write("endmodule\n\n")


def simulate(step, command, log_path, timeout):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        print(f"FAIL {command[0]} not found")
        return False
    except subprocess.TimeoutExpired:
        print(f"FAIL {step} ran past {timeout} s")
        return False
    errors = [line.rstrip() for line in open(log_path) if re.search(r"\berror:|syntax error", line, re.I)]
    print(f"{step}: {time.time() - start:.0f} s, status {status}")
    if status != 0 or errors:
        for line in errors[:10]:
            print(line)
        print(f"FAIL {step}, see {log_path}")
        return False
    return True


def parse(text):
    instances = []
    aliases = []
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((plain(assign.group(1)), plain(assign.group(2))))
            continue
        match = STATEMENT.match(statement)
        if match is None:
            sys.exit(f"FAIL cannot parse netlist statement: {statement[:120]}")
        cell, name, pins = match.groups()
        instances.append((cell, plain(name), {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}))
    return instances, aliases


class Netlist:
    def __init__(self, text, library):
        instances, aliases = parse(text)
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.instances = {}
        self.loads = {}
        for cell, name, pins in instances:
            self.instances[name] = (cell, {pin: self.find(net) for pin, net in pins.items()})
            if cell not in library:
                continue
            outputs = library[cell]["outputs"]
            for pin, net in pins.items():
                if pin not in outputs:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def output_net(self, name):
        cell, pins = self.instances[name]
        for pin in ("Y", "QN"):
            if pin in pins:
                return pins[pin]
        return None

    # scan inputs and scan_out ports behind buffers and inverters
    def next_links(self, net, ports):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", ports[net], inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASS_CELL.match(cell) and pin == "A":
                    pending.append((self.output_net(name), inversions + cell.startswith("INV")))
        return found


def trace(netlist):
    ports = {netlist.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    chains = {}
    problems = []
    on_chain = {}
    for chain in range(CHAINS):
        net = netlist.find(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        while True:
            links = netlist.next_links(net, ports)
            if len(links) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = "forks" if links else "stops"
                problems.append(f"chain {chain} {what} after {where} ({len(flops)} flops, {len(links)} links)")
                break
            kind, target, parity = links[0]
            inversions += parity
            if kind == "port":
                if target != chain:
                    problems.append(f"chain {chain} from scan_in[{chain}] ends at scan_out[{target}]")
                break
            if target in on_chain:
                problems.append(f"chain {chain} reaches {target}, already on chain {on_chain[target]}")
                break
            on_chain[target] = chain
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][1].get("QN")
        chains[chain] = (flops, inversions % 2)
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDFH")]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains, problems, len(scan_flops)


def stitch_report(path):
    if not os.path.isfile(path):
        return None, path
    lengths = {}
    for line in open(path):
        fields = line.split()
        if fields and not line.startswith("#"):
            lengths[int(fields[0])] = int(fields[2])
    return lengths, path


def spoil(text, how):
    if how == "swap":
        # scan_in[0] and scan_in[1] trade places on their first loads
        first, second = "scan_in[0]", "scan_in[1]"
        text = text.replace(f"({first})", "(SPOIL_HOLD)").replace(f"({second})", f"({first})").replace("(SPOIL_HOLD)", f"({second})")
    elif how == "clock-gate":
        # one clock gate loses its scan enable, so the flops behind it stop in shift
        text, count = re.subn(r"(ICGx\d\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)", r"\g<1>1'b0)", text, count=1)
        if count != 1:
            sys.exit("FAIL no clock gate to spoil")
    return text


def main():
    parser = argparse.ArgumentParser(description="Shifts a pseudo-random pattern through every scan chain of an ssn_tile netlist.")
    parser.add_argument("netlist")
    parser.add_argument("build", nargs="?", default="build/h-scan")
    parser.add_argument("--spoil", choices=["swap", "clock-gate"],
                        help="damage a copy of the netlist first (swap: scan_in[0] and scan_in[1] exchanged, "
                             "clock-gate: one clock gate's SE tied low); the check must then fail")
    parser.add_argument("--chains", help="stitch report to compare lengths with, by default reports/scan_chains.txt beside the netlist")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--hold", type=int, default=4,
                        help="shift cycles that each random bit is held for; 1 toggles every cycle and runs about twice as long")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and simulation each")
    arguments = parser.parse_args()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()

    if not os.path.isfile(arguments.netlist):
        sys.exit(f"FAIL no netlist {arguments.netlist}")
    text = open(arguments.netlist).read()
    netlist_path = os.path.abspath(arguments.netlist)
    if arguments.spoil:
        text = spoil(text, arguments.spoil)
        netlist_path = os.path.join(build, "scan_spoiled.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        print(f"netlist spoiled ({arguments.spoil}) into {netlist_path}")
    library = read_liberty(platform_folder())

    # chains as the netlist has them
    netlist = Netlist(text, library)
    chains, problems, scan_flops = trace(netlist)
    print(f"netlist: {len(netlist.instances)} instances, {scan_flops} scan flops, traced in {time.time() - start:.0f} s")
    report_path = arguments.chains or os.path.join(os.path.dirname(os.path.abspath(arguments.netlist)), "reports", "scan_chains.txt")
    reported, report_path = stitch_report(report_path)
    if reported is None:
        print(f"stitch report {report_path} not found, lengths not compared")
    else:
        for chain, (flops, _) in chains.items():
            if reported.get(chain) != len(flops):
                problems.append(f"chain {chain} has {len(flops)} flops in the netlist, {reported.get(chain)} in the stitch report")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("SCAN SHIFT FAIL")
        return 1

    # Each random bit is held for a few shifts, which halves the run time in the
    # multiplier cones. Every transition still pins the latency of each chain.
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = 2 * longest + arguments.extra
    generator = random.Random(arguments.seed)
    stimulus = []
    for cycle in range(cycles):
        if cycle % arguments.hold == 0:
            bits = [generator.getrandbits(1) for _ in range(CHAINS)]
        stimulus.append(bits)
    stimulus_path = os.path.join(build, "scan_stimulus.txt")
    response_path = os.path.join(build, "scan_response.txt")
    with open(stimulus_path, "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    if os.path.exists(response_path):
        os.remove(response_path)
    models = os.path.join(build, "scan_cells.v")
    write_models({cell for cell, _ in netlist.instances.values()}, library, models)

    # compile and run
    binary = os.path.join(build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                       os.path.join(root, "tb", "scan_shift_tb.sv"), netlist_path, models,
                       *[os.path.join(root, "macros", f"{macro}.v") for macro in MACROS]]
    run_command = ["vvp", "-n", binary, f"+stimulus={stimulus_path}", f"+response={response_path}", f"+cycles={cycles}"]
    for step, command in (("compile", compile_command), ("simulation", run_command)):
        if not simulate(step, command, os.path.join(build, f"scan_{step}.log"), arguments.timeout):
            return 1
    if not os.path.isfile(response_path):
        print("FAIL the simulation wrote no response")
        return 1
    response = [line.strip() for line in open(response_path)]
    if len(response) != cycles:
        print(f"FAIL {len(response)} response lines, expected {cycles}")
        return 1

    # exact sequence at each scan_out
    failed = 0
    for chain in range(CHAINS):
        flops, inverted = chains[chain]
        length = len(flops)
        column = CHAINS - 1 - chain
        observed = [line[column] for line in response]
        expected = [str(stimulus[cycle - length][chain] ^ inverted) for cycle in range(length, cycles)]
        mismatches = sum(1 for cycle, bit in zip(range(length, cycles), expected) if observed[cycle] != bit)
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        detail = f"chain {chain:2d} on {clock}: {length} flops, {'inverting' if inverted else 'non-inverting'}, {len(expected)} bits checked"
        if mismatches:
            failed += 1
            unknown = sum(1 for bit in observed[length:] if bit not in "01")
            print(f"FAIL {detail}, {mismatches} wrong ({unknown} unknown)")
        else:
            print(f"PASS {detail}")
    print(f"scan shift: {cycles} cycles, bits held for {arguments.hold}, {time.time() - start:.0f} s in all")
    print("SCAN SHIFT PASS" if failed == 0 else f"SCAN SHIFT FAIL ({failed} chains)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
