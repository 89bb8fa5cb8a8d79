#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

LOGIC_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE")
MACRO_LIBRARIES = ("fakeram7_2048x39.lib", "fakeregfile_128x64.lib")
UNNAMED = re.compile(r"_\d+_")
VERDICTS = {
    "Networks are equivalent": "equal",
    "Networks are NOT EQUIVALENT": "different",
}


class Failure(Exception):
    pass


def find_libraries(directory, flavours):
    logic = []
    sequential = []
    for flavour in flavours:
        for family in LOGIC_FAMILIES + ("SEQ",):
            pattern = os.path.join(directory, f"asap7sc7p5t_{family}_{flavour}VT_SS_nldm_*.lib")
            found = sorted(glob.glob(pattern) + glob.glob(pattern + ".gz"))
            if len(found) != 1:
                raise Failure(f"expected one Liberty file for {family} {flavour}VT SS in {directory}, "
                              f"found {len(found)}")
            (sequential if family == "SEQ" else logic).extend(found)
    macros = [os.path.join(directory, name) for name in MACRO_LIBRARIES]
    for path in macros:
        if not os.path.isfile(path):
            raise Failure(f"macro Liberty file {path} is missing")
    return logic, sequential + macros


def quoted(path):
    return '"' + path + '"'


def yosys_problem(log_path):
    lines = open(log_path, errors="replace").read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR:")]
    if not errors:
        return ["yosys stopped without an error message, see " + log_path]
    stop = lines.index(errors[0])
    start = stop
    while start > 0 and not re.match(r"\d+(\.\d+)*\. Executing", lines[start - 1]):
        start -= 1
    warnings = [line for line in lines[start:stop] if line.startswith("Warning:")]
    return warnings[:20] + errors[:1]


def prepare(side, netlist, top, logic, cut, work):
    graph_path = os.path.join(work, side + ".aig")
    json_path = os.path.join(work, side + ".json")
    script_path = os.path.join(work, side + ".ys")
    log_path = os.path.join(work, side + ".log")
    # gates as logic, flip-flops, clock gates and macros as cut points named instance.pin
    script = [
        "read_liberty -ignore_miss_func " + " ".join(quoted(path) for path in logic),
        "read_liberty -lib " + " ".join(quoted(path) for path in cut),
        "read_verilog " + quoted(netlist),
        "hierarchy -check -top " + top,
        "write_json " + quoted(json_path),
        "flatten",
        "check -assert",
        "expose -evert c:* t:$* %d",
        "splitnets -ports",
        "rename -hide w:* i:* o:* %u %d",
        "opt_clean -purge",
        "aigmap",
        "write_aiger -symbols " + quoted(graph_path),
    ]
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log_path, script_path], capture_output=True, text=True)
    if result.returncode != 0:
        problem = yosys_problem(log_path) if os.path.isfile(log_path) else [result.stderr.strip()]
        raise Failure(f"{side} netlist {netlist} cannot be read:\n  " + "\n  ".join(problem))
    return graph_path, json_path


# names come from the AIGER symbol table, because the -map file of write_aiger leaves out
# outputs tied to a constant (scan_out and wmask_in here)
class Graph:
    def __init__(self, path):
        data = open(path, "rb").read()
        end = data.index(b"\n")
        header = data[:end].split()
        if header[0] != b"aig" or int(header[3]) != 0:
            raise Failure(f"{path} is not a combinational binary AIGER file")
        inputs, outputs, gates = int(header[2]), int(header[4]), int(header[5])
        position = end + 1
        self.literals = []
        for _ in range(outputs):
            end = data.index(b"\n", position)
            self.literals.append(int(data[position:end]))
            position = end + 1
        self.ands = []
        left = 2 * (inputs + 1)
        for _ in range(gates):
            deltas = []
            for _ in range(2):
                value = 0
                shift = 0
                while True:
                    byte = data[position]
                    position += 1
                    value |= (byte & 0x7F) << shift
                    if byte < 0x80:
                        break
                    shift += 7
                deltas.append(value)
            first = left - deltas[0]
            self.ands.append((first, first - deltas[1]))
            left += 2
        self.inputs = [None] * inputs
        self.outputs = [None] * outputs
        for line in data[position:].split(b"\n"):
            if not line or line == b"c":
                break
            space = line.index(b" ")
            kind, number, name = line[:1], int(line[1:space]), line[space + 1:].decode()
            (self.inputs if kind == b"i" else self.outputs)[number] = name
        if None in self.inputs or None in self.outputs:
            raise Failure(f"{path} lacks names for some inputs or outputs")

    def rename(self, names):
        def renamed(point):
            instance, dot, pin = point.rpartition(".")
            return names[instance] + dot + pin if dot and instance in names else point
        self.inputs = [renamed(point) for point in self.inputs]
        self.outputs = [renamed(point) for point in self.outputs]


class Miter:
    def __init__(self, old, new):
        self.inputs = sorted(set(old.inputs) | set(new.inputs))
        self.index = {name: position + 1 for position, name in enumerate(self.inputs)}
        self.ands = []
        self.old = self.append(old)
        self.new = self.append(new)

    def append(self, graph):
        table = [0] + [2 * self.index[name] for name in graph.inputs]
        base = len(self.inputs) + 1 + len(self.ands)
        table.extend(2 * (base + number) for number in range(len(graph.ands)))
        for first, second in graph.ands:
            self.ands.append((table[first >> 1] ^ (first & 1), table[second >> 1] ^ (second & 1)))
        return {name: table[literal >> 1] ^ (literal & 1) for name, literal in zip(graph.outputs, graph.literals)}

    def write(self, path, names, joined=False):
        ands = list(self.ands)

        def gate(first, second):
            ands.append((first, second))
            return 2 * (len(self.inputs) + len(ands))

        outputs = []
        for name in names:
            old, new = self.old[name], self.new[name]
            outputs.append(gate(gate(old, new ^ 1) ^ 1, gate(old ^ 1, new) ^ 1) ^ 1)
        if joined:
            while len(outputs) > 1:
                paired = [gate(outputs[k] ^ 1, outputs[k + 1] ^ 1) ^ 1 for k in range(0, len(outputs) - 1, 2)]
                outputs = paired + outputs[len(paired) * 2:]
            outputs = outputs or [0]
        count = len(self.inputs) + len(ands)
        body = bytearray(f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
        body += "".join(f"{literal}\n" for literal in outputs).encode()
        left = 2 * (len(self.inputs) + 1)
        for first, second in ands:
            if first < second:
                first, second = second, first
            for delta in (left - first, first - second):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
            left += 2
        body += "".join(f"i{k} {name}\n" for k, name in enumerate(self.inputs)).encode()
        if not joined:
            body += "".join(f"o{k} {name}\n" for k, name in enumerate(names)).encode()
        with open(path, "wb") as handle:
            handle.write(body)

    def differing(self, patterns):
        # counterexamples simulated on both sides, many at a time
        confirmed = set()
        names = list(patterns)
        base = len(self.inputs) + 1
        for start in range(0, len(names), 256):
            batch = names[start:start + 256]
            mask = (1 << len(batch)) - 1
            values = [0] * (base + len(self.ands))
            for position in range(len(self.inputs)):
                values[position + 1] = int("".join(patterns[name][position] for name in reversed(batch)), 2)
            for number, (first, second) in enumerate(self.ands):
                values[base + number] = ((values[first >> 1] ^ (mask if first & 1 else 0))
                                         & (values[second >> 1] ^ (mask if second & 1 else 0)))
            for bit, name in enumerate(batch):
                old, new = self.old[name], self.new[name]
                old_value = (values[old >> 1] >> bit ^ old) & 1
                new_value = (values[new >> 1] >> bit ^ new) & 1
                if old_value != new_value:
                    confirmed.add(name)
        return confirmed


def abc(commands, log_path):
    result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"yosys-abc failed, see {log_path}")
    return result.stdout


# the status file has one line for each point: its number alone when proved, a dash when open, or else
# a counterexample. Points that differ mostly come back open rather than with a counterexample.
def sweep(miter, names, conflicts, work):
    graph_path = os.path.join(work, "miter.aig")
    status_path = os.path.join(work, "sweep.txt")
    miter.write(graph_path, names)
    output = abc([f"&r {quoted(graph_path)}", "&ps", f"&fraig -x -C {conflicts} -F {quoted(status_path)}"],
                 os.path.join(work, "sweep.log"))
    summary = re.search(r"Information about (\d+) sat, (\d+) unsat, and (\d+) undecided", output)
    if not summary or not os.path.isfile(status_path):
        raise Failure(f"the sweep wrote no point status, see {work}/sweep.log")
    verdicts = {}
    patterns = {}
    counts = [0, 0, 0]
    for line in open(status_path):
        fields = line.split()
        if not fields:
            continue
        name = names[int(fields[0])]
        if len(fields) == 1:
            verdicts[name] = "equal"
            counts[1] += 1
        elif fields[1] == "-":
            counts[2] += 1
        else:
            counts[0] += 1
            if len(fields[1]) == len(miter.inputs) and set(fields[1]) <= set("01"):
                patterns[name] = fields[1]
    if counts != [int(value) for value in summary.groups()] or sum(counts) != len(names):
        raise Failure(f"the sweep status file does not agree with its summary, see {work}/sweep.log")
    for name in miter.differing(patterns):
        verdicts[name] = "different"
    return verdicts


# &cec -m judges only the first output of a miter, so every open point gets a run on its own cone
def decide(miter, names, conflicts, seconds, threads, work):
    graph_path = os.path.join(work, "open.aig")
    miter.write(graph_path, names)

    def check(number):
        output = abc([f"&r {quoted(graph_path)}", f"&cone -O {number}",
                      f"&cec -m -C {conflicts} -T {seconds}"], os.path.join(work, f"open_{number}.log"))
        for text, verdict in VERDICTS.items():
            if text in output:
                return verdict
        return "undecided"

    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        return dict(zip(names, pool.map(check, range(len(names)))))


def confirm(miter, names, conflicts, seconds, work):
    # equal points again, joined into one output
    graph_path = os.path.join(work, "equal.aig")
    miter.write(graph_path, names, joined=True)
    output = abc([f"&r {quoted(graph_path)}", f"&cec -m -C {conflicts} -T {seconds}"],
                 os.path.join(work, "equal.log"))
    return "Networks are equivalent" in output


class Netlist:
    def __init__(self, path, top):
        design = json.load(open(path))["modules"]
        self.blackboxes = {name for name, module in design.items()
                           if int(module.get("attributes", {}).get("blackbox", "0"), 2)}
        module = design[top]
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        self.ports = {}
        for name, port in module["ports"].items():
            for offset, bit in enumerate(port["bits"]):
                self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{offset}]"
        self.cut = {name for name, cell in self.cells.items() if cell["type"] in self.blackboxes}

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type.startswith("DFF"):
            return "register"
        if cell_type.startswith("ICG"):
            return "clock gate"
        return "macro"

    def clocked_by(self, gate):
        clock = self.cells[gate]["connections"]["GCLK"][0]
        return sum(1 for name in self.cut
                   if self.kind(name) == "register" and self.cells[name]["connections"]["CLK"][0] == clock)

    def registers(self):
        return {name for name in self.cut if self.kind(name) == "register"}

    def source(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        if bit in self.drivers:
            cell, pin = self.drivers[bit]
            return f"{cell}.{pin}" if cell in self.cut else f"{cell} ({self.cells[cell]['type']})"
        return self.ports.get(bit, "undriven")

    def fanin(self, name, pin="D"):
        cells = set()
        leaves = set()
        pending = list(self.cells[name]["connections"][pin])
        while pending:
            bit = pending.pop()
            if isinstance(bit, str):
                continue
            if bit not in self.drivers:
                leaves.add(self.ports.get(bit, "undriven"))
                continue
            cell, output = self.drivers[bit]
            if cell in self.cut:
                leaves.add(f"{cell}.{output}")
                continue
            if cell in cells:
                continue
            cells.add(cell)
            connections = self.cells[cell]["connections"]
            for port, bits in connections.items():
                if self.cells[cell]["port_directions"].get(port) == "input":
                    pending.extend(bits)
        return cells, leaves


def pair_unnamed(old, new, old_only, new_only):
    # clock source and D cone cut points
    def signatures(netlist, names):
        table = {}
        for name in names:
            if not UNNAMED.fullmatch(name) or netlist.kind(name) != "register":
                continue
            _, leaves = netlist.fanin(name)
            leaves = tuple(sorted("unnamed" if UNNAMED.fullmatch(leaf.rpartition(".")[0]) else leaf
                                  for leaf in leaves))
            clock = netlist.source(netlist.cells[name]["connections"]["CLK"][0])
            table.setdefault((netlist.cells[name]["type"], clock, leaves), []).append(name)
        return table

    old_table = signatures(old, old_only)
    new_table = signatures(new, new_only)
    pairs = {}
    for signature, names in old_table.items():
        if len(names) == 1 and len(new_table.get(signature, [])) == 1:
            pairs[new_table[signature][0]] = names[0]
    return pairs


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_of(register):
    return re.sub(r"(\[\d+\])?_reg$", "", register) if not UNNAMED.fullmatch(register) else "unnamed"


def main():
    parser = argparse.ArgumentParser(
        description="Lists the registers whose next state differs between two flat netlists of one design.")
    parser.add_argument("old", help="netlist of the released design")
    parser.add_argument("new", help="netlist of the changed design")
    parser.add_argument("report", help="text file for the list")
    parser.add_argument("--top", default="ssn_tile")
    parser.add_argument("--liberty", help="ASAP7 NLDM folder, by default the kit's under FLOW_HOME")
    parser.add_argument("--flavours", default="L R", help="threshold flavours of the synthesis libraries")
    parser.add_argument("--work", help="folder for intermediate files, kept; by default a temporary one")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflict limit for one point")
    parser.add_argument("--seconds", type=int, default=60, help="time limit for one open point")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    directory = arguments.liberty
    if directory is None:
        if "FLOW_HOME" not in os.environ:
            raise Failure("FLOW_HOME is not set and no --liberty folder is given")
        directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for path in (arguments.old, arguments.new):
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} does not exist")
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on the path")
    logic, cut = find_libraries(directory, arguments.flavours.split())
    work = arguments.work or tempfile.mkdtemp(prefix="changed_registers_")
    os.makedirs(work, exist_ok=True)
    try:
        status = compare(arguments, logic, cut, work, started)
    except Failure as failure:
        raise Failure(f"{failure}\n  intermediate files are kept in {work}")
    if arguments.work is None:
        shutil.rmtree(work)
    return status


def compare(arguments, logic, cut, work, started):
    # both netlists at once
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        jobs = [pool.submit(prepare, side, os.path.abspath(path), arguments.top, logic, cut, work)
                for side, path in (("old", arguments.old), ("new", arguments.new))]
        (old_graph, old_json), (new_graph, new_json) = [job.result() for job in jobs]
    prepared = time.time()

    old_netlist = Netlist(old_json, arguments.top)
    new_netlist = Netlist(new_json, arguments.top)
    old_registers = old_netlist.registers()
    new_registers = new_netlist.registers()
    pairs = pair_unnamed(old_netlist, new_netlist, old_registers - new_registers, new_registers - old_registers)
    old = Graph(old_graph)
    new = Graph(new_graph)
    new.rename(pairs)
    renamed = {pairs.get(name, name): name for name in new_registers}
    added = sorted(set(renamed) - old_registers)
    removed = sorted(old_registers - set(renamed))
    miter = Miter(old, new)
    points = sorted(set(miter.old) & set(miter.new))

    # sweep, open points, joined check
    verdicts = sweep(miter, points, arguments.conflicts, work)
    swept = time.time()
    pending = [name for name in points if name not in verdicts]
    if pending:
        verdicts.update(decide(miter, pending, 10 * arguments.conflicts, arguments.seconds, arguments.threads, work))
    equal = [name for name in points if verdicts[name] == "equal"]
    if not confirm(miter, equal, 10 * arguments.conflicts, arguments.seconds, work):
        for name in equal:
            verdicts[name] = "undecided"
        print("the joined check of the equal points failed, so every one of them is counted as undecided",
              file=sys.stderr)
    decided = time.time()

    # points by kind
    def describe(name, netlist):
        instance, _, pin = name.rpartition(".")
        if instance in netlist.cells:
            return netlist.kind(instance), instance, pin
        return "port", name, ""

    changed = {}
    other = []
    undecided = []
    compared = {}
    for name in sorted(points, key=natural):
        kind, instance, pin = describe(name, old_netlist)
        compared[kind] = compared.get(kind, 0) + 1
        if verdicts[name] == "undecided":
            undecided.append(name)
        elif verdicts[name] == "different" and kind == "register":
            changed.setdefault(instance, []).append({"D": "next state", "CLK": "clock source"}.get(pin, pin))
        elif verdicts[name] == "different":
            note = f" (clocks {new_netlist.clocked_by(instance)} flip-flops)" if kind == "clock gate" else ""
            other.append(f"{kind} {name}{note}")
    labels = {
        "input": {"port": "primary input", "macro": "macro output", "clock gate": "clock gate output"},
        "output": {"port": "primary output", "macro": "macro input", "clock gate": "clock gate input"},
    }
    single = []
    for side, netlist, inputs, outputs in (
            ("old only", old_netlist, set(old.inputs) - set(new.inputs), set(miter.old) - set(miter.new)),
            ("new only", new_netlist, set(new.inputs) - set(old.inputs), set(miter.new) - set(miter.old))):
        for direction, names in (("input", inputs), ("output", outputs)):
            for name in sorted(names, key=natural):
                kind, instance, pin = describe(name, netlist)
                if kind != "register" or instance not in added + removed:
                    single.append(f"{side} {labels[direction].get(kind, kind + ' pin')} {name}")
    retyped = [f"{name} {old_netlist.cells[name]['type']} -> {new_netlist.cells[name]['type']}"
               for name in sorted(old_netlist.cut & new_netlist.cut, key=natural)
               if old_netlist.cells[name]["type"] != new_netlist.cells[name]["type"]]

    # fan-in cones of the changed and new registers in the new netlist
    original = {old_name: new_name for new_name, old_name in pairs.items()}

    def clock(name):
        return new_netlist.source(new_netlist.cells[name]["connections"]["CLK"][0])

    sized = sorted(set(changed) | set(added), key=natural)
    cones = {register: new_netlist.fanin(original.get(register, register))[0] for register in sized}
    groups = {}
    for register in sized:
        groups.setdefault(group_of(register), []).append(register)

    different = sum(1 for name in points if verdicts[name] == "different")
    lines = [
        f"old netlist {arguments.old}, {len(old_registers)} flip-flops",
        f"new netlist {arguments.new}, {len(new_registers)} flip-flops",
        f"points compared {len(points)}: equal {len(points) - different - len(undecided)}, "
        f"different {different}, undecided {len(undecided)}",
        "points by kind: " + ", ".join(f"{kind} pins {count}" if kind != "port" else f"primary outputs {count}"
                                       for kind, count in sorted(compared.items())),
    ]

    def section(title, entries):
        lines.extend(["", f"{title} ({len(entries)})"] + [f"  {entry}" for entry in entries])

    section("new registers", [f"{name}  clock {clock(original.get(name, name))}"
                              for name in sorted(added, key=natural)])
    section("removed registers", sorted(removed, key=natural))

    def clock_change(name):
        if "clock source" not in changed[name]:
            return ""
        return f" ({old_netlist.source(old_netlist.cells[name]['connections']['CLK'][0])} -> " \
               f"{clock(original.get(name, name))})"

    section("registers with a changed next state",
            [f"{name}  {', '.join(changed[name])}{clock_change(name)}" for name in sorted(changed, key=natural)])
    section("other changed points", other)
    section("points in one netlist only, other than those of new and removed registers", single)
    section("cell type changes of flip-flops, clock gates and macros", retyped)
    section("unnamed flip-flops paired by clock and fan-in",
            [f"{name}  new {original[name]}" for name in sorted(original, key=natural)])
    section("undecided points", undecided)

    lines += ["", "fan-in cones of the new and changed registers in the new netlist, in cells up to flip-flops, "
              "clock gates, macros and ports", f"  {'group':48} {'registers':>9} {'cells':>7}"]
    everything = set()
    for group in sorted(groups, key=natural):
        cells = set().union(*(cones[register] for register in groups[group]))
        everything |= cells
        lines.append(f"  {group:48} {len(groups[group]):9d} {len(cells):7d}")
    lines.append(f"  {'total, shared cells once':48} {len(sized):9d} {len(everything):7d}")
    lines += ["", f"  {'register':48} {'status':>9} {'cells':>7}"]
    for register in sized:
        status = "new" if register in added else "changed"
        lines.append(f"  {register:48} {status:>9} {len(cones[register]):7d}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(added)} new, {len(removed)} removed, {len(changed)} changed registers, "
          f"{len(other)} other changed points, {len(undecided)} undecided; list in {arguments.report}")
    print(f"time: netlists {prepared - started:.0f} s, sweep {swept - prepared:.0f} s, "
          f"open points and check {decided - swept:.0f} s, total {time.time() - started:.0f} s")
    if undecided:
        print(f"{len(undecided)} points are undecided", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"changed_registers: {failure}", file=sys.stderr)
        sys.exit(1)
